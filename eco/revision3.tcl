# Revision 3 on the spare-cell layout: the AHB-Lite transfer after hresetn,
# made by rewiring spare cells and existing nets only

source flow/corners.tcl
read_timed_stage spare
foreach mode {shift capture func} {
  set_mode $mode
  source eco/revision3.sdc
}

file mkdir $be_dir/reports
set block [ord::get_db_block]
set flow_dir $::env(FLOW_BUILD)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_slack eco2_before

# Objects by RTL register name, port and spare name
# Synthesis appends the register's kind to its name (write_q$_SDFF_PP0_), and
# the database keeps bus brackets escaped.
set registers {}
set spares {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[string match {u_ahb_regs.*$*} $name]} {
    dict set registers [lindex [split $name \$] 0] $inst
  } elseif {[regexp {^spare_\d+_} $name]} {
    dict set spares $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the database"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no cell driving it"
}
proc master_of {inst} {
  return [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}
proc expect {inst kind what} {
  if {[master_of $inst] ne $kind} {
    error "$what: [$inst getName] is a [master_of $inst], not $kind"
  }
}

# Port nets: the port itself, or the single buffer that joins it to the logic
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [master_of [[lindex $iterms 0] getInst]]]} {
    set buffer [[lindex $iterms 0] getInst]
    if {[$bterm getIoType] eq "INPUT"} {
      return [pin_net $buffer Y]
    }
    return [pin_net $buffer A]
  }
  return $net
}
proc output_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "port $port has [llength $iterms] cells on its net, not one buffer"
  }
  return [[lindex $iterms 0] getInst]
}

# The revision 2 logic that the change rewires
# Every address register is a hold-or-load AO32 of the reset-qualified
# enable (hready and reset) and hold (not hready and reset); write_q loads the
# AND4 of the enable and the transfer's controls. We check the structure
# before touching it.
set hready [port_net hready]
set address_gates {}
for {set bit 0} {$bit < 10} {incr bit} {
  set flop [register "u_ahb_regs.addr_q\[$bit\]"]
  set gate [[driver [pin_net $flop D]] getInst]
  expect $gate AO32x1 "addr_q\[$bit\] load"
  set q_net [pin_net $gate A2]
  if {$q_net ne [pin_net $gate A3]} {
    error "addr_q\[$bit\]: A2 and A3 of [$gate getName] differ"
  }
  if {$bit == 0} {
    set enable [pin_net $gate B2]
    set hold [pin_net $gate A1]
  } elseif {[pin_net $gate B2] ne $enable || [pin_net $gate A1] ne $hold} {
    error "addr_q\[$bit\]: [$gate getName] does not share the enable and hold of addr_q\[0\]"
  }
  lappend address_gates $gate
}
set enable_gate [[driver $enable] getInst]
expect $enable_gate AND2x2 "address enable"
if {[pin_net $enable_gate A] ne $hready} {
  error "the address enable [$enable_gate getName] does not take hready"
}

set write_flop [register u_ahb_regs.write_q]
set write_load [[driver [pin_net $write_flop D]] getInst]
expect $write_load AND4x1 "write_q load"
if {[pin_net $write_load A] ne $enable} {
  error "write_q's AND4 [$write_load getName] does not take the address enable on A"
}
set write_n [pin_net $write_flop QN]
set ready_flop [register u_ahb_regs.hreadyout]
set ready_n [pin_net $ready_flop QN]

# Loads of write_q's true value: the inverters on its QN net
set write_true {}
foreach iterm [$write_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
    lappend write_true [pin_net $inst Y]
  }
}
if {[llength $write_true] == 0} {
  error "write_q's QN drives no inverter"
}

set ready_buffer [output_buffer hreadyout]
set ready [pin_net $ready_buffer A]
set ready_inverter [[driver $ready] getInst]
if {![string match INV* [master_of $ready_inverter]] || [pin_net $ready_inverter A] ne $ready_n} {
  error "the hreadyout buffer is not driven by the inverse of the ready flop's QN"
}
set id8_buffer [output_buffer "hrdata\[8\]"]
set id8_gate [[driver [pin_net $id8_buffer A]] getInst]
if {[$id8_gate getName] ne "eco1_hrdata8_gate"} {
  error "hrdata\[8\] is not driven by revision 2's gate eco1_hrdata8_gate"
}
set id8_rev1 [pin_net $id8_gate A]
set reset_in [port_net hresetn]

# hclk leaf nets, which clock the AHB registers
set hclk_leaves {}
dict for {name inst} $registers {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set hclk_leaves [$net getName] $net
  }
}
if {[dict size $hclk_leaves] == 0} {
  error "no clock net reaches the AHB registers"
}

# New logic on spares
# Each line: spare kind, output signal, then input pins and signals. The
# signals name existing nets or the outputs of lines in the list, and clock
# is the hclk leaf net nearest the spare. Pins not named stay on the tie net,
# so the spare flop keeps SE and SI low.
set signals [dict create hready $hready write_n $write_n ready_n $ready_n ready $ready \
  write_load [pin_net $write_load Y] write [lindex $write_true 0] reset_in $reset_in \
  hsel [port_net hsel] htrans1 [port_net "htrans\[1\]"]]
set gates {
  {inv   hready_n     A hready}
  {aoi22 write_next_n A1 write_load A2 write_load B1 hready_n B2 write}
  {inv   write_next   A write_next_n}
  {nor   write_ok     A write_n B ready_n}
  {nand  transfer_n   A hsel B htrans1}
  {oai22 pending_next A1 hready_n A2 transfer_n B1 hready B2 pending_n}
  {flop  pending_n    D pending_next CLK clock}
  {nor   waiting      A ready B pending_n}
  {nand  ready_out    A reset_in B waiting}
}

# Spares in use are those with any pin off their tie net. Each gate takes the
# nearest free spare of its kind to the pins that it joins.
proc spare_kind {inst} {
  return [dict get {INVx2 inv NAND2x1 nand NOR2x1 nor AOI22x1 aoi22 OAI22x1 oai22 BUFx4 buf SDFHx1 flop TIELOx1 tie} [master_of $inst]]
}
proc spare_free {inst} {
  set tie ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      if {$tie eq ""} {
        set tie $net
      } elseif {$net ne $tie} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return [string match spare_*_low [$tie getName]]
}
proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Cells that each new signal will feed, beside those on its inputs
set loads_of [dict create \
  hready_n $address_gates \
  write_next [list $write_flop] \
  ready_out [list $ready_buffer]]
set write_ok_loads {}
foreach net $write_true {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend write_ok_loads [$iterm getInst]
    }
  }
}
dict set loads_of write_ok $write_ok_loads

# The pending flop closes a loop through its load gate, so every output net
# is made before any spare is wired.
foreach gate $gates {
  set output [lindex $gate 1]
  dict set signals $output [odb::dbNet_create $block eco2_$output]
}
proc nearest_leaf {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  dict for {name net} $::hclk_leaves {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

set touched {}
set used {}
set report {}
foreach gate $gates {
  set rest [lassign $gate kind output]
  set joined {}
  foreach {pin signal} $rest {
    if {$signal eq "clock"} continue
    if {![dict exists $signals $signal]} {
      error "no signal $signal"
    }
    foreach iterm [[dict get $signals $signal] getITerms] {
      set inst [$iterm getInst]
      if {![string match spare_* [$inst getName]] || [dict exists $used [$inst getName]]} {
        lappend joined $inst
      }
    }
  }
  if {[dict exists $loads_of $output]} {
    lappend joined {*}[dict get $loads_of $output]
  }
  lassign [centre_of $joined] centre_x centre_y
  set best ""
  set best_distance 1e18
  dict for {name inst} $spares {
    if {[spare_kind $inst] ne $kind || [dict exists $used $name] || ![spare_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind"
  }
  dict set used [$best getName] 1

  foreach {pin signal} $rest {
    set iterm [$best findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    if {$signal eq "clock"} {
      set leaf [nearest_leaf $best]
      dict set touched [$leaf getName] $leaf
      $iterm connect $leaf
      lappend report [format "ECO clock of %s from %s" [$best getName] [$leaf getName]]
    } else {
      $iterm connect [dict get $signals $signal]
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $signals $output]
    }
  }
  lassign [$best getLocation] x y
  lappend report [format "ECO spare %s (%s) for %s at (%.3f, %.3f) um, %.1f um from the pins that it joins" \
    [$best getName] [[$best getMaster] getName] $output [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$best_distance / 1000.0}]]
  dict set spare_of $output $best
}

# Existing pins moved
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
  dict set ::touched [$net getName] $net
  $iterm disconnect
  $iterm connect $net
}
set write_ok [dict get $signals write_ok]

# Address phase: loaded when hready is high, held when it is low, in or out
# of the synchronized reset
foreach gate $address_gates {
  move_pin $gate A1 [dict get $signals hready_n]
  move_pin $gate B2 $hready
}
move_pin $write_load A $hready
move_pin $write_flop D [dict get $signals write_next]

# Data-phase writes qualified by the ready flop: every load of write_q's true
# value but the hold gate moves to write_ok.
set hold_gate [dict get $spare_of write_next_n]
foreach net $write_true {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $hold_gate} {
      move_pin [$iterm getInst] [[$iterm getMTerm] getName] $write_ok
    }
  }
}

# hreadyout high while hresetn is low or nothing is pending, and ID bit 8 on
# its revision 1 net
move_pin $ready_buffer A [dict get $signals ready_out]
move_pin $id8_buffer A $id8_rev1

foreach line $report {
  puts $line
}
set cell_list [open $be_dir/eco2_cells.txt w]
dict for {output inst} $spare_of {
  puts $cell_list "[$inst getName] [[$inst getMaster] getName]"
}
close $cell_list

# Registers of the RTL that the layout holds under other names: the spare
# flop is pending_q, and the ready flop, named hreadyout by revision 1's
# synthesis, is ready_q. The proof of the routed netlist reads this list.
set pending_flop [dict get $spare_of pending_n]
set register_list [open $be_dir/eco2_registers.txt w]
puts $register_list "[$pending_flop getName] u_ahb_regs.pending_q"
puts $register_list "[$ready_flop getName] u_ahb_regs.ready_q"
close $register_list
dict for {name net} $signals {
  dict set touched [$net getName] $net
}

# Every touched net must have one driver, or none if it lost all its loads
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    error "net $name has $drivers drivers"
  }
}

# Timing of the change before routing, from estimated wires
estimate_parasitics -placement
report_stage_slack eco2_placed

# Routing of the nets with a new or moved pin only
# Nothing is placed: the cells, the fill and the supplies stay as they are.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $used] spares used, [dict size $touched] nets rerouted"
set net_list [open $be_dir/eco2_nets.txt w]
puts $net_list [join [lsort [dict keys $touched]] \n]
close $net_list
global_route -end_incremental

# Held wiring
# The router finds pin access again on every cell whose pins moved and then
# reroutes that cell's other nets too. Every other routed net near the change
# is therefore held as special wiring, which the router keeps, while the
# touched nets are routed; each then gets its own wire back unchanged.
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x_low [expr {min($x_low, $x - $margin)}]
    set y_low [expr {min($y_low, $y - $margin)}]
    set x_high [expr {max($x_high, $x + $margin)}]
    set y_high [expr {max($y_high, $y + $margin)}]
  }
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  lappend held $net $wire $swire
}
puts "ECO: [expr {[llength $held] / 3}] nets near the change held while the touched nets are routed"

detailed_route -output_drc $be_dir/reports/10_eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1

foreach {net wire swire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  odb::dbWire_attach $wire $net
}

# Nothing added, moved, removed or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "ECO error: $name was added"
    incr changed
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    puts "ECO error: $name was moved or resized"
    incr changed
  }
  dict unset before $name
}
incr changed [dict size $before]
if {$changed > 0} {
  error "$changed cells were added, moved, removed or resized"
}
file copy -force $flow_dir/spare_scan_chains.txt $flow_dir/scan_chains.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_slack eco2_after

# New paths at both corners in every mode
# No repair is run, since only spare buffers could serve it: a new path that
# misses setup or hold stops the stage.
file delete $be_dir/reports/10_eco_new_paths.rpt
set new_nets [get_nets eco2_*]
set missed 0
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -through $new_nets -format end -group_path_count 20 \
      >> $be_dir/reports/10_eco_new_paths.rpt
    set worst [find_timing_paths -scenes $scene -path_delay $delay -through $new_nets -group_path_count 1]
    if {[llength $worst]} {
      set slack [expr {[[lindex $worst 0] slack] * 1e12}]
      puts [format "Timing eco2 new paths %-12s %s: worst slack %.1f ps" $scene $delay $slack]
      if {$slack < 0} {
        incr missed
      }
    }
  }
}
if {$missed > 0} {
  error "the new paths miss timing in $missed scenes and checks"
}

# Falls of hreadyout
# Every fall must start at a flop, the pending flop in operation, and meet
# the AHB output budget. The path from hresetn is declared false, and the
# unconstrained report shows it.
file delete $be_dir/reports/10_eco_hreadyout.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -fall_to [get_ports hreadyout] -format full_clock_expanded \
      -fields {input_pin slew capacitance} -digits 1 >> $be_dir/reports/10_eco_hreadyout.rpt
    set falls [find_timing_paths -scenes $scene -path_delay $delay -fall_to [get_ports hreadyout] \
      -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
    if {[llength $falls] == 0} {
      error "no timed fall of hreadyout in $scene"
    }
    foreach path $falls {
      set start [get_full_name [$path startpoint]]
      puts [format "Timing eco2 hreadyout fall %-12s %s: slack %.1f ps from %s" $scene $delay \
        [expr {[$path slack] * 1e12}] $start]
    }
  }
}
report_checks -from [get_ports hresetn] -to [get_ports hreadyout] -unconstrained \
  >> $be_dir/reports/10_eco_hreadyout.rpt

write_db $be_dir/10_eco.odb
write_def $be_dir/10_eco.def
write_verilog $be_dir/10_eco.v
