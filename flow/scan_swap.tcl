# Scan flops: every DFFHQN becomes the SDFH of the same size and threshold
set stage_input 2_pdn
source flow/read_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# TX port registers
# The output budget leaves about 410 ps for the link clock's insertion delay,
# clock-to-output and the wire to the pin, so these registers take the
# fastest threshold, and repair may not size them back.
set tx_registers {}
foreach bterm [$block getBTerms] {
  if {![string match tx_data* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL"} {
    dict set tx_registers [[$driver getInst] getName] 1
  }
}
puts "TX port registers: [dict size $tx_registers]"

# The clock controllers' own flops run the capture window and stay plain.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  if {[string match u_*_occ.* $name]} continue

  if {[dict exists $tx_registers $name]} {
    set size 2
    set vt SL
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  # Until the chains are stitched, each flop shifts its own output.
  [$flop findITerm SI] connect [dict get $nets QN]
  if {[dict exists $tx_registers $name]} {
    $flop setDoNotTouch 1
  }
  incr swapped
}
puts "Scan flops: $swapped swapped to SDFH"

write_db $build_dir/3_scan_swap.odb
write_def $build_dir/3_scan_swap.def
