# Scan paths in the modes that run functional clocks

# Lockup latches
# Where a chain passes from one clock tree to the next, the path runs between
# two functional clocks and carries data only in shift, where both trees run
# on scan_clk. It is bounded like any other crossing.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 904 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
