# ECO on the routed database: hold and setup repair with an incremental route
set be_dir [expr {[info exists ::env(BACK_END_BUILD)] ? $::env(BACK_END_BUILD) : "build/be"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set stage_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "9_final"}]
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "10_eco"}]
set_thread_count 8

# Views at the slow and fast corners
# The SRAM views are typical-only, so both corners read the same file.
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach {corner process} {slow SS fast FF} {
  set lib_files($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend lib_files($corner) [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macros {
    lappend lib_files($corner) $platform/lib/NLDM/$macro.lib
  }
  foreach file $lib_files($corner) {
    read_liberty -corner $corner $file
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

read_db $be_dir/$stage_input.odb
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Test modes
# Shift and capture are timed beside the functional mode, so that repair
# also sees the scan paths between the clock trees and the reset paths that
# test mode opens.
proc read_test_modes {} {
  foreach mode {shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::lib_files($corner)
    }
  }
  set_mode func
  set_propagated_clock [all_clocks]
}

read_test_modes

file mkdir $be_dir/reports
set block [ord::get_db_block]

# Slack by clock and scene, and the instance count
proc report_stage_slack {stage} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach clock {core_clk link_clk hclk scan_clk} {
      set line [format "Timing %s %-8s %-12s:" $stage $clock $corner]
      foreach {check delay} {setup max hold min} {
        set failing [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [$path slack]}]
        }
        set wns [expr {[llength $worst] ? [format %.1f [expr {[[lindex $worst 0] slack] * 1e12}]] : "-"}]
        append line [format " %s WNS %s ps TNS %.1f ps (%d)" $check $wns [expr {$tns * 1e12}] [llength $failing]]
      }
      puts $line
    }
  }
  set count 0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    incr count
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  puts "Instances $stage: $count without fill and decap, $hold of them hold buffers"
}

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
repair_design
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
