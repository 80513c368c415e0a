# Seacoast-REN spare cells

read_db $::env(RESULTS_DIR)/3_place_gp_stitched.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# Choose the cells of a group
# Each group fills two rows. The kit has no two-input multiplexer, so the AO22 stands in for one,
# with an inverter of the group on its select.
set group_rows {
  {flop SDFHx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L}
  {tiehi TIEHIx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L inv_x2 INVx2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L}
}

# Choose the tie-offs
# Every input goes to the group's tie-low cell except those listed here, the flop's clock pin
# included, so that the flop loads no clock net. The NAND2 inputs go high, so that the NAND2 and
# the NOR2 each invert whichever input a fix takes off its tie.
set tied_high {nand2/A nand2/B}

# Cells of a group stand two sites apart, and the group two sites clear of any fixed cell, so that
# the one-site padding of every legalization fits between them.
set gap [expr {2 * $site_width}]
set group_width 0
foreach cells $group_rows {
  set width [expr {-$gap}]
  foreach {kind cell} $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no master $cell"
    }
    set width [expr {$width + [$master getWidth] + $gap}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# Collect the rows and what blocks them
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
set blocked {}
proc block_rows {x0 y0 x1 y1} {
  global blocked row_spans row_base row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {($y1 - $row_base + $row_height - 1) / $row_height - 1}]
  for {set row $first} {$row <= $last} {incr row} {
    set y [expr {$row_base + $row * $row_height}]
    if {[dict exists $row_spans $y]} { dict lappend blocked $y [list $x0 $x1] }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  block_rows [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free spans of a pair of rows
proc free_spans {bottom} {
  global row_spans blocked group_rows row_height
  set spans {}
  set first 1
  for {set index 0} {$index < [llength $group_rows]} {incr index} {
    set y [expr {$bottom + $index * $row_height}]
    if {![dict exists $row_spans $y]} { return {} }
    set row [dict get $row_spans $y]
    if {$first} {
      set spans $row
      set first 0
      continue
    }
    set common {}
    foreach span $spans {
      foreach other $row {
        set low [expr {max([lindex $span 0], [lindex $other 0])}]
        set high [expr {min([lindex $span 1], [lindex $other 1])}]
        if {$high > $low} { lappend common [list $low $high] }
      }
    }
    set spans $common
  }
  for {set index 0} {$index < [llength $group_rows]} {incr index} {
    set y [expr {$bottom + $index * $row_height}]
    if {![dict exists $blocked $y]} continue
    foreach cut [dict get $blocked $y] {
      lassign $cut cut_low cut_high
      set left {}
      foreach span $spans {
        lassign $span low high
        if {$cut_high <= $low || $cut_low >= $high} {
          lappend left $span
          continue
        }
        if {$cut_low > $low} { lappend left [list $low $cut_low] }
        if {$cut_high < $high} { lappend left [list $cut_high $high] }
      }
      set spans $left
    }
  }
  return $spans
}

# Find the legal spot nearest a point
# The spot is the group's lower left corner on the site grid, and the distance is taken from the
# group's centre.
set row_bottoms [lsort -integer [dict keys $row_spans]]
set site_origin [[$first_row getBBox] xMin]
proc nearest_spot {x y} {
  global row_bottoms group_width group_height site_width site_origin
  set best {}
  foreach bottom $row_bottoms {
    set dy [expr {abs($bottom + $group_height / 2.0 - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} continue
    foreach span [free_spans $bottom] {
      lassign $span low high
      set first [expr {$site_origin + int(ceil(double($low - $site_origin) / $site_width)) * $site_width}]
      set last [expr {$site_origin + int(floor(double($high - $group_width - $site_origin) / $site_width)) * $site_width}]
      if {$last < $first} continue
      set left [expr {$site_origin + int(round(($x - $group_width / 2.0 - $site_origin) / $site_width)) * $site_width}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {hypot($left + $group_width / 2.0 - $x, $dy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $left $bottom]
      }
    }
  }
  return $best
}

# Make one group
set group_boxes {}
proc make_group {left bottom} {
  global block group_rows group_boxes group_width group_height gap row_height row_orient tied_high
  set index [llength $group_boxes]
  set low_net [odb::dbNet_create $block "spare_${index}_low"]
  set high_net [odb::dbNet_create $block "spare_${index}_high"]
  set cells {}
  set y $bottom
  foreach row $group_rows {
    set x $left
    foreach {kind cell} $row {
      set master [[ord::get_db] findMaster $cell]
      set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $kind $inst
      block_rows [expr {$x - $gap}] $y [expr {$x + [$master getWidth] + $gap}] [expr {$y + $row_height}]
      set x [expr {$x + [$master getWidth] + $gap}]
    }
    set y [expr {$y + $row_height}]
  }
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tielo"} {
        $iterm connect $low_net
      } elseif {$kind eq "tiehi"} {
        $iterm connect $high_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {"$kind/$pin" in $tied_high ? $high_net : $low_net}]
      }
    }
  }
  set box [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]]
  lappend group_boxes $box
  return $box
}

# Lay the grid over the core
# The grid spans the core's box evenly at no more than spare_pitch um. Points on a macro, a halo or
# the notch move to the nearest legal spot. A moved point whose spot lies within half a pitch of a
# group already made is dropped, because it would only double that group, as the notch's points do.
set spare_pitch 26.5
set core [$block getCoreArea]
set pitch_dbu [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch_dbu))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch_dbu))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set grid_points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
    lassign [nearest_spot $x $y] distance
    lappend grid_points [list $distance $x $y]
  }
}
puts [format "spares: grid of %d by %d points, pitch %.2f by %.2f um" $columns $lines \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# Place the groups, unmoved points first
# A point whose spot lies more than a micron away counts as moved, since the site and row grid
# alone move it less.
set snap [ord::microns_to_dbu 1.0]
set half_pitch [expr {min($step_x, $step_y) / 2}]
set moved 0
set dropped 0
foreach point [lsort -real -index 0 $grid_points] {
  lassign $point - x y
  lassign [nearest_spot $x $y] distance left bottom
  if {$distance eq ""} {
    error [format "spares: no legal spot for the grid point at (%.2f, %.2f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set centre_x [expr {$left + $group_width / 2.0}]
  set centre_y [expr {$bottom + $group_height / 2.0}]
  if {$distance > $snap} {
    set near 0
    foreach box $group_boxes {
      lassign $box x0 y0 x1 y1
      if {hypot(($x0 + $x1) / 2.0 - $centre_x, ($y0 + $y1) / 2.0 - $centre_y) < $half_pitch} { set near 1 }
    }
    if {$near} {
      puts [format "spares: grid point (%.2f, %.2f) um dropped, its spot is within half a pitch of a group" \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr dropped
      continue
    }
    puts [format "spares: group %d moved %.2f um from the grid point (%.2f, %.2f) um to (%.2f, %.2f) um" \
      [llength $group_boxes] [expr {$distance / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    incr moved
  }
  make_group $left $bottom
}
puts "spares: [llength $group_boxes] groups on the grid, $moved of them moved, $dropped grid points dropped"

# Sample the core
# The database gives the core's outline with a point on every row edge, so it is first reduced to
# its corners. Samples lie on a 1 um grid and on the outline's far edges.
set points {}
set corners [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [list [[$corners get $i] getX] [[$corners get $i] getY]]
  if {$point ne [lindex $points end] && $point ne [lindex $points 0]} { lappend points $point }
}
set outline {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points [expr {($i + $count - 1) % $count}]] x0 y0
  lassign [lindex $points $i] x y
  lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
  if {($x0 == $x && $x == $x1) || ($y0 == $y && $y == $y1)} continue
  lappend outline [list $x $y]
}
proc in_core {x y} {
  global outline
  set crossings 0
  foreach this $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
    if {$x0 == $x1 && $x0 > $x && ($y0 > $y) != ($y1 > $y)} { incr crossings }
  }
  return [expr {$crossings % 2}]
}
set sample_step [ord::microns_to_dbu 1.0]
set samples {}
for {set x [$core xMin]} {1} {incr x $sample_step} {
  set x [expr {min($x, [$core xMax])}]
  for {set y [$core yMin]} {1} {incr y $sample_step} {
    set y [expr {min($y, [$core yMax])}]
    if {[in_core $x $y]} { lappend samples $x $y }
    if {$y == [$core yMax]} break
  }
  if {$x == [$core xMax]} break
}

# Bound each sample's distance to a group
# The distance from a point to a group is taken to the group's farthest corner, so that every cell
# of the nearest group lies within it. The bound is spare_reach um. The floorplan has no rows over
# the checkpoint and free-list macros and the channels between them, and no group can come within
# spare_reach um of that block's middle. Where the nearest row is farther than spare_reach less
# row_allowance um, the bound is therefore that row's distance plus row_allowance um, which covers
# a group's width and its clearance at a row's end. The groups keep half a micron inside the
# bound, for the check's finer samples.
set spare_reach [ord::microns_to_dbu 25.0]
set row_allowance [ord::microns_to_dbu 4.0]
set margin [ord::microns_to_dbu 0.5]
set row_boxes {}
set open {}
foreach y [lsort -integer [dict keys $row_spans]] {
  foreach span [dict get $row_spans $y] {
    if {[dict exists $open $span] && [lindex [dict get $open $span] 1] == $y} {
      dict set open $span [list [lindex [dict get $open $span] 0] [expr {$y + $row_height}]]
      continue
    }
    if {[dict exists $open $span]} {
      lassign [dict get $open $span] bottom top
      lappend row_boxes [list [lindex $span 0] $bottom [lindex $span 1] $top]
    }
    dict set open $span [list $y [expr {$y + $row_height}]]
  }
}
dict for {span extent} $open {
  lappend row_boxes [list [lindex $span 0] [lindex $extent 0] [lindex $span 1] [lindex $extent 1]]
}
set bounds {}
foreach {x y} $samples {
  set nearest Inf
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  lappend bounds [expr {max($spare_reach, $nearest + $row_allowance) - $margin}]
}

# Add groups where the grid leaves a sample beyond its bound
# Each added group goes to the legal spot nearest the sample that is farthest beyond its bound.
proc far_corner {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
}
set distances {}
foreach {x y} $samples {
  set nearest Inf
  foreach box $group_boxes {
    set nearest [expr {min($nearest, [far_corner $x $y $box])}]
  }
  lappend distances $nearest
}
set added 0
while {1} {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $distances bound $bounds {
    if {$distance - $bound > $worst} {
      set worst [expr {$distance - $bound}]
      set worst_index $index
    }
    incr index
  }
  if {$worst_index < 0} break
  set x [lindex $samples [expr {2 * $worst_index}]]
  set y [lindex $samples [expr {2 * $worst_index + 1}]]
  lassign [nearest_spot $x $y] distance left bottom
  if {$distance eq ""} {
    error [format "spares: no legal spot near (%.2f, %.2f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set box [make_group $left $bottom]
  puts [format "spares: group %d added at (%.2f, %.2f) um for the core point (%.2f, %.2f) um" \
    [expr {[llength $group_boxes] - 1}] [expr {($left + $group_width / 2.0) / $dbu}] \
    [expr {($bottom + $group_height / 2.0) / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set distances [lmap {sample_x sample_y} $samples distance $distances {
    expr {min($distance, [far_corner $sample_x $sample_y $box])}
  }]
  incr added
  if {[far_corner $x $y $box] > [lindex $bounds $worst_index]} {
    error [format "spares: the group added for (%.2f, %.2f) um does not reach it" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

# Report the largest distance
set largest 0
set largest_at {}
foreach {x y} $samples distance $distances {
  if {$distance > $largest} {
    set largest $distance
    set largest_at [list $x $y]
  }
}
puts [format "spares: %d groups, %d added off the grid; largest distance %.2f um at (%.2f, %.2f) um" \
  [llength $group_boxes] $added [expr {$largest / $dbu}] [expr {[lindex $largest_at 0] / $dbu}] \
  [expr {[lindex $largest_at 1] / $dbu}]]

# Connect the supplies, then mark the spares do-not-touch
# global_connect skips a do-not-touch cell, so the supplies are connected first. Later stages'
# global_connect calls leave them as made here.
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

write_db $::env(RESULTS_DIR)/3_place_gp.odb
