# Hand-off views of the routed block at one corner
set be_dir [expr {[info exists ::env(BACK_END_BUILD)] ? $::env(BACK_END_BUILD) : "build/be"}]
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$be_dir/10_eco.odb"}]
set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

# Views of this corner alone
# A session with several corners gives the fast model the slow corner's
# clock-to-output, so every corner gets a session of its own. The SRAM views
# are typical-only and serve every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
set process [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1

# Constraints of one mode as one flat file
# The mode is read whole, drivers included, on the routed block with this
# corner's parasitics, so that each port budget is written against the
# reference pin that the mean clock arrival picks.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_spef $out_dir/organza_psl_$corner.spef
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $out_dir/organza_psl_$mode.sdc
  puts "Handoff $mode: organza_psl_$mode.sdc at $corner"
  exit
}

# Parasitics of the routed metal
# The kit has one set of extraction rules, so the corners differ in their
# cells only.
set spef $out_dir/organza_psl_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Functional constraints without the input drivers
# The model would otherwise count the driving cell of the clock port into
# every arc, and the top adds its own drivers. set_driving_cell does nothing
# while the SDC is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name organza_psl_$corner -cell_name organza_psl $out_dir/organza_psl_$corner.lib
puts "Handoff $corner: organza_psl_$corner.lib, organza_psl_$corner.spef"

# The views that do not depend on the corner come from the typical session
if {$corner ne "tt"} {
  exit
}

write_abstract_lef -bloat_occupied_layers $out_dir/organza_psl.lef

# Netlist without the filler cells, which have no timing view
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out_dir/organza_psl.v

# Scan chains, traced back from each scan_out port
# Every SDFH gives its bit out inverted on QN, and an inverter on the way
# inverts it once more. The polarity column says whether a flop holds the
# value shifted in at scan_in (+) or its complement (-).
set chains [open $out_dir/scan_chains.txt w]
puts $chains "# Organza-PSL scan chains, from the routed database"
puts $chains "# Shift with test_mode = 1 and scan_en = 1, every tree on scan_clk."
puts $chains "# Element lines run from scan_in to scan_out: kind, instance, cell, functional clock, polarity."
set chain_count 0
while {[set out_port [$block findBTerm "scan_out\[$chain_count\]"]] ne "NULL"} {
  set elements {}
  set inverters 0
  set net [$out_port getNet]
  set in_port ""
  while {$in_port eq ""} {
    set bterms [$net getBTerms]
    set input_bterm ""
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        set input_bterm $bterm
      }
    }
    if {$input_bterm ne ""} {
      set in_port [$input_bterm getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain_count\]: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
      set elements [linsert $elements 0 [list flop [$inst getName] $master $clock]]
      incr inverters
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
      set elements [linsert $elements 0 [list lockup [$inst getName] $master $clock]]
      set net [[$inst findITerm D] getNet]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} {
        set elements [linsert $elements 0 [list inverter [$inst getName] $master ""]]
        incr inverters
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_out\[$chain_count\]: unexpected cell [$inst getName] ($master) on the chain"
    }
  }

  # Polarity of each element, counted forward from scan_in
  set flops [llength [lsearch -all -index 0 $elements flop]]
  set latches [llength [lsearch -all -index 0 $elements lockup]]
  puts $chains ""
  puts $chains "chain $chain_count"
  puts $chains "  scan_in $in_port"
  puts $chains "  scan_out scan_out\[$chain_count\]"
  puts $chains "  length $flops flops, $latches lockup latches"
  puts $chains "  inversions $inverters ([expr {$inverters % 2 ? "scan_out gives the complement of scan_in" : "scan_out gives scan_in"}])"
  set inverted 0
  foreach element $elements {
    lassign $element kind name master clock
    if {$kind eq "inverter"} {
      incr inverted
      continue
    }
    puts $chains [format "  %-6s %s %s %s %s" $kind $name $master $clock [expr {$inverted % 2 ? "-" : "+"}]]
    if {$kind eq "flop"} {
      incr inverted
    }
  }
  puts "Scan chain $chain_count: $in_port to scan_out\[$chain_count\], $flops flops, $latches lockup latches, $inverters inversions"
  incr chain_count
}
close $chains
if {$chain_count == 0} {
  error "no scan_out port found"
}
puts "Handoff views: organza_psl.lef, organza_psl.v, $chain_count scan chains"
