# Scan chains stitched by location, 16 of equal length
set stage_input 4_global_place
source flow/read_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Scan flops by clock
# The clock controllers' flops and the reset synchronizers are plain flops
# and so stay off the chains.
set domain {}
foreach pin [get_pins */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] has [llength $clocks] clocks"
  }
  dict set domain [$inst getName] [get_name [lindex $clocks 0]]
}
puts "Scan flops: [dict size $domain]"

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chain ends
# Every chain starts and ends on hclk flops, which run on scan_clk in both
# test modes, so the scan ports see no other clock. A chain never ends on a
# synchronizer's first stage.
set ends {}
dict for {name clock} $domain {
  if {$clock eq "hclk" && ![string match *sync.stage1* $name]} {
    set box [[$block findInst $name] getBBox]
    lappend ends [list [$box xMin] $name]
  }
}
if {[llength $ends] < 2 * $chain_count} {
  error "only [llength $ends] hclk flops can end a chain"
}
set ends [lmap entry [lrange [lsort -integer -decreasing -index 0 $ends] 0 [expr {2 * $chain_count - 1}]] {lindex $entry 1}]
set heads {}
set tails {}
foreach {head tail} $ends {
  lappend heads $head
  lappend tails $tail
}

# Body order: link, core and the remaining hclk flops, each along a
# serpentine through bands 10.8 um high
set band [expr {10.8 * [$block getDbUnitsPerMicron]}]
set body {}
foreach clock {link_clk core_clk hclk} {
  set keyed {}
  dict for {name flop_clock} $domain {
    if {$flop_clock ne $clock || $name in $ends} continue
    set box [[$block findInst $name] getBBox]
    set row [expr {[$box yMin] / int($band)}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $name]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend body [lindex $entry 2]
  }
}

# Cut the body into equal parts, one per chain
set chains {}
set total [llength $body]
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set end [expr {($k + 1) * $total / $chain_count}]
  set chain [list [lindex $heads $k]]
  lappend chain {*}[lrange $body $start [expr {$end - 1}]] [lindex $tails $k]
  lappend chains $chain
  set start $end
}

# A synchronizer's first stage may feed its second stage alone, and a
# lockup latch takes the last bit before each change of clock tree. A first
# stage there changes places with the nearest flop of its clock before it.
set chains [lmap chain $chains {
  for {set i [expr {[llength $chain] - 2}]} {$i > 0} {incr i -1} {
    set name [lindex $chain $i]
    if {![string match *sync.stage1* $name]} continue
    if {[dict get $domain $name] eq [dict get $domain [lindex $chain [expr {$i + 1}]]]} continue
    for {set j [expr {$i - 1}]} {$j > 0} {incr j -1} {
      set other [lindex $chain $j]
      if {[dict get $domain $other] eq [dict get $domain $name] && ![string match *sync.stage1* $other]} break
    }
    if {$j == 0} {
      error "no flop of [dict get $domain $name] before $name to change places with"
    }
    lset chain $i $other
    lset chain $j $name
  }
  set chain
}]

# Stitch
# A DLLx1 latch, open while the launching clock is low, holds each bit for
# half a cycle where the chain passes from one clock tree to another.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set test_mode [$block findNet test_mode]
set lockups 0
proc place_beside_pin {inst port} {
  set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2 * $::dbu)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $::dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set report [open $build_dir/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in\[$k\]"]
    [$block findBTerm "scan_in\[$k\]"] connect $scan_in
  }
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"

  # Each scan port gets a buffer of its own beside its pin, like every other
  # port; the ports had none, since they had no loads when the ports were
  # buffered.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$k"]
  set source [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm Y] connect $source
  place_beside_pin $buffer "scan_in\[$k\]"
  set previous ""
  foreach name $chain {
    set flop [$block findInst $name]
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $name]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
      [$latch findITerm CLK] connect [net_of [$block findInst $previous] CLK]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $source
      $latch setLocation {*}[[$block findInst $previous] getLocation]
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName]"
      incr lockups
    }
    # TX port registers are kept from resizing, so they are freed to stitch.
    set kept [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    $flop setDoNotTouch $kept
    puts $report "  $name [dict get $domain $name]"
    set source [net_of $flop QN]
    set previous $name
  }

  # scan_out is the chain's last bit, held low outside test mode
  set scan_out [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$k"]
  set gated [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[[$block findInst [lindex $chain end]] getLocation]
  $gate setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $scan_out
  place_beside_pin $buffer "scan_out\[$k\]"
}
close $report

set lengths [lmap chain $chains {llength $chain}]
puts "Scan chains: $chain_count, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

write_db $build_dir/5_scan_stitch.odb
write_def $build_dir/5_scan_stitch.def
