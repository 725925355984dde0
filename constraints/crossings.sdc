# Paths between the asynchronous clocks and from the asynchronous resets
# Each is bounded at one core period, so that the bits of a Gray pointer
# cannot arrive out of order at the other side. A bound of this kind has no
# hold check, since the two clocks have no fixed phase.
set crossing_bound 904

# Synchronizer first stages: FIFO pointers, requests, acknowledges, events and
# the clock controllers' scan_en sample
# Only paths from the other clocks are bounded, so that each stage's own
# reset keeps its normal checks.
set first_stages {}
foreach cell [get_cells *sync.stage1*] {
  set clock [lindex [get_property [get_pins [get_full_name $cell]/CLK] clocks] 0]
  dict lappend first_stages [get_name $clock] $cell
}
dict for {clock cells} $first_stages {
  set others [get_clocks [lsearch -all -inline -not -exact [lmap other [all_clocks] {get_name $other}] $clock]]
  set_max_delay $crossing_bound -ignore_clock_latency -from $others -to $cells
  set_false_path -hold -from $others -to $cells
}

# Configuration and status
# These pairs cross only where the two sides run on different clocks, which
# is every mode but shift.
if {$ahb_tree ne $core_tree} {
  # Configuration, hclk to core
  # The committed configuration is static while cfg_req is high and is
  # loaded after the request has passed its synchronizer.
  set config_source [get_clocks $ahb_tree]
  set config_target [get_cells u_core_regs.config_q*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $config_source -to $config_target
  set_false_path -hold -from $config_source -to $config_target

  # Status snapshot, core to hclk
  # snap_data is static while snap_ack is high and is taken after the
  # acknowledge has passed its synchronizer.
  set status_source [get_clocks $core_tree]
  set status_target [get_cells u_ahb_regs.counters_q*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $status_source -to $status_target
  set_false_path -hold -from $status_source -to $status_target

  # Interrupt events, core to hclk, from revision 5 on
  # event_bits is static while event_req is high and is taken after the
  # request has passed its synchronizer.
  if {[llength [get_cells -quiet u_core_regs.event_bits*]]} {
    set event_target [get_cells u_ahb_regs.status_q*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $status_source -to $event_target
    set_false_path -hold -from $status_source -to $event_target
  }
}

# Asynchronous resets
# Asserted at any time and released through a synchronizer in their own
# domain, or straight to the registers while test_mode bypasses it. From
# revision 5 on, each domain takes the FIFO flush from synchronizer flops. In
# functional mode the pins are then bounded only to the reset synchronizers
# and to the flush synchronizers' first stages, so that a path from them to
# any other register is left unbounded and shows up.
set reset_ports [get_ports {core_rst_n link_rst_n hresetn}]
set flush_stages [get_cells -quiet {u_core_flush.u_sync.stage1* u_link_flush.u_sync.stage1*}]
if {[llength $flush_stages] && $ahb_tree ne $test_tree} {
  set reset_targets [concat [get_cells {u_core_rst.stage* u_link_rst.stage* u_hclk_rst.stage*}] $flush_stages]
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_targets
  set_false_path -hold -from $reset_ports -to $reset_targets
} else {
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
  set_false_path -hold -from $reset_ports
}
