# Opens the database of an earlier stage with its constraints and wire values
source flow/setup.tcl
read_db $build_dir/$stage_input.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
