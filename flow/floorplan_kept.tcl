# Floorplan of organza_psl_lp: the outline, macros and pins of organza_psl
source flow/floorplan.tcl

# The shared script gives this netlist organza_psl's outline and macros,
# because its rows follow the cell area only within rounding. The pin placer
# also follows the netlist, so every signal pin is put back where the
# released organza_psl layout has it.
set reference [expr {[info exists ::env(FLOORPLAN_REFERENCE)] ? $::env(FLOORPLAN_REFERENCE) : "build/be/10_eco.def"}]
set file [open $reference]
set pins {}
set in_pins 0
while {[gets $file line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [$block getDieArea]
    if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $x1 $y1 $x2 $y2]} {
      error "the outline [$die xMax] x [$die yMax] differs from $x2 x $y2 in $reference"
    }
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {[string match "END PINS*" $line]} {
    break
  } elseif {$in_pins} {
    if {[regexp {^\s+- (\S+) } $line -> name]} {
      set layer ""
    } elseif {[regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx1 ly1 lx2 ly2]} {
    } elseif {[regexp {PLACED \( (\d+) (\d+) \) N} $line -> x y] && $layer ne ""} {
      dict set pins [string map {\\ {}} $name] [list $layer [expr {$x + $lx1}] [expr {$y + $ly1}] [expr {$x + $lx2}] [expr {$y + $ly2}]]
    }
  }
}
close $file

set tech [[ord::get_db] getTech]
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "pin $name is not in $reference"
  }
  lassign [dict get $pins $name] layer x1 y1 x2 y2
  set old [lindex [$bterm getBPins] 0]
  set box [lindex [$old getBoxes] 0]
  if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $layer $x1 $y1 $x2 $y2]} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr moved
}
puts "Pins: [dict size $pins] from $reference, $moved put back"

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
