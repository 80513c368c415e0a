# Bump feed points for IR analysis

# Write the [power] sources of signoff/rename.toml for the database in BUMP_DB to the file BUMP_TOML
read_db $::env(BUMP_DB)
set toml [open $::env(BUMP_TOML) w]
set block [ord::get_db_block]
set die [$block getDieArea]
set polygon [$block getDieAreaPolygon]

# Place each rail's bumps on a 50 um grid, VSS offset by half a pitch in both directions
set pitch 50.0
set pad 16.0
set half [expr {$pad / 2.0}]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set origin [dict create VDD 25.0 VSS 50.0]

proc inside_die {x y} {
  global polygon
  set dbu_x [ord::microns_to_dbu $x]
  set dbu_y [ord::microns_to_dbu $y]
  set points [$polygon getPoints]
  set crossings 0
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set ay [$a getY]
    set by [$b getY]
    if {($ay > $dbu_y) != ($by > $dbu_y)} {
      set cross [expr {[$a getX] + double($dbu_y - $ay) * ([$b getX] - [$a getX]) / ($by - $ay)}]
      if {$dbu_x < $cross} { incr crossings }
    }
  }
  return [expr {$crossings % 2}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
        [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
  set points {}
  set bumps 0
  for {set x [dict get $origin $net_name]} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y [dict get $origin $net_name]} {$y < $height} {set y [expr {$y + $pitch}]} {
      # Keep bumps whose whole pad lies over the L-shaped die
      if {![inside_die [expr {$x - $half}] [expr {$y - $half}]] || ![inside_die [expr {$x + $half}] [expr {$y + $half}]] || \
          ![inside_die [expr {$x - $half}] [expr {$y + $half}]] || ![inside_die [expr {$x + $half}] [expr {$y - $half}]]} continue
      incr bumps

      # Feed each strap under the pad at three points along it
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set left [expr {max($x0, $x - $half)}]
        set right [expr {min($x1, $x + $half)}]
        set bottom [expr {max($y0, $y - $half)}]
        set top [expr {min($y1, $y + $half)}]
        if {$left >= $right || $bottom >= $top} continue
        if {$x1 - $x0 > $y1 - $y0} {
          set middle [expr {($y0 + $y1) / 2.0}]
          foreach along [list [expr {$left + 0.5}] [expr {($left + $right) / 2.0}] [expr {$right - 0.5}]] {
            lappend points [format {["M9", %.3f, %.3f]} $along $middle]
          }
        } else {
          set middle [expr {($x0 + $x1) / 2.0}]
          foreach along [list [expr {$bottom + 0.5}] [expr {($bottom + $top) / 2.0}] [expr {$top - 0.5}]] {
            lappend points [format {["M9", %.3f, %.3f]} $middle $along]
          }
        }
      }
    }
  }
  puts "bump_sources: $net_name has $bumps bumps and [llength $points] feed points"
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml
