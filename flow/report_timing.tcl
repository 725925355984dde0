# Worst and total negative slack by clock, and the worst paths
set report_dir $build_dir/reports
file mkdir $report_dir
foreach clock {core_clk link_clk hclk scan_clk} {
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack]}]
  }
  if {[llength $worst]} {
    puts [format "Timing %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock \
      [expr {[[lindex $worst 0] slack] * 1e12}] [expr {$tns * 1e12}] [llength $failing]]
  }
}
set worst_paths $report_dir/${stage_input}_worst_paths.txt
file delete $worst_paths
foreach clock {core_clk link_clk hclk scan_clk} {
  report_checks -path_group $clock -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $worst_paths
}
# Crossings and reset recovery: the bounded paths
set bounded [find_timing_paths -path_group [list {path delay}] -group_path_count 1 -sort_by_slack]
if {[llength $bounded]} {
  set worst [lindex $bounded 0]
  puts [format "Timing crossings: worst slack %.1f ps against the 904 ps bound, at %s" \
    [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
set first_stages [get_pins -of_objects [get_cells *sync.stage1*] -filter "direction == input"]
set synchronized [find_timing_paths -to $first_stages -group_path_count 1 -sort_by_slack]
if {[llength $synchronized]} {
  set worst [lindex $synchronized 0]
  puts [format "Timing synchronizer inputs: worst slack %.1f ps, at %s" \
    [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
report_checks -path_group [list {path delay}] -group_path_count 5 -digits 1 > $report_dir/${stage_input}_crossings.txt
report_checks -to $first_stages -group_path_count 5 -digits 1 >> $report_dir/${stage_input}_crossings.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/${stage_input}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage_input}_electrical.txt
