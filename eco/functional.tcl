# Revision 2 on the routed database of revision 1: commit and snapshot
# completion interrupts and ID version 0x02
#
# We add the new gates and six scan flops beside the AHB registers, wired to
# the registers and port buffers that the change reads and feeds, and find
# every existing object by its RTL register name or its port. Standing cells
# are locked, so only the new cells are legalized, and only the nets that
# gained or lost a pin are routed again.
source flow/corners.tcl
read_timed_stage rev1

file mkdir $be_dir/reports
set block [ord::get_db_block]
set flow_dir $::env(FLOW_BUILD)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_slack eco1_before

# Registers by RTL name
# Synthesis appends the register's kind to its name (status_q[5]$_SDFF_PP0_),
# and the database keeps bus brackets escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[string match {u_ahb_regs.*$*} $name] || [string match {u_hclk_rst.*} $name]} {
    dict set registers [lindex [split $name \$] 0] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the routed database"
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

# Port buffers: the load of an input port, the driver of an output port
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend found [$iterm getInst]
  }
  if {[llength $found] != 1} {
    error "port $port has [llength $found] cells on its net, not one buffer"
  }
  return [lindex $found 0]
}

# Signals the change reads
# Every scan flop gives its value inverted on QN.
set signals {}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set signals addr_n$bit [pin_net [register "u_ahb_regs.addr_q\[$bit\]"] QN]
}
dict set signals write_n [pin_net [register u_ahb_regs.write_q] QN]
dict set signals cfg_req_n [pin_net [register u_ahb_regs.cfg_req] QN]
dict set signals cfg_ack_n [pin_net [register "u_ahb_regs.u_sync.q\[0\]"] QN]
dict set signals snap_req_n [pin_net [register u_ahb_regs.snap_req] QN]
dict set signals snap_ack_n [pin_net [register "u_ahb_regs.u_sync.q\[2\]"] QN]
dict set signals reset_n [pin_net [register u_hclk_rst.u_bypass] Y]
foreach bit {0 6 7} {
  dict set signals hwdata$bit [pin_net [port_buffer "hwdata\[$bit\]"] Y]
}
set irq_flop [register u_ahb_regs.irq]
dict set signals irq_next_rev1 [pin_net $irq_flop D]
foreach bit {6 7 8 9} {
  set buffer($bit) [port_buffer "hrdata\[$bit\]"]
  dict set signals hrdata${bit}_rev1 [pin_net $buffer($bit) A]
}

# New logic
# Each line: cell, output signal, then input pins and signals. Flops are
# named as synthesis names them from the patched RTL.
set new_registers {
  status6  u_ahb_regs.status_q[6]$_SDFF_PP0_
  status7  u_ahb_regs.status_q[7]$_SDFF_PP0_
  enable6  u_ahb_regs.enable_q[6]$_SDFFE_PP0P_
  enable7  u_ahb_regs.enable_q[7]$_SDFFE_PP0P_
  commit_owned u_ahb_regs.commit_owned$_SDFF_PP0_
  snap_owned   u_ahb_regs.snap_owned$_SDFF_PP0_
}
set gates {
  {INVx1 addr1 A addr_n1}
  {INVx1 addr2 A addr_n2}
  {INVx1 addr3 A addr_n3}
  {INVx1 addr0 A addr_n0}
  {AND3x1 upper_zero_high A addr_n9 B addr_n8 C addr_n7}
  {AND4x1 upper_zero A upper_zero_high B addr_n6 C addr_n5 D addr_n4}
  {AND5x1 at_id A upper_zero B addr_n3 C addr_n2 D addr_n1 E addr_n0}
  {AND5x1 at_commit A upper_zero B addr_n3 C addr_n2 D addr1 E addr_n0}
  {AND5x1 at_snapshot A upper_zero B addr_n3 C addr2 D addr_n1 E addr_n0}
  {AND5x1 at_status A upper_zero B addr3 C addr_n2 D addr_n1 E addr0}
  {AND5x1 at_enable A upper_zero B addr3 C addr_n2 D addr1 E addr_n0}
  {INVx1 write A write_n}

  {AND2x2 commit_idle A cfg_req_n B cfg_ack_n}
  {INVx1 commit_busy A commit_idle}
  {INVx1 commit_owned A commit_owned_n}
  {AND4x1 commit_accept A write B at_commit C hwdata0 D commit_idle}
  {AO21x1 commit_owned_set A1 commit_owned A2 commit_busy B commit_accept}
  {AND2x2 commit_owned_next A reset_n B commit_owned_set}
  {AND2x2 commit_done A commit_owned B commit_idle}

  {AND2x2 snap_idle A snap_req_n B snap_ack_n}
  {INVx1 snap_busy A snap_idle}
  {INVx1 snap_owned A snap_owned_n}
  {AND4x1 snap_accept A write B at_snapshot C hwdata0 D snap_idle}
  {AO21x1 snap_owned_set A1 snap_owned A2 snap_busy B snap_accept}
  {AND2x2 snap_owned_next A reset_n B snap_owned_set}
  {AND2x2 snap_done A snap_owned B snap_idle}

  {AND2x2 write_status A write B at_status}
  {NAND2x1 keep6 A write_status B hwdata6}
  {NAND2x1 keep7 A write_status B hwdata7}
  {INVx1 status6 A status6_n}
  {INVx1 status7 A status7_n}
  {AO21x1 status6_set A1 status6 A2 keep6 B commit_done}
  {AO21x1 status7_set A1 status7 A2 keep7 B snap_done}
  {AND2x2 status6_next A reset_n B status6_set}
  {AND2x2 status7_next A reset_n B status7_set}

  {AND2x2 write_enable A write B at_enable}
  {INVx1 enable_hold A write_enable}
  {INVx1 enable6 A enable6_n}
  {INVx1 enable7 A enable7_n}
  {AO22x1 enable6_set A1 write_enable A2 hwdata6 B1 enable_hold B2 enable6}
  {AO22x1 enable7_set A1 write_enable A2 hwdata7 B1 enable_hold B2 enable7}
  {AND2x2 enable6_next A reset_n B enable6_set}
  {AND2x2 enable7_next A reset_n B enable7_set}

  {AO22x1 irq_high A1 status6 A2 enable6 B1 status7 B2 enable7}
  {AND2x2 irq_high_next A reset_n B irq_high}
  {OR2x2 irq_next A irq_next_rev1 B irq_high_next}

  {AO221x1 hrdata6 A1 at_status A2 status6 B1 at_enable B2 enable6 C hrdata6_rev1}
  {AO221x1 hrdata7 A1 at_status A2 status7 B1 at_enable B2 enable7 C hrdata7_rev1}
  {INVx1 not_id A at_id}
  {AND2x2 hrdata8 A hrdata8_rev1 B not_id}
  {OR2x2 hrdata9 A hrdata9_rev1 B at_id}
}

# Standing cells are locked, so that only the new cells are placed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Nets and cells
# New nets are named after their signal and new gates after their output,
# with the prefix eco1_ (eco1_at_id, eco1_at_id_gate).
set touched {}
proc signal_net {name} {
  if {![dict exists $::signals $name]} {
    set net [odb::dbNet_create $::block eco1_$name]
    dict set ::signals $name $net
  }
  return [dict get $::signals $name]
}
proc add_cell {cell name} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  return [odb::dbInst_create $::block $master $name]
}
set new_cells {}
foreach gate $gates {
  set rest [lassign $gate cell output]
  set inst [add_cell $cell eco1_${output}_gate]
  [$inst findITerm Y] connect [signal_net $output]
  foreach {pin signal} $rest {
    [$inst findITerm $pin] connect [signal_net $signal]
  }
  lappend new_cells $inst
}

# New flops
# Each takes the clock and scan enable of the AHB register that it sits
# beside; the scan input is joined when the chain is cut below.
set neighbour [register "u_ahb_regs.status_q\[5\]"]
set clock_net [pin_net $neighbour CLK]
set scan_enable_net [pin_net $neighbour SE]
set new_flops {}
foreach {signal name} $new_registers {
  set inst [add_cell SDFHx1 [escaped $name]]
  [$inst findITerm D] connect [signal_net ${signal}_next]
  [$inst findITerm QN] connect [signal_net ${signal}_n]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $scan_enable_net
  lappend new_cells $inst
  lappend new_flops $inst
}

# Existing pins moved to the new logic
proc move_pin {inst pin signal} {
  set iterm [$inst findITerm $pin]
  dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [signal_net $signal]
}
move_pin $irq_flop D irq_next
foreach bit {6 7 8 9} {
  move_pin $buffer($bit) A hrdata$bit
}

# Every signal must have a driver
dict for {signal net} $signals {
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
  if {$drivers != 1} {
    error "signal $signal has $drivers drivers"
  }
}

# Placement
# Each new cell starts at the mean place of the standing cells that it
# connects to, or at the mean of the AHB registers, and the legalizer moves
# it to the nearest free sites.
set sum_x 0
set sum_y 0
set count 0
dict for {name inst} $registers {
  if {[string match u_ahb_regs.* $name]} {
    set location [$inst getLocation]
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
    incr count
  }
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst $new_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour_inst [$other getInst]
      if {[dict exists $before [$neighbour_inst getName]] && [$neighbour_inst getPlacementStatus] eq "LOCKED"} {
        lassign [$neighbour_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count > 0} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  } else {
    lassign $centre x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# Scan chain
# The six flops go into the chain at the AHB register nearest to them whose
# successor is on the same clock, so no lockup latch is needed. They are
# chained by x and take the successor's scan input net; the successor then
# takes the last new flop's output.
set chains_in [open $flow_dir/rev1_scan_chains.txt]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]
set best ""
set best_distance 1e18
set chain ""
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
  set line [lindex $chain_lines $index]
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    continue
  }
  set next [lindex $chain_lines [expr {$index + 1}]]
  if {[llength $line] != 2 || [llength $next] != 2} continue
  lassign $line name clock
  lassign $next next_name next_clock
  if {$clock ne "hclk" || $next_clock ne "hclk" || ![string match u_ahb_regs.* $name]} continue
  set inst [$block findInst [escaped $name]]
  set next_inst [$block findInst [escaped $next_name]]
  if {$inst eq "NULL" || $next_inst eq "NULL"} {
    error "chain $chain: $name or $next_name is not in the database"
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best [list $index $chain $inst $next_inst]
  }
}
if {$best eq ""} {
  error "no AHB register with a successor on hclk in any chain"
}
lassign $best index chain after_inst before_inst
set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops]
set scan_net [pin_net $before_inst SI]
dict set touched [$scan_net getName] $scan_net
set inserted {}
foreach inst $ordered {
  [$inst findITerm SI] connect $scan_net
  set scan_net [pin_net $inst QN]
  lappend inserted "  [$inst getName] hclk"
}
[$before_inst findITerm SI] disconnect
[$before_inst findITerm SI] connect $scan_net
puts "Scan: chain $chain takes [llength $ordered] flops after [$after_inst getName] and before [$before_inst getName], both on hclk"

# Chain list of revision 2
set lines [lreplace $chain_lines $index $index [lindex $chain_lines $index] {*}$inserted]
set chains_out [open $flow_dir/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^chain (\d+) (.*) (\d+)$} $line -> number ports length] && $number eq $chain} {
    set line "chain $number $ports [expr {$length + [llength $inserted]}]"
  }
  puts $chains_out $line
}
close $chains_out

# Repair of the new nets in every mode, at both corners
# The standing cells are dont_touch, so repair may only size the new cells
# and buffer nets.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_electrical
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
unset_dont_use [get_lib_cells HB*]
# Hold repair pads, beyond its margin, endpoints that meet hold narrowly.
# Those are revision 1 paths that sign-off has passed, and padding them
# would reroute nets that the change does not touch, so only misses of the
# margin are repaired.
repair_timing -hold -hold_margin 3 -hold_missed_only
set_dont_use [get_lib_cells HB*]
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Routing of the nets with a new or moved pin
# The new cells are listed for the pictures of the ECO region.
set added 0
set cell_list [open $be_dir/eco1_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  puts $cell_list "[$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
close $cell_list
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $added cells added, [dict size $touched] nets rerouted"
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  puts [format "ECO flop %s at (%.3f, %.3f) um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

global_route -end_incremental
detailed_route -output_drc $be_dir/reports/10_eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1

# Fill and supplies again
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $be_dir/10_eco.odb
write_def $be_dir/10_eco.def
write_verilog $be_dir/10_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_slack eco1_after
