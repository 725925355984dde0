# Clock trees of organza_psl_lp: the trees of organza_psl, with a clock gate
# at every macro clock pin
source flow/corners.tcl

read_db $be_dir/6_detail_place.odb
set_mode func
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5
# and M6 at about 19; the M5 values keep repair from buffering a tree that
# is faster than it looks.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tx_buffer_master BUFx12f_ASAP7_75t_SL

# Clock sources
# Each functional clock leaves its controller (or the hclk mux) at the output
# of an AO22 mux; those cells get the fastest threshold.
proc mux_output {name} {
  set inst [$::block findInst $name]
  return [[$inst findITerm Y] getNet]
}
set core_root [mux_output u_core_occ.u_mode_mux.u_mux]
set link_root [mux_output u_link_occ.u_mode_mux.u_mux]
set hclk_root [mux_output u_hclk_mux.u_mux]
foreach name {u_core_occ.u_mode_mux.u_mux u_link_occ.u_mode_mux.u_mux} {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# Port buffers
# Timing-driven placement repairs this netlist for real in its last round and
# can take an input's port buffer out, which leaves the port wired straight
# into logic. Such an input gets a buffer again beside its pin, kept from
# repair.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  if {[lsearch -exact {core_clk link_clk hclk scan_clk} [$bterm getName]] >= 0} continue
  set pins {}
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} {
      set logic 1
    }
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {!$logic} continue
  set pin_box [$bterm getBBox]
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
    -location $location -buffer_name port_input -net_name port_input]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "Port buffer again on [$bterm getName]"
  incr port_buffers
}
puts "Port buffers put back: $port_buffers"

# Clock controllers at their pins
# Each controller moves next to its clock's pin before the trees are built,
# the link one into the south strip that its clock serves. Its cells are
# then fixed. Left free, the clock gates drift towards the scan clock port,
# and the port's net then needs a tree ahead of the controller (about 200 ps
# on the link clock).
set core [$block getCoreArea]
set controllers {}
foreach {pattern port} {u_core_occ.* core_clk u_link_occ.* link_clk} {
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMin] + int(12 * $dbu)}]
  } else {
    set y [expr {[$core yMax] - int(12 * $dbu)}]
  }
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation $x $y
      lappend controllers $inst
    }
  }
}

# The test leg of each controller (its clock gates' outputs, the gate that
# joins them and the buffers that placement put on the way to the mux)
# follows, so that capture and shift clocks are not hundreds of ps late.
# The buffers come out, as the leg is now a few microns long.
proc leg_cells {iterm depth} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isSequential]} {
    return {}
  }
  set cells [list $inst]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend cells {*}[leg_cells $input [expr {$depth - 1}]]
    }
  }
  return $cells
}
foreach {mux port} {u_core_occ.u_mode_mux.u_mux core_clk u_link_occ.u_mode_mux.u_mux link_clk} {
  lassign [[$block findInst $mux] getLocation] x y
  foreach inst [lsort -unique [leg_cells [[$block findInst $mux] findITerm B1] 4]] {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      continue
    }
    set fast [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
    }
    $inst setLocation $x $y
    lappend controllers $inst
  }
}
foreach inst $controllers {
  set fast [[ord::get_db] findMaster [regsub {^(ICG.*)_(R|L)$} [[$inst getMaster] getName] {\1_SL}]]
  if {[string match ICG* [[$inst getMaster] getName]] && $fast ne "NULL"} {
    $inst swapMaster $fast
  }
}

# Macro clock gates at their pins
# Each gate drives one macro clock pin and moves just outside the macro's
# halo on the pin's side, so that its output wire is a few microns long.
# The gate is fixed there with the controllers.
set halo [expr {int(2.2 * $dbu)}]
set clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    $gate setLocation $x $pin_y
    dict set clock_gates [$gate getName] [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
puts "Macro clock gates at their pins: [dict size $clock_gates]"

detailed_placement
foreach inst $controllers {
  $inst setPlacementStatus FIRM
}
foreach name [dict keys $clock_gates] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Clock gates leave the tree builder
# On one tree of their own the gates would clock the macros well ahead of
# their flops, so their clock pins are taken off and put on the register
# trees afterwards, as organza_psl does with its SRAM clock pins.
set gate_clocks {}
dict for {name macro_pin} $clock_gates {
  set iterm [[$block findInst $name] findITerm CLK]
  dict set gate_clocks $name [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Macro clock gates off the tree: [dict size $gate_clocks]"

# TX port registers
# Found from the tx_data ports back through buffers and inverters; they get
# a branch of their own so that their clock arrives early enough for the
# output budget.
set tx_clock_pins {}
foreach bterm [$block getBTerms] {
  if {![string match tx_data* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL"} {
    lappend tx_clock_pins "[[$driver getInst] getName]/CLK"
  }
}
set tx_clock_pins [lsort -unique $tx_clock_pins]
puts "TX port registers: [llength $tx_clock_pins]"

# The registers are kept from resizing, so they are freed for the edit.
set tx_registers [lmap pin $tx_clock_pins {$block findInst [file dirname $pin]}]
foreach inst $tx_registers {
  $inst setDoNotTouch 0
}
set tx_buffer [insert_buffer -buffer_cell $tx_buffer_master -net [$link_root getName] \
  -load_pins [get_pins $tx_clock_pins] -buffer_name tx_clock -net_name tx_clock]
set tx_net [[[$block findInst [get_full_name $tx_buffer]] findITerm Y] getNet]
foreach inst $tx_registers {
  $inst setDoNotTouch 1
}
puts "TX branch: [get_full_name $tx_buffer] drives [$tx_net getName]"

# Trees
# They grow from the controllers' outputs, the TX branch and the scan clock
# port. The ports' own nets reach only the controllers beside their pins and
# stay unbuffered, because a tree from the port is balanced across the
# controller's gated leg and delays the functional clock.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_nets [list [$core_root getName] [$link_root getName] [$hclk_root getName] [$tx_net getName] \
  [[[$block findBTerm scan_clk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 40 -max_slew 60 -apply_ndr half

# The tree builder takes the TX branch's buffer for a leaf of the link
# tree, which puts a whole tree ahead of it; it goes back on the
# controller's output, so that the branch is only its own tree deep.
set tx_input [[$block findInst [get_full_name $tx_buffer]] findITerm A]
if {[$tx_input getNet] ne $link_root} {
  $tx_input disconnect
  $tx_input connect $link_root
}

# Macro clock gates onto the register trees
# Each gate's clock pin joins the net that feeds the nearest leaf buffer of
# its clock, so that the gate stands where organza_psl has the SRAM pin's
# buffer and its macro is clocked with the flops around it.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        set registers 1
      }
    }
    if {$registers && [$net getName] ne [$root getName]} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves {}
dict for {name net_name} $gate_clocks {
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_nets [$block findNet $net_name]]
  }
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  [$gate findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
  puts [format "  %s beside %s" $name [$leaf_driver getName]]
}

# Controllers' own flops
# The few flops of each controller sit on its port's net beside the pin. A
# buffer of their own puts them behind a tree like every other register.
foreach port {core_clk link_clk} {
  set net [[$block findBTerm $port] getNet]
  set pins {}
  set location {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match DFF* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/CLK"]
      if {$location eq ""} {
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  if {[llength $pins]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
      -location $location -buffer_name ${port}_controller -net_name ${port}_controller
    puts "Controller flops on $port: [llength $pins], behind their own buffer"
  }
}

# Constraints again with the trees built
# The port budgets of the combiner, AHB-Lite and test ports count from the
# registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_test_modes
estimate_parasitics -placement
report_cts

# Macro clock gate sizes
# Each gate takes the smallest SLVT gate that holds its macro pin's 25 fF
# within the trees' 60 ps slew at the slow corner. SLVT also keeps the
# gate's delay, and with it the macro's insertion, near that of the buffer
# it takes the place of.
set gate_masters {ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set gate_slew_limit 60
dict for {name macro_pin} $clock_gates {
  set gate [$block findInst $name]
  set pin [get_pins [join $macro_pin /]]
  foreach master $gate_masters {
    $gate swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    if {[get_property $pin slew_max] <= $gate_slew_limit} break
  }
  $gate setDoNotTouch 1
}
estimate_parasitics -placement

# One line a gate: cell, load of its output (macro pin and wire), slew at
# the macro pin and distance from the gate's output to the pin
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 2 $net
  set text [sta::redirect_string_end]
  regexp {Total capacitance: *([0-9.]+)} $text -> load
  return $load
}
dict for {name macro_pin} $clock_gates {
  set gate [$block findInst $name]
  set output [$gate findITerm GCLK]
  set iterm [[$block findInst [lindex $macro_pin 0]] findITerm [lindex $macro_pin 1]]
  set output_box [$output getBBox]
  set pin_box [$iterm getBBox]
  set dx [expr {abs(([$output_box xMin] + [$output_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
  set dy [expr {abs(([$output_box yMin] + [$output_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
  set distance [expr {($dx + $dy) / double($dbu)}]
  puts [format "SRAM clock gate %s %s load %s fF slew %.1f ps distance %.1f um" $name [[$gate getMaster] getName] \
    [net_load [[$output getNet] getName]] [get_property [get_pins [join $macro_pin /]] slew_max] $distance]
}

# Timing repair
# Every SRAM input needs 50 ps of hold at both corners, and the delay cells
# do that with the fewest instances, so they are allowed for hold alone.
repair_electrical
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement
estimate_parasitics -placement

report_stage_slack cts

write_db $be_dir/7_cts.odb
write_def $be_dir/7_cts.def
