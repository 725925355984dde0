# ECO on the routed database: hold and setup repair with an incremental route
source flow/corners.tcl
set stage_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "9_final"}]
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "10_eco"}]

read_timed_stage $stage_input

file mkdir $be_dir/reports
set block [ord::get_db_block]

# Parasitics
# Sign-off's own SPEF files are taken where a folder of them is given, so
# that the repair sees the slack that sign-off reports.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [glob $::env(ECO_SPEF_DIR)/*$corner*.spef]
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
report_stage_slack eco_before

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Standing cells are locked, so that only new and resized cells move when
# the rows are legalized.
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_electrical
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 3
set_dont_use [get_lib_cells HB*]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "ECO: $added cells added, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $be_dir/reports/${stage_output}_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1

# Fill and supplies again
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $be_dir/$stage_output.odb
write_def $be_dir/$stage_output.def
write_verilog $be_dir/$stage_output.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_slack eco_after
