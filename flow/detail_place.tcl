# Electrical and setup repair, then detailed placement of the stitched design
set stage_input 5_scan_stitch
source flow/read_stage.tcl
set placement_stage 1
source flow/corners.tcl
set_thread_count 8

estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report_timing.tcl

write_db $build_dir/6_detail_place.odb
write_def $build_dir/6_detail_place.def
