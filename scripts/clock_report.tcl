# Clock insertion delay and skew by domain at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_DB)
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted wires once routed, estimates before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Limits in ps
set insertion_limit {core_clk 350 link_clk 350}
set tx_limit 230
set skew_limit 80

# TX port registers, traced back from their ports
set tx_pins {}
foreach bterm [$block getBTerms] {
  if {![string match tx_data* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL"} {
    dict set tx_pins "[[$driver getInst] getName]/CLK" 1
  }
}

set failures {}
proc check {what value limit} {
  set verdict ok
  if {$value > $limit} {
    set verdict FAIL
    lappend ::failures $what
  }
  puts [format "  %-28s %7.1f ps  (limit %d)  %s" $what $value $limit $verdict]
}

# Macro clock pins behind a clock gate of their own
# Such a pin is clocked like the flops around it, so it counts with the
# registers of its domain, gate included. Pins without a gate are reported
# apart below.
set gated_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    dict lappend gated_pins [get_name [lindex [get_property $pin clocks] 0]] $arrival
  }
}

# Latency counts from the clock port, controller included, as the late
# arrival with the constraints' derates. Skew is the spread of those
# arrivals over the registers behind the controller. The controller's own
# flops run on the clock ahead of it, beside the pin, and are reported apart.
puts [format "Clock report of %s (%s wires)" $database [expr {$routed ? "extracted" : "estimated"}]]
foreach clock {core_clk link_clk hclk scan_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set tree {}
  set controller {}
  set tx {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set name "[$inst getName]/[lindex [split [get_full_name $pin] /] end]"
    if {[[$inst findITerm [lindex [split $name /] end]] getNet] eq $port_net
        || [string match u_*_occ.* [$inst getName]]} {
      lappend controller $arrival
      continue
    }
    lappend tree $arrival
    if {[dict exists $tx_pins $name]} {
      lappend tx $arrival
    }
  }
  if {![llength $tree]} {
    puts "$clock: no register behind its tree in this mode"
    continue
  }
  set registers [llength $tree]
  set gated {}
  if {[dict exists $gated_pins $clock]} {
    set gated [dict get $gated_pins $clock]
    lappend tree {*}$gated
  }
  set latest [tcl::mathfunc::max {*}$tree]
  set earliest [tcl::mathfunc::min {*}$tree]
  set mean [expr {[tcl::mathop::+ {*}$tree] / [llength $tree]}]
  if {[llength $gated]} {
    puts [format "%s: %d registers and %d gated macro clock pins, insertion %.1f to %.1f ps, mean %.1f ps" $clock \
      $registers [llength $gated] $earliest $latest $mean]
    puts [format "  registers %.1f to %.1f ps, gated macro clock pins %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}[lrange $tree 0 $registers-1]] [tcl::mathfunc::max {*}[lrange $tree 0 $registers-1]] \
      [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
  } else {
    puts [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $tree] $earliest $latest $mean]
  }
  if {[dict exists $insertion_limit $clock]} {
    check "$clock insertion" $latest [dict get $insertion_limit $clock]
  }
  check "$clock skew" [expr {$latest - $earliest}] $skew_limit
  if {[llength $tx]} {
    check "$clock TX port registers" [tcl::mathfunc::max {*}$tx] $tx_limit
  }
  if {[llength $controller]} {
    puts [format "  controller flops: %d, %.1f to %.1f ps" [llength $controller] \
      [tcl::mathfunc::min {*}$controller] [tcl::mathfunc::max {*}$controller]]
  }
}

# SRAM clock pins against their domain
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] unclocked"
      continue
    }
    dict lappend sram_arrivals [get_name [lindex [get_property $pin clocks] 0]] $arrival
  }
}
if {[info exists sram_arrivals]} {
  dict for {clock arrivals} $sram_arrivals {
    puts [format "SRAM clock pins on %s: %d, %.1f to %.1f ps" $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

if {[llength $failures]} {
  puts "Clock report FAIL: [join $failures {, }]"
  exit 1
}
puts "Clock report PASS"
