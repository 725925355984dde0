# Views at the slow and fast corners, the test modes and the slack report,
# shared by the stages from the clock tree on

# Electrical repair
# test_mode and scan_en are held constant in every mode, which hides the
# slew of their long, heavily loaded nets from repair, so they are freed for
# the electrical repair alone.
proc repair_electrical {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Detailed placement times the slow corner alone and takes only the repair
if {[info exists ::placement_stage]} {
  return
}

set be_dir [expr {[info exists ::env(BACK_END_BUILD)] ? $::env(BACK_END_BUILD) : "build/be"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set_thread_count 8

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

# A routed stage with its trees, its constraints in every mode and the
# platform's wire values
proc read_timed_stage {stage} {
  read_db $::be_dir/$stage.odb
  set ::clock_tree_built 1
  set_mode func
  read_sdc constraints/func.sdc
  source $::platform/setRC.tcl
  set_propagated_clock [all_clocks]
  read_test_modes
}
