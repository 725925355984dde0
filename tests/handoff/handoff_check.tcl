# Hand-off check: the block as a macro in a small top, from its LEF and Liberty only
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CHECK_MODE)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]] 0]
}
read_liberty $::env(HANDOFF_LIB)
read_verilog tests/handoff/handoff_top.v
link_design handoff_top

# Abstract
# Pins must sit on the edge that the integration notes give, the supplies
# on M9 only, and M1 to M7 must be blocked over the whole block.
set master [[ord::get_db] findMaster organza_psl]
set width [$master getWidth]
set height [$master getHeight]
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set edges {
  south {rx_data* tx_data* link_clk link_rst_n}
  west {cmb_valid cmb_tag* cmb_sum* cmb_ready}
  north {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata* irq hclk hresetn core_clk core_rst_n}
  east {scan_clk scan_en test_mode scan_in* scan_out*}
}
set supplies {}
set misplaced 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "LEF: $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    lappend supplies $name
    continue
  }
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set found ""
  if {[$box yMin] == 0} {
    set found south
  } elseif {[$box yMax] == $height} {
    set found north
  } elseif {[$box xMin] == 0} {
    set found west
  } elseif {[$box xMax] == $width} {
    set found east
  }
  if {$found ne $expected} {
    fail "LEF: $name is on the $found edge, expected $expected"
    incr misplaced
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "LEF: supply pins are [lsort $supplies], expected VDD and VSS"
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    lappend blocked $layer
  }
  if {$layer eq "M9"} {
    fail "LEF: M9 is obstructed, so the chip's grid can't reach the supply pins"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fail "LEF: $layer is not blocked over the whole block"
  }
}
puts "Abstract: [format %.3f [expr {$width / $microns}]] x [format %.3f [expr {$height / $microns}]] um, $misplaced pins off their edge, supplies [lsort $supplies], blocked [lsort -unique $blocked]"

# Floorplan with the block as a macro
# The block is placed in the middle of a die that leaves the same margin on
# every side. 67.5 um is a whole number of rows and sites.
set margin 67.5
set die_width [expr {$width / $microns + 2 * $margin}]
set die_height [expr {$height / $microns + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 5 5 [expr {$die_width - 5}] [expr {$die_height - 5}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set macro [$block findInst u_block]
set units [$block getDbUnitsPerMicron]
$macro setOrient R0
$macro setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$macro setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

# Registers beside their block pins
# Each register is put 2 um outside the block pin that it drives or reads,
# as a chip would place it. Left to the placer, a register follows its top
# port instead, and the long wire to the block pin then eats the budget that
# the check is about.
set gap 2.0
foreach {name pin} {rx_reg rx_data[0] tx_reg tx_data[0] cmb_reg cmb_sum[0] ready_reg cmb_ready
    hwdata_reg hwdata[0] hrdata_reg hrdata[0] scan_in_reg scan_in[0] scan_out_reg scan_out[0]} {
  set register [$block findInst $name]
  set register_width [expr {[[$register getMaster] getWidth] / $microns}]
  set register_height [expr {[[$register getMaster] getHeight] / $microns}]
  set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  set x [expr {$margin + ([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {$margin + ([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  if {[$box yMin] == 0} {
    set y [expr {$margin - $gap - $register_height}]
  } elseif {[$box yMax] == $height} {
    set y [expr {$margin + $height / $microns + $gap}]
  } elseif {[$box xMin] == 0} {
    set x [expr {$margin - $gap - $register_width}]
  } else {
    set x [expr {$margin + $width / $microns + $gap}]
  }
  $register setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $register setPlacementStatus PLACED
}
detailed_placement
check_placement

# Timing at the slow corner
source $platform/setRC.tcl
estimate_parasitics -placement
create_clock -name core_clk -period 904.224 [get_ports core_clk]
create_clock -name link_clk -period 1280 [get_ports link_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27.127 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks link_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# One path through each port group
# The block's budget is the external delay that it assumed at the pin, so
# the top's part of each path must fit into it: an input must be required
# at the block pin no earlier than the budget after the clock edge, and an
# output must arrive early enough to leave the budget before the next edge.
# The link budgets count from link_clk at the block's pin, so link_clk is
# propagated and the model's arcs keep the block's insertion delay. The
# other budgets count from the mean clock arrival at the block's registers,
# which an ideal clock stands for, because the timer then takes the model's
# insertion delay out as well.
set_propagated_clock [get_clocks link_clk]

proc time_path {label direction pin clock budget} {
  set period [get_property [get_clocks $clock] period]
  set through [get_pins u_block/$pin]
  with_output_to_variable text [list report_checks -path_delay max -through $through -format full -digits 2]
  if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]
      || ![regexp "Startpoint: \\S+ \\(\[^)\]*clocked by $clock\\)" $text]
      || ![regexp "Endpoint: \\S+ \\(\[^)\]*clocked by $clock\\)" $text]} {
    fail "$label: no path through u_block/$pin from $clock to $clock"
    return
  }
  regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival
  regexp {(-?[0-9.]+)\s+data required time} $text -> required
  set uncertainty 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  set at_pin ""
  foreach line [split $text \n] {
    if {[string first "u_block/$pin (" $line] >= 0} {
      regexp {(-?[0-9.]+) [\^v] } $line -> at_pin
    }
  }
  if {$direction eq "in"} {
    set outside $at_pin
    set left $required
  } else {
    set outside [expr {$arrival - $at_pin}]
    set left [expr {$period - abs($uncertainty) - $at_pin}]
  }
  set status [expr {$left >= $budget && $outside <= $budget && $slack >= 0 ? "ok" : "FAIL"}]
  puts [format "%-8s %-4s %-12s %-9s budget %7.1f  block leaves %7.1f  top part %7.1f  slack %7.1f  %s" \
    $label $direction $pin $clock $budget $left $outside $slack $status]
  if {$status ne "ok"} {
    fail "$label: u_block/$pin leaves [format %.1f $left] ps for a budget of $budget ps, the top takes [format %.1f $outside] ps, slack $slack ps"
  }
}

puts "Hand-off check, $mode model, SS"
if {$mode eq "func"} {
  time_path rx in {rx_data[0]} link_clk 832
  time_path tx out {tx_data[0]} link_clk 832
  time_path combiner in {cmb_sum[0]} core_clk 407
  time_path combiner out cmb_ready core_clk 407
  time_path ahb in {hwdata[0]} hclk 2000
  time_path ahb out {hrdata[0]} hclk 2000
} else {
  time_path test in {scan_in[0]} scan_clk 4000
  time_path test out {scan_out[0]} scan_clk 4000
}

if {$failures} {
  puts "FAIL handoff_check: $failures faults"
  exit 1
}
puts "PASS handoff_check"
