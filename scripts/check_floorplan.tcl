# Holds a layout to the floorplan and scan targets, in openroad:
#   CHECK_DEF     the layout (floorplan or later)
#   CHECK_CHAINS  optional: the chain count and balance are then checked too
# Exits 1 on the first run that finds a fault, after listing every fault.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}
proc pass {text} { puts "ok   $text" }
proc um {value} { return [expr {$value / $::dbu}] }

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set tolerance 0.01

# Utilization at the floorplan: macros and logic cells over the core
set macros {}
set cells {}
set unplaced 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
if {$unplaced > [llength $cells] / 2} {
  if {abs($utilization - 52.0) > 1.0} {
    fault [format "utilization at the floorplan is %.1f%%, not 52%%" $utilization]
  } else {
    pass [format "utilization at the floorplan %.1f%%" $utilization]
  }
} else {
  puts [format "note utilization after placement %.1f%%, cells %.1f um2 (the 52%% target holds at the floorplan)" $utilization $cell_area]
}
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
if {abs($aspect - 1.6) > 0.01} {
  fault [format "core aspect ratio %.3f, not 1.6" $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]
}

# Macros: inside the core, FN or N, facing pairs across their channel, and
# flush with the core edge or a neighbour
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc near {a b} { return [expr {abs($a - $b) < $::tolerance}] }
set channels {fakeram_256x128 {12 18} fakeram_256x64 {12 18} fakeregfile_64x64 {5 18}}
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$left < $core_left - $tolerance || $bottom < $core_bottom - $tolerance
      || $right > $core_right + $tolerance || $top > $core_top + $tolerance} {
    fault "$name lies outside the core"
  }
  if {$orient ni {MY R0}} {
    fault "$name is $orient, not FN or N"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {round($bottom * 1000) % 48 != 0} {
    fault "$name stands at y = $bottom um, off the M4 tracks of its pins"
  }
  # Its partner faces it across the channel at the same height.
  # The outer register files of a FIFO face the logic beside them.
  lassign [dict get $channels [[$inst getMaster] getName]] least most
  set partner [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? "outer" : ""}]
  foreach other $macros {
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {![near $other_bottom $bottom]} continue
    if {$orient eq "MY" && [$other getOrient] eq "R0"} {
      set gap [expr {$other_left - $right}]
    } elseif {$orient eq "R0" && [$other getOrient] eq "MY"} {
      set gap [expr {$left - $other_right}]
    } else {
      continue
    }
    if {$gap >= $least - $tolerance && $gap <= $most + $tolerance} {
      set partner [$other getName]
    }
  }
  if {$partner eq ""} {
    fault "$name has no partner facing it across a $least to $most um channel"
  }
  # Flush: one edge on the core edge or on another macro. A stacked macro may
  # keep up to its 2 um halo from the one above or below it, because abutted
  # pins break M4 spacing at the shared edge.
  set flush [expr {[near $left $core_left] || [near $right $core_right] || [near $bottom $core_bottom] || [near $top $core_top]}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] other_left other_bottom other_right other_top
    set beside [expr {$other_bottom < $top - $tolerance && $other_top > $bottom + $tolerance}]
    set above [expr {$other_left < $right - $tolerance && $other_right > $left + $tolerance}]
    if {($beside && ([near $other_right $left] || [near $other_left $right]))
        || ($above && (abs($other_top - $bottom) <= 2.0 + $tolerance || abs($other_bottom - $top) <= 2.0 + $tolerance))} {
      set flush 1
    }
  }
  if {!$flush} {
    fault "$name is flush with neither the core edge nor another macro"
  }
}
pass "[llength $macros] macros checked for place, orientation, channel and flushness"

# Halos: no logic cell within 2 um of a macro
set halo 2.0
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  lassign [box_of $inst] left bottom right top
  foreach macro $macros {
    lassign [box_of $macro] macro_left macro_bottom macro_right macro_top
    if {$right > $macro_left - $halo + $tolerance && $left < $macro_right + $halo - $tolerance
        && $top > $macro_bottom - $halo + $tolerance && $bottom < $macro_top + $halo - $tolerance} {
      if {$intruders < 5} {
        fault "[$inst getName] lies in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within the 2 um halos"
} elseif {$intruders > 5} {
  fault "$intruders cells in halos in all"
}

# Pins by edge and layer
set sides {
  {rx_data* tx_data* link_clk link_rst_n} bottom M5
  {cmb_*} left M6
  {h* irq core_clk core_rst_n} top M5
  {scan_* test_mode} right M6
}
set misplaced 0
set link_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {patterns side layer} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
        set want $layer
        break
      }
    }
    if {$edge ne ""} break
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set die [$block getDieArea]
  switch $edge {
    bottom { set on [expr {$y < [um [$die yMin]] + 1}] }
    top { set on [expr {$y > [um [$die yMax]] - 1}] }
    left { set on [expr {$x < [um [$die xMin]] + 1}] }
    right { set on [expr {$x > [um [$die xMax]] - 1}] }
    default { set on 0 }
  }
  if {!$on || $layer ne $want} {
    if {$misplaced < 5} {
      fault "pin $name is at ([format %.2f $x], [format %.2f $y]) on $layer, not on the $edge edge on $want"
    }
    incr misplaced
  }
  if {[regexp {^(rx_data|tx_data|link_clk)} $name -> bus]} {
    dict lappend link_pins $bus $x
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge and layer"
} elseif {$misplaced > 5} {
  fault "$misplaced pins misplaced in all"
}
if {[dict size $link_pins] == 3} {
  set clock_x [dict get $link_pins link_clk]
  if {[tcl::mathfunc::max {*}[dict get $link_pins rx_data]] > $clock_x || [tcl::mathfunc::min {*}[dict get $link_pins tx_data]] < $clock_x} {
    fault "link_clk does not stand between the rx_data and tx_data pins"
  } else {
    pass "link_clk between rx_data and tx_data"
  }
}

# SLVT cells: at most 32% of the cells
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
if {$share > 32} {
  fault [format "SLVT share %.1f%% of %d cells" $share [llength $cells]]
} else {
  pass [format "SLVT share %.1f%% of %d cells" $share [llength $cells]]
}

# Routing layers of the flow, and no signal wire above M7
set script [open flow/floorplan.tcl]
set text [read $script]
close $script
if {![regexp {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} $text -> signal_low signal_high clock_low clock_high]
    || $signal_high > 7 || $clock_high > 7} {
  fault "the flow does not keep signals and clocks on M1 to M7"
} else {
  pass "routing layers M$signal_low-M$signal_high for signals, M$clock_low-M$clock_high for clocks"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::dbWire_getShapes $wire] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fault "$high_wires signal nets run above M7"
}

# Scan chains, traced through the netlist from scan_in to scan_out
if {[info exists ::env(CHECK_CHAINS)]} {
  set lengths {}
  for {set k 0} {$k < 16} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "scan_in\[$k\] is not connected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      # The next chain pin on this net, or behind the buffers and inverters that
      # repair put on it
      set next ""
      set nets [list $net]
      for {set depth 0} {$depth < 10 && $next eq "" && [llength $nets]} {incr depth} {
        set buffered {}
        foreach search $nets {
          foreach iterm [$search getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
                || ([string match AND2* $master] && [string match scan_out_gate_* [[$iterm getInst] getName]])} {
              set next $iterm
            } elseif {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
              lappend buffered [[[$iterm getInst] findITerm Y] getNet]
            }
          }
        }
        set nets $buffered
      }
      if {$next eq ""} {
        fault "chain $k breaks after [expr {$last eq "" ? "scan_in" : $last}]"
        break
      }
      set inst [$next getInst]
      set master [[$inst getMaster] getName]
      if {[string match AND2* $master]} {
        # the gate drives the port, or the port's buffer
        set out [[$inst findITerm Y] getNet]
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set out [[[$iterm getInst] findITerm Y] getNet]
          }
        }
        if {[$out getName] ne "scan_out\[$k\]"} {
          fault "chain $k ends on [$out getName]"
        }
        break
      }
      if {[string match SDFH* $master]} {
        incr length
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
      if {$length > 100000} break
    }
    if {[string match *sync.stage1* $last]} {
      fault "chain $k ends on the synchronizer stage $last"
    }
    lappend lengths $length
  }
  if {[llength $lengths] == 16} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || ($longest - $shortest) > 0.05 * $longest} {
      fault "chain lengths $shortest to $longest differ by more than 5%"
    } else {
      pass "16 chains of $shortest to $longest flops"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && ([string match u_*_occ.* $name] || [string match u_*_rst.* $name])} {
      fault "$name is a clock controller or reset synchronizer flop on a chain"
    }
  }
}

if {$faults} {
  puts "check_floorplan: $faults faults in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DEF)"
