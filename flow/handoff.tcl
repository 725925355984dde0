# Hand-off views of the routed block, one session a corner or a mode
set database $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set level [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : "organza_psl"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

# Libraries of this corner alone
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
# The mode is read whole, drivers included, on the routed block with the
# typical parasitics. Each port budget is then written as a number against
# the register clock pin that the mean clock arrival picks, which holds at
# every corner, and no helper is needed to read it.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_spef $out_dir/${level}_$corner.spef
  read_sdc constraints/$mode.sdc
  foreach file $::env(HANDOFF_EXTRA_SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  set written $work_dir/${level}_$mode.written.sdc
  write_sdc -map_hpins $written

  # Header of our own in place of the writer's, which lists the libraries of
  # one corner
  array set mode_pins {
    func {test_mode = 0, scan_en = 0}
    shift {test_mode = 1, scan_en = 1}
    capture {test_mode = 1, scan_en = 0}
  }
  set source [open $written]
  set text [read $source]
  close $source
  set sdc [open $out_dir/${level}_$mode.sdc w]
  puts $sdc "# Organza-PSL, level $level, mode $mode ($mode_pins($mode)), times in ps and loads in fF"
  foreach line [split [string trimright $text \n] \n] {
    if {![string match "# generated-by*" $line] && ![string match "# libraries*" $line]} {
      puts $sdc $line
    }
  }
  close $sdc
  puts "Handoff $mode: ${level}_$mode.sdc"
  exit
}

# Timing model of one mode at this corner
# The mode's stand-alone SDC is read without its set_driving_cell lines,
# because the model would otherwise count the driving cell of the clock port
# into every arc, and the top adds its own drivers.
if {$view eq "model"} {
  set mode $::env(HANDOFF_MODE)
  read_spef $out_dir/${level}_$corner.spef
  read_sdc $work_dir/${level}_${mode}_undriven.sdc
  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay min -format end -group_path_count 1
  write_timing_model -library_name ${level}_${mode}_$corner -cell_name organza_psl $out_dir/${level}_${mode}_$corner.lib
  puts "Handoff $mode $corner: ${level}_${mode}_$corner.lib"
  exit
}

# Parasitics of the routed metal
# The kit has one set of extraction rules, so the files of the three corners
# hold the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${level}_$corner.spef
puts "Handoff $corner: ${level}_$corner.spef"

# The views that do not depend on the corner come from the typical session
if {$corner ne "tt"} {
  exit
}

# Abstract
# The writer blocks every layer that the block uses, M9 included, which
# would keep the chip's grid off the supply pins there. M9 is therefore
# opened again. M8 stays blocked, because it holds the block's own straps.
set abstract $work_dir/$level.written.lef
write_abstract_lef -bloat_occupied_layers $abstract
set source [open $abstract]
set text [read $source]
close $source
set lef [open $out_dir/$level.lef w]
set layer ""
set in_obstruction 0
foreach line [split [string trimright $text \n] \n] {
  if {[string match "# generated-by*" $line]} {
    continue
  }
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {[string trim $line] eq "END"} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer eq "M9"} {
      continue
    }
  } elseif {$in_obstruction && $layer eq "M9" && [string match "*RECT*" $line]} {
    continue
  }
  puts $lef $line
}
close $lef

# Netlist without fill, decap and tap cells, which have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v

# Functional clock of each scan element
read_sdc constraints/func.sdc

# Scan chains, traced back from each scan_out port
# Every SDFH gives its bit out inverted on QN, and an inverter on the way
# inverts it once more. The polarity column says whether a flop holds the
# value shifted in at scan_in (+) or its complement (-).
set chains [open $out_dir/scan_chains.txt w]
puts $chains "# Organza-PSL scan chains of level $level, from the routed database"
puts $chains "# Shift: test_mode = 1 and scan_en = 1 (active high), every element on scan_clk (rising edge)."
puts $chains "# Capture: test_mode = 1 and scan_en = 0, each element on the functional clock given below."
puts $chains "# Element lines run from scan_in to scan_out: kind, instance, cell, functional clock, polarity."
set scan_def {}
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
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(CK)?INV} $master]} {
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
  set ordered {}
  foreach element $elements {
    lassign $element kind name master clock
    if {$kind eq "inverter"} {
      incr inverted
      continue
    }
    puts $chains [format "  %-6s %s %s %s %s" $kind $name $master $clock [expr {$inverted % 2 ? "-" : "+"}]]
    if {$kind eq "flop"} {
      incr inverted
      lappend ordered "$name ( IN SI ) ( OUT QN )"
    } else {
      lappend ordered "$name ( IN D ) ( OUT Q ) ( BITS 0 )"
    }
  }
  lappend scan_def [list $chain_count $in_port $ordered]
  puts "Scan chain $chain_count: $in_port to scan_out\[$chain_count\], $flops flops, $latches lockup latches, $inverters inversions"
  incr chain_count
}
close $chains
if {$chain_count == 0} {
  error "no scan_out port found"
}

# Scan chains as a DEF SCANCHAINS section
# Each chain is one ordered list, since the routed block can't be
# restitched. A lockup latch adds no shift cycle, so it counts 0 bits. The
# database keeps instance names escaped as DEF writes them.
set units [$block getDefUnits]
set die [$block getDieArea]
set def [open $out_dir/${level}_scan.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN [$block getName] ;"
puts $def "UNITS DISTANCE MICRONS $units ;"
puts $def "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
puts $def ""
puts $def "SCANCHAINS $chain_count ;"
foreach chain $scan_def {
  lassign $chain index in_port ordered
  puts $def "  - chain_$index"
  puts $def "    + START PIN $in_port"
  puts $def "    + ORDERED"
  foreach element $ordered {
    puts $def "      $element"
  }
  puts $def "    + STOP PIN scan_out\[$index\] ;"
}
puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def
puts "Handoff views: $level.lef, $level.v, scan_chains.txt, ${level}_scan.def with $chain_count chains"
