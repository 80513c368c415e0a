# Bump feed points for IR analysis

# Write the [power] sources of signoff/rename.toml for the database in BUMP_DB to the file BUMP_TOML
read_db $::env(BUMP_DB)
set toml [open $::env(BUMP_TOML) w]
set block [ord::get_db_block]
set die [$block getDieArea]

# Place the bumps
# Each rail has a bump every 50 um in both directions. VDD and VSS share the rows, and VSS sits
# 25 um east of VDD, so both rails have the same pattern. The columns and rows are centred on the
# die's box, which puts the outer ones 6.4 um and 19 um inside its edges. A pad that lies partly
# off the L-shaped die feeds only the straps under the part that lies over it.
set pitch 50.0
set pad 16.0
set half [expr {$pad / 2.0}]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set origin_x [dict create VDD 6.4 VSS 31.4]
set origin_y 19.0

# Collect the die's rectangles
# The die is the bounding box less the northeast notch.
set polygon [$block getDieAreaPolygon]
set notch_x $width
set notch_y $height
set corners [$polygon getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  set x [ord::dbu_to_microns [$point getX]]
  set y [ord::dbu_to_microns [$point getY]]
  if {$x > 0 && $x < $width} { set notch_x $x }
  if {$y > 0 && $y < $height} { set notch_y $y }
}
set die_boxes [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  return [list $x0 $y0 $x1 $y1]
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
  for {set x [dict get $origin_x $net_name]} {$x - $half < $width} {set x [expr {$x + $pitch}]} {
    for {set y $origin_y} {$y - $half < $height} {set y [expr {$y + $pitch}]} {
      set footprint [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      set fed 0

      # Feed each strap under the pad's footprint every micron along it
      # A strap counts only where the pad covers its whole width.
      foreach die_box $die_boxes {
        set over [clip $footprint $die_box]
        if {$over eq {}} continue
        foreach strap $straps {
          set part [clip $over $strap]
          if {$part eq {}} continue
          lassign $part x0 y0 x1 y1
          if {$x0 > [lindex $strap 0] || $x1 < [lindex $strap 2]} continue
          set middle [expr {($x0 + $x1) / 2.0}]
          for {set along [expr {$y0 + 0.5}]} {$along <= $y1 - 0.5} {set along [expr {$along + 1.0}]} {
            lappend points [format {["M9", %.3f, %.3f]} $middle $along]
            set fed 1
          }
        }
      }
      incr bumps $fed
    }
  }
  puts "bump_sources: $net_name has $bumps bumps and [llength $points] feed points"
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml
