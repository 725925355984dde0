# Timing-driven global placement of the scan netlist
set stage_input 3_scan_swap
source flow/read_stage.tcl
set_thread_count 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Every input and output that switches gets a buffer of its own beside its
# pin, so that the pin sees one cell's load and drive, not a wire into logic.
buffer_ports -inputs -outputs

# Link port registers
# Each RX and TX port register, with the gate between it and its pin, is held
# in the strip between the south edge and its FIFO, under its own pins.
proc port_cells {pattern} {
  set cells {}
  set xs {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    lappend xs [[$bterm getBBox] xMin]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    set iterms [expr {$driver eq "NULL" ? [$net getITerms] : [list $driver]}]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      lappend cells $inst
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm [expr {$driver eq "NULL" ? "Y" : "A"}]] getNet]
        foreach far [$next getITerms] {
          if {[$far getInst] ne $inst && [string match SDFH* [[[$far getInst] getMaster] getName]]} {
            lappend cells [$far getInst]
          }
        }
      }
    }
  }
  return [list $cells [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set core [$block getCoreArea]
set strip [expr {int(10.8 * $dbu)}]
foreach {side pattern} {rx rx_data* tx tx_data*} {
  lassign [port_cells $pattern] cells left right
  set region [odb::dbRegion_create $block ${side}_port_strip]
  odb::dbBox_create $region [expr {$left - 2 * $dbu}] [$core yMin] [expr {$right + 2 * $dbu}] [expr {[$core yMin] + $strip}]
  set group [odb::dbGroup_create $region ${side}_port_registers]
  foreach inst [lsort -unique $cells] {
    $group addInst $inst
  }
  puts "Port strip $side: [llength [lsort -unique $cells]] cells"
}

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/4_global_place.odb
write_def $build_dir/4_global_place.def
