# Spare cell count and reach

if {![info exists ::env(SPARES_DB)] || ![file exists $::env(SPARES_DB)]} {
  puts "FAIL count_spares: SPARES_DB does not name a database"
  exit 1
}
puts "count_spares: reading $::env(SPARES_DB)"
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {status check detail} {
  global failures
  puts [format "%-4s %-12s %s" $status $check $detail]
  if {$status eq "FAIL"} { incr failures }
}

# Set the limits
# The reach is judged to the farthest corner of a group's cells, so that every cell of the
# nearest group lies within it. Where rows come no nearer than reach_limit less row_allowance,
# the bound is the nearest row's distance plus row_allowance (flow/scripts/spares.tcl).
set kinds {tielo tiehi nand2 nor2 inv inv_x2 buf aoi21 oai21 ao22 flop}
set reach_limit 25.0
set row_allowance 4.0
set area_limit 1.5
set sample_step 0.5

# Collect the groups
set groups {}
set spare_area 0.0
set cell_area 0.0
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
    if {$kind ni $kinds} {
      lappend strays [$inst getName]
      continue
    }
    dict set groups $index $kind $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    lappend strays [$inst getName]
  } elseif {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} &&
      ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "count_spares: [dict size $groups] groups"
foreach kind $kinds {
  set cells 0
  set master ""
  dict for {index group} $groups {
    if {[dict exists $group $kind]} {
      incr cells
      set master [[[dict get $group $kind] getMaster] getName]
    }
  }
  puts [format "count_spares: %-7s %4d  %s" $kind $cells $master]
}

# Check that every group holds every kind
set problems {}
if {[dict size $groups] == 0} { lappend problems "no spare groups" }
foreach name $strays { lappend problems "$name is no kind of spare" }
dict for {index group} $groups {
  foreach kind $kinds {
    if {![dict exists $group $kind]} { lappend problems "group $index lacks $kind" }
  }
}
result [expr {[llength $problems] ? "FAIL" : "PASS"}] groups \
  [expr {[llength $problems] ? "[llength $problems] misses, first [lindex $problems 0]" : \
    "[dict size $groups] groups of [llength $kinds] cells"}]

# Check that every spare is fixed and dont_touch
set problems {}
dict for {index group} $groups {
  dict for {kind inst} $group {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    } elseif {![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not dont_touch"
    }
  }
}
result [expr {[llength $problems] ? "FAIL" : "PASS"}] fixed \
  [expr {[llength $problems] ? "[llength $problems] cells, first [lindex $problems 0]" : \
    "every spare cell is FIRM or LOCKED and dont_touch"}]

# Check the tie-offs and the open outputs
# A tie cell's output may reach only its own group's cells.
set problems {}
set tied 0
dict for {index group} $groups {
  dict for {kind inst} $group {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$kind in {tielo tiehi}} {
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { lappend problems "$pin reaches a port" }
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          if {![string match spare_${index}_* [[$load getInst] getName]]} {
            lappend problems "$pin drives [[$load getInst] getName]"
          }
        }
      } elseif {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
          }
        }
        if {$driver ni [list spare_${index}_tielo spare_${index}_tiehi]} {
          lappend problems "$pin is not tied by its group"
        } else {
          incr tied
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend problems "$pin is connected"
      }
    }
  }
}
result [expr {[llength $problems] ? "FAIL" : "PASS"}] ties \
  [expr {[llength $problems] ? "[llength $problems] misses, first [lindex $problems 0]" : \
    "$tied inputs tied by their groups, every output open"}]

# Compare the spare area with the cells
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
result [expr {$share <= $area_limit ? "PASS" : "FAIL"}] area \
  [format "%.1f um2 of spares, %.2f%% of %.1f um2 in the other standard cells (limit %.1f%%)" \
    $spare_area $share $cell_area $area_limit]

# Sample the core
# The core outline is reduced to its corners, and the core is sampled on a sample_step grid that
# takes in the far edges. Between samples the distance can be larger by at most half a sample
# diagonal, which is added before judging.
set points {}
set corners [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [list [expr {[[$corners get $i] getX] / $dbu}] [expr {[[$corners get $i] getY] / $dbu}]]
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
set edges [lmap this $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  list {*}$this {*}$next
}]
proc inside {x y} {
  global edges
  set crossings 0
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
    if {$x0 == $x1 && $x0 > $x && ($y0 > $y) != ($y1 > $y)} { incr crossings }
  }
  return [expr {$crossings % 2}]
}
set boxes {}
dict for {index group} $groups {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  dict for {kind inst} $group {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
}
# Merge the rows into boxes of equal span
set open {}
set rows {}
foreach row [lsort -index 1 -real [lmap row [$block getRows] {
  set box [$row getBBox]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}]] {
  lassign $row x0 y0 x1 y1
  set span [list $x0 $x1]
  if {[dict exists $open $span] && abs([lindex [dict get $open $span] 1] - $y0) < 1e-6} {
    dict set open $span [list [lindex [dict get $open $span] 0] $y1]
    continue
  }
  if {[dict exists $open $span]} {
    lappend rows [list $x0 {*}[lindex [dict get $open $span] 0] $x1 [lindex [dict get $open $span] 1]]
  }
  dict set open $span [list $y0 $y1]
}
dict for {span extent} $open {
  lappend rows [list [lindex $span 0] [lindex $extent 0] [lindex $span 1] [lindex $extent 1]]
}
proc row_distance {x y} {
  global rows
  set nearest Inf
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

# Judge every sample against its bound
# The row distance is found only for samples that could be near their bound.
set core [$block getCoreArea]
set west [expr {[$core xMin] / $dbu}]
set south [expr {[$core yMin] / $dbu}]
set east [expr {[$core xMax] / $dbu}]
set north [expr {[$core yMax] / $dbu}]
set slack [expr {$sample_step * sqrt(0.5)}]
set strict_limit [expr {$reach_limit - $row_allowance}]
set samples 0
set rowless 0
set over 0
set beyond 0
set strict {0.0 {}}
set relaxed {-Inf {}}
set worst {-Inf {}}
for {set column 0} {1} {incr column} {
  set x [expr {min($west + $column * $sample_step, $east)}]
  for {set line 0} {1} {incr line} {
    set y [expr {min($south + $line * $sample_step, $north)}]
    if {[inside $x $y]} {
      incr samples
      set distance Inf
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {min($distance, hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1))))}]
      }
      if {$distance > $reach_limit} { incr over }
      set bound $reach_limit
      set row 0.0
      if {$distance > $strict_limit - $slack} {
        set row [row_distance $x $y]
        if {$row > $strict_limit} {
          set bound [expr {$row + $row_allowance}]
          incr rowless
        }
      }
      set here [list $x $y $distance $row $bound]
      if {$bound == $reach_limit && $distance > [lindex $strict 0]} { set strict [list $distance $here] }
      if {$bound != $reach_limit && $distance > [lindex $relaxed 0]} { set relaxed [list $distance $here] }
      set excess [expr {$distance + $slack - $bound}]
      if {$excess > 0} { incr beyond }
      if {$excess > [lindex $worst 0]} { set worst [list $excess $here] }
    }
    if {$y == $north} break
  }
  if {$x == $east} break
}
puts [format "count_spares: %d core samples at %.1f um, %d of them farther than %.1f um from every row" \
  $samples $sample_step $rowless $strict_limit]
puts [format "count_spares: %d samples (about %.0f um2) farther than %.1f um from every group" \
  $over [expr {$over * $sample_step * $sample_step}] $reach_limit]
if {[llength [lindex $strict 1]]} {
  lassign [lindex $strict 1] x y distance
  puts [format "count_spares: largest distance %.2f um at (%.2f, %.2f) um where rows allow %.1f um" \
    $distance $x $y $reach_limit]
}
if {[llength [lindex $relaxed 1]]} {
  lassign [lindex $relaxed 1] x y distance row bound
  puts [format "count_spares: largest distance %.2f um at (%.2f, %.2f) um where the nearest row is %.2f um away" \
    $distance $x $y $row]
}
if {$samples == 0 || [llength $boxes] == 0} {
  result FAIL reach "no core samples or no groups"
} elseif {$beyond} {
  lassign [lindex $worst 1] x y distance row bound
  result FAIL reach [format "%d samples beyond their bound, worst %.2f um (%.2f at the sample) at (%.2f, %.2f) um against %.2f um" \
    $beyond [expr {$distance + $slack}] $distance $x $y $bound]
} else {
  lassign [lindex $worst 1] x y distance row bound
  result PASS reach [format "every sample within its bound less %.2f um, nearest to it %.2f um at (%.2f, %.2f) um against %.2f um" \
    $slack $distance $x $y $bound]
}

if {$failures} {
  puts "count_spares: $failures checks failed"
  exit 1
}
puts "count_spares: passed"
