# Router trial on a window

# Read the settings
# The script runs through the flow's own make (`run` with RUN_SCRIPT), which gives it the routing
# layers of flow/config.mk. WINDOW_DB is a database with global routes and is only read.
# WINDOW_OUT receives the router's marker reports and the pass table.
foreach name {WINDOW_DB WINDOW_OUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "window_route: $name is not set"
  }
}
if {![file isfile $::env(WINDOW_DB)]} {
  error "window_route: $::env(WINDOW_DB) does not exist"
}
set out $::env(WINDOW_OUT)
file mkdir $out
set threads [expr {[info exists ::env(WINDOW_THREADS)] ? $::env(WINDOW_THREADS) : 4}]
set_thread_count $threads

read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![grt::have_routes]} {
  error "window_route: $::env(WINDOW_DB) holds no global route"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc inside {box x0 y0 x1 y1} {
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

# Find log macro 0 and its pin edge
set log_macro [$block findInst {history.log.gen_bank\[0\].macro.macro}]
if {$log_macro eq "NULL"} {
  error "window_route: log macro 0 (history.log.gen_bank\[0\]) is not in the database"
}
set log_box [$log_macro getBBox]
set pin_edge [expr {[$log_macro getOrient] in {MY R180} ? [$log_box xMax] : [$log_box xMin]}]
puts [format "window_route: log macro 0 at x %.3f to %.3f um, y %.3f to %.3f um, %s, pin edge at x %.3f um" \
  [um [$log_box xMin]] [um [$log_box xMax]] [um [$log_box yMin]] [um [$log_box yMax]] \
  [$log_macro getOrient] [um $pin_edge]]

# Set the window
# WINDOW_BOX gives it in um as x0 y0 x1 y1. By default it is a 40 um square held on the die, its
# centre level with the middle of log macro 0 and 4 um east of the macro's pin edge, in the pin
# channel. Either is widened to whole gcells of the global route, so that every guide is cut at a
# gcell edge.
set die [$block getDieArea]
if {[info exists ::env(WINDOW_BOX)] && $::env(WINDOW_BOX) ne ""} {
  if {[llength $::env(WINDOW_BOX)] != 4} {
    error "window_route: WINDOW_BOX must hold four numbers, not '$::env(WINDOW_BOX)'"
  }
  lassign [lmap value $::env(WINDOW_BOX) {dbu $value}] x0 y0 x1 y1
} else {
  set middle [expr {([$log_box yMin] + [$log_box yMax]) / 2}]
  set half [dbu 20.0]
  set centre [expr {$pin_edge + [dbu 4.0]}]
  set x0 [expr {$centre - $half}]
  set x1 [expr {$centre + $half}]
  set y0 [expr {max([$die yMin], $middle - $half)}]
  set y1 [expr {$y0 + 2 * $half}]
}
set x0 [expr {max($x0, [$die xMin])}]
set y0 [expr {max($y0, [$die yMin])}]
set x1 [expr {min($x1, [$die xMax])}]
set y1 [expr {min($y1, [$die yMax])}]
if {$x0 >= $x1 || $y0 >= $y1} {
  error "window_route: the window does not lie on the die"
}

proc snap_down {value lines} {
  set snapped [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} { set snapped $line }
  }
  return $snapped
}

proc snap_up {value lines limit} {
  foreach line $lines {
    if {$line >= $value} { return $line }
  }
  return $limit
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set x0 [snap_down $x0 $grid_x]
set y0 [snap_down $y0 $grid_y]
set x1 [snap_up $x1 $grid_x [$die xMax]]
set y1 [snap_up $y1 $grid_y [$die yMax]]
puts [format "window_route: window x %.3f to %.3f um, y %.3f to %.3f um" [um $x0] [um $x1] [um $y0] [um $y1]]

# Check that no macro is cut
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[overlaps $box $x0 $y0 $x1 $y1] && ![inside $box $x0 $y0 $x1 $y1]} {
    error "window_route: the window cuts macro [$inst getName]"
  }
}

# Choose the nets
# A net stays if one of its pins or guides touches the window.
set kept_nets {}
set removed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set keep 0
  foreach iterm [$net getITerms] {
    if {[overlaps [[$iterm getInst] getBBox] $x0 $y0 $x1 $y1]} {
      set keep 1
      break
    }
  }
  if {!$keep} {
    foreach bterm [$net getBTerms] {
      if {[overlaps [$bterm getBBox] $x0 $y0 $x1 $y1]} {
        set keep 1
        break
      }
    }
  }
  if {!$keep} {
    foreach guide [$net getGuides] {
      if {[overlaps [$guide getBox] $x0 $y0 $x1 $y1]} {
        set keep 1
        break
      }
    }
  }
  if {!$keep} {
    lappend removed_nets $net
    continue
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "window_route: net [$net getName] has no guides"
  }
  dict set kept_nets [$net getName] $net
}
if {[dict size $kept_nets] == 0} {
  error "window_route: no net touches the window"
}

# Cut the guides at the window's edge
# Each guide that leaves the window marks a crossing of its net on that edge, over the guide's
# span along the edge. The cut guides are kept aside until the net's parts are known.
set crossings {}
set cut_guides {}
dict for {name net} $kept_nets {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gx0 [$box xMin]
    set gy0 [$box yMin]
    set gx1 [$box xMax]
    set gy1 [$box yMax]
    set cx0 [expr {max($gx0, $x0)}]
    set cy0 [expr {max($gy0, $y0)}]
    set cx1 [expr {min($gx1, $x1)}]
    set cy1 [expr {min($gy1, $y1)}]
    if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
    set layer [$guide getLayer]
    lappend guides [list $layer [$guide getViaLayer] $cx0 $cy0 $cx1 $cy1 [$guide isCongested] [$guide isJumper]]
    if {$gx0 < $x0} { lappend crossings [list $net $layer west $cy0 $cy1] }
    if {$gx1 > $x1} { lappend crossings [list $net $layer east $cy0 $cy1] }
    if {$gy0 < $y0} { lappend crossings [list $net $layer south $cx0 $cx1] }
    if {$gy1 > $y1} { lappend crossings [list $net $layer north $cx0 $cx1] }
  }
  dict set cut_guides $name $guides
  $net clearGuides
}

# Remove the ports, nets and cells outside
set removed_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![inside [$bterm getBBox] $x0 $y0 $x1 $y1] || ![dict exists $kept_nets [[$bterm getNet] getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed_ports
  }
}
foreach net $removed_nets {
  odb::dbNet_destroy $net
}
set kept_cells 0
set removed_cells 0
foreach inst [$block getInsts] {
  if {[inside [$inst getBBox] $x0 $y0 $x1 $y1]} {
    incr kept_cells
  } else {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved] || [inside [$obstruction getBBox] $x0 $y0 $x1 $y1]} continue
  odb::dbObstruction_destroy $obstruction
}
puts "window_route: kept [dict size $kept_nets] nets and $kept_cells cells; removed [llength $removed_nets]\
  nets, $removed_cells cells and $removed_ports ports"

# Cut the supply grid
# Wires are clipped to the window, and vias that do not lie wholly inside are removed. The supply
# ports' pins go too, since only wires and vias matter to the router.
set power_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[inside $shape $x0 $y0 $x1 $y1]} {
        if {![$shape isVia]} {
          dict lappend power_boxes [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      if {![$shape isVia] && [overlaps $shape $x0 $y0 $x1 $y1]} {
        set layer [$shape getTechLayer]
        set sx0 [expr {max([$shape xMin], $x0)}]
        set sy0 [expr {max([$shape yMin], $y0)}]
        set sx1 [expr {min([$shape xMax], $x1)}]
        set sy1 [expr {min([$shape yMax], $y1)}]
        odb::dbSBox_create $swire $layer $sx0 $sy0 $sx1 $sy1 [$shape getWireShapeType]
        dict lappend power_boxes [$layer getName] [list $sx0 $sy0 $sx1 $sy1]
      }
      odb::dbSBox_destroy $shape
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Cut the rows
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside $box $x0 $y0 $x1 $y1]} continue
  if {[overlaps $box $x0 $y0 $x1 $y1]} {
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set first [expr {max(0, ($x0 - $row_x + $site_width - 1) / $site_width)}]
    set last [expr {min([$row getSiteCount], ($x1 - $row_x) / $site_width)}]
    if {$last > $first} {
      odb::dbRow_create $block "[$row getName]_window" $site [expr {$row_x + $first * $site_width}] \
        $row_y [$row getOrient] [$row getDirection] [expr {$last - $first}] [$row getSpacing]
    }
  }
  odb::dbRow_destroy $row
}

# Make the window the die
# The gcell grid keeps its lines, so the cut guides still fall on whole gcells.
$block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
$grid resetGrid
$grid addGridPatternX $x0 [expr {($x1 - $x0 + $step - 1) / $step}] $step
$grid addGridPatternY $y0 [expr {($y1 - $y0 + $step - 1) / $step}] $step

# Pin each crossing
# A crossing gets a port on the window's edge, on a layer that runs across the edge, the nearest
# to its guide's layer first. Ports stay off M2 and M3, where they would crowd the cells' pins and
# rails. The port takes the free track nearest the middle of the guide's span, or of the gcells
# beside it, that keeps clear of the grid, of the other ports and of the window's corners. A clock
# net's port keeps a free track to its neighbours for the clock nets' double spacing.
set min_layer [expr {max(4, [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel])}]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc crossing_layers {layer side} {
  global tech min_layer max_layer
  set wanted [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  set layers {}
  for {set level $min_layer} {$level <= $max_layer} {incr level} {
    set candidate [$tech findRoutingLayer $level]
    if {[$candidate getDirection] eq $wanted} {
      lappend layers [list [expr {abs($level - [$layer getRoutingLevel])}] $candidate]
    }
  }
  return [lmap entry [lsort -integer -index 0 $layers] {lindex $entry 1}]
}

proc port_box {layer side track} {
  global x0 y0 x1 y1
  set half [expr {[$layer getWidth] / 2}]
  set depth [dbu 0.2]
  switch $side {
    west { return [list $x0 [expr {$track - $half}] [expr {$x0 + $depth}] [expr {$track + $half}]] }
    east { return [list [expr {$x1 - $depth}] [expr {$track - $half}] $x1 [expr {$track + $half}]] }
    south { return [list [expr {$track - $half}] $y0 [expr {$track + $half}] [expr {$y0 + $depth}]] }
    north { return [list [expr {$track - $half}] [expr {$y1 - $depth}] [expr {$track + $half}] $y1] }
  }
}

proc clear_of {box others clearance} {
  lassign $box bx0 by0 bx1 by1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$bx0 < $ox1 + $clearance && $bx1 > $ox0 - $clearance &&
        $by0 < $oy1 + $clearance && $by1 > $oy0 - $clearance} {
      return 0
    }
  }
  return 1
}

# Ports of other nets, each with its clock flag
proc ports_clear {layer box wide taken} {
  set name [$layer getName]
  if {![dict exists $taken $name]} { return 1 }
  foreach entry [dict get $taken $name] {
    lassign $entry other other_wide
    set clearance [$layer getSpacing]
    if {$wide || $other_wide} { set clearance [expr {$clearance + [$layer getPitch]}] }
    if {![clear_of $box [list $other] $clearance]} { return 0 }
  }
  return 1
}

set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend taken [[$box getTechLayer] getName] \
        [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0]
    }
  }
}
# Wide supply wires need more than the layer's least spacing.
set grid_clearance [dbu 0.08]
set pinned 0
set unpinned 0
foreach crossing $crossings {
  lassign $crossing net guide_layer side lo hi
  set wide [expr {[$net getNonDefaultRule] ne "NULL"}]
  set middle [expr {($lo + $hi) / 2}]
  set edge_limits [expr {$side in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
  set chosen {}
  foreach layer [crossing_layers $guide_layer $side] {
    set layer_name [$layer getName]
    set margin [expr {2 * [$layer getPitch]}]
    set span_lo [expr {max($lo - $step, [lindex $edge_limits 0] + $margin)}]
    set span_hi [expr {min($hi + $step, [lindex $edge_limits 1] - $margin)}]
    set tracks [$block findTrackGrid $layer]
    set lines [expr {$side in {west east} ? [$tracks getGridY] : [$tracks getGridX]}]
    set candidates {}
    foreach line $lines {
      if {$line > $span_lo && $line < $span_hi} { lappend candidates [list [expr {abs($line - $middle)}] $line] }
    }
    set grid_shapes [expr {[dict exists $power_boxes $layer_name] ? [dict get $power_boxes $layer_name] : {}}]
    foreach candidate [lsort -integer -index 0 $candidates] {
      set track [lindex $candidate 1]
      set box [port_box $layer $side $track]
      if {[ports_clear $layer $box $wide $taken] && [clear_of $box $grid_shapes $grid_clearance]} {
        set chosen $box
        break
      }
    }
    if {$chosen ne {}} break
  }
  if {$chosen eq {}} {
    incr unpinned
    continue
  }
  set bterm [odb::dbBTerm_create $net "window_port_$pinned"]
  $bterm setIoType INOUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$chosen
  $bpin setPlacementStatus FIRM
  dict lappend taken $layer_name [list $chosen $wide]
  incr pinned

  # Guide the port over the edge's gcells, from its guide's layer to its own
  set guide_lo [expr {min($lo, $track - ($track - [lindex $edge_limits 0]) % $step)}]
  set guide_hi [expr {max($hi, $guide_lo + $step, $track + $step - ($track - [lindex $edge_limits 0]) % $step)}]
  switch $side {
    west { set edge_box [list $x0 $guide_lo [expr {$x0 + $step}] $guide_hi] }
    east { set edge_box [list [expr {$x1 - $step}] $guide_lo $x1 $guide_hi] }
    south { set edge_box [list $guide_lo $y0 $guide_hi [expr {$y0 + $step}]] }
    north { set edge_box [list $guide_lo [expr {$y1 - $step}] $guide_hi $y1] }
  }
  set from [$guide_layer getRoutingLevel]
  set to [$layer getRoutingLevel]
  for {set level [expr {min($from, $to)}]} {$level <= max($from, $to)} {incr level} {
    set guide_on [$tech findRoutingLayer $level]
    dict lappend cut_guides [$net getName] [list $guide_on $guide_on {*}$edge_box 0 0]
  }
}
puts "window_route: [llength $crossings] crossings of the window's edge, $pinned pinned,\
  $unpinned without a free track"
if {$unpinned > [llength $crossings] / 20} {
  error "window_route: over 5% of the crossings found no free track"
}

# Split each net into its guided parts
# A route that leaves the window and comes back leaves parts inside that its guides no longer
# join, and the router refuses such a net. Each part with two or more pins or ports becomes a net
# of its own. A part with one, such as the last pin of a net whose other cell straddled the edge,
# is dropped with its pin.
proc touching {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc overlapping {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc find_root {parents node} {
  upvar $parents parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

set split_nets 0
set added_nets 0
set dropped_pins 0
set dropped_nets 0
dict for {name net} $kept_nets {
  # List the terminals with their boxes and layers
  set nodes {}
  foreach iterm [$net getITerms] {
    set levels {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { lappend levels [$layer getRoutingLevel] }
      }
    }
    set box [$iterm getBBox]
    lappend nodes [list iterm $iterm [lsort -integer -unique $levels] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend nodes [list bterm $bterm [list [[$box getTechLayer] getRoutingLevel]] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set terminals [llength $nodes]
  foreach guide [dict get $cut_guides $name] {
    lassign $guide layer via_layer gx0 gy0 gx1 gy1
    lappend nodes [list guide $guide [list [$layer getRoutingLevel]] [list $gx0 $gy0 $gx1 $gy1]]
  }

  # Join guides that meet on a layer or overlap on neighbouring layers, and pins to their guides
  array unset parent
  for {set i 0} {$i < [llength $nodes]} {incr i} { set parent($i) $i }
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    lassign [lindex $nodes $i] kind_i object_i levels_i box_i
    for {set j [expr {max($i + 1, $terminals)}]} {$j < [llength $nodes]} {incr j} {
      lassign [lindex $nodes $j] kind_j object_j levels_j box_j
      set level_j [lindex $levels_j 0]
      if {$kind_i eq "guide"} {
        set level_i [lindex $levels_i 0]
        set joined [expr {($level_i == $level_j && [touching $box_i $box_j]) ||
          (abs($level_i - $level_j) == 1 && [overlapping $box_i $box_j])}]
      } else {
        set joined [expr {$level_j >= [lindex $levels_i 0] - 1 && $level_j <= [lindex $levels_i end] + 1 &&
          [touching $box_i $box_j]}]
      }
      if {$joined} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }

  # Keep the parts with two or more terminals
  set parts {}
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    dict lappend parts [find_root parent $i] $i
  }
  set kept_parts 0
  foreach {root members} $parts {
    set part_terminals [lmap member $members {expr {$member < $terminals ? $member : [continue]}}]
    set part_guides [lmap member $members {expr {$member >= $terminals ? $member : [continue]}}]
    if {[llength [lsort -unique [lmap member $part_terminals {lindex $nodes $member 1}]]] < 2} {
      foreach member $part_terminals {
        lassign [lindex $nodes $member] kind object
        if {$kind eq "iterm"} { $object disconnect } else { odb::dbBTerm_destroy $object }
        incr dropped_pins
      }
      continue
    }
    set target $net
    if {$kept_parts > 0} {
      set target [odb::dbNet_create $block "${name}_window_part_$kept_parts"]
      $target setSigType [$net getSigType]
      if {[$net getNonDefaultRule] ne "NULL"} { $target setNonDefaultRule [$net getNonDefaultRule] }
      foreach member $part_terminals {
        lassign [lindex $nodes $member] kind object
        $object connect $target
      }
      incr added_nets
    }
    foreach member $part_guides {
      lassign [lindex $nodes $member 1] layer via_layer gx0 gy0 gx1 gy1 congested jumper
      set guide [odb::dbGuide_create $target $layer $via_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested]
      $guide setIsJumper $jumper
    }
    incr kept_parts
  }
  if {$kept_parts > 1} { incr split_nets }
  if {$kept_parts == 0} {
    odb::dbNet_destroy $net
    dict unset kept_nets $name
    incr dropped_nets
  }
}
puts "window_route: $split_nets nets split into $added_nets more parts; $dropped_pins lone pins and\
  $dropped_nets nets without two pins dropped"

# Route in detail
# The flow's layers and the router's default schedule. WINDOW_END_ITER is the last pass the router
# may run, counted from 0 as ROUTE_END_ITER is.
set end_iter [expr {[info exists ::env(WINDOW_END_ITER)] ? $::env(WINDOW_END_ITER) : 14}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $out/window_drc.rpt
foreach old [glob -nocomplain $out/window_drc*] {
  file delete $old
}
set start [clock seconds]
utl::teeStringBegin
detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1
set router_log [utl::teeStringEnd]
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Read the router's count after each pass
# The router may skip a pass number, so each count is tied to the pass that the log last started.
set counts {}
set pass ""
foreach line [split $router_log "\n"] {
  if {[regexp {Start (\d+)(st|nd|rd|th) .*iteration} $line -> started]} {
    set pass $started
  } elseif {[regexp {Number of violations = (\d+)} $line -> count]} {
    if {$pass eq ""} {
      error "window_route: a marker count came before any pass started"
    }
    dict set counts $pass $count
    set pass ""
  }
}
if {[dict size $counts] == 0} {
  error "window_route: the router reported no marker count"
}

# Read the marker report of a pass
# Each marker is a type line, a sources line and a box line. Any other line stops the script.
proc read_markers {path} {
  if {![file isfile $path]} {
    error "window_route: marker report $path is missing"
  }
  set stream [open $path]
  set markers {}
  set type ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^srcs:} $line] || [regexp {^congestion information:} $line]} continue
    if {[regexp {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$} \
        $line -> bx0 by0 bx1 by1 layer]} {
      if {$type eq ""} {
        close $stream
        error "window_route: $path has a box without a type"
      }
      lappend markers [list $type $layer [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
      set type ""
      continue
    }
    close $stream
    error "window_route: $path has a line that is not understood: $line"
  }
  close $stream
  return $markers
}

# Name the place of a marker
# Within 1 um of the window's edge, over a macro, in front of a macro's pin edge (within 2 um), or
# among the rows. The spot is where run B10's router circled: x 131 to 138 um, y 12 to 18 um.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  regsub {^history\.log\.gen_bank\\?\[(\d)\\?\]\.macro\.macro$} $name {log\1} name
  set east_pins [expr {[$inst getOrient] in {MY R180}}]
  lappend macro_boxes [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $east_pins]
}
set window_um [list [um $x0] [um $y0] [um $x1] [um $y1]]

proc place_of {x y} {
  global macro_boxes window_um
  lassign $window_um wx0 wy0 wx1 wy1
  if {$x < $wx0 + 1.0 || $x > $wx1 - 1.0 || $y > $wy1 - 1.0 || ($y < $wy0 + 1.0 && $wy0 > 0)} {
    return "window edge"
  }
  foreach macro $macro_boxes {
    lassign $macro name mx0 my0 mx1 my1 east_pins
    if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} { return "over $name" }
  }
  foreach macro $macro_boxes {
    lassign $macro name mx0 my0 mx1 my1 east_pins
    if {$y < $my0 || $y > $my1} continue
    if {$east_pins && $x > $mx1 && $x <= $mx1 + 2.0} { return "pin edge $name" }
    if {!$east_pins && $x < $mx0 && $x >= $mx0 - 2.0} { return "pin edge $name" }
  }
  return "rows"
}

# Report each pass
set table [open $out/window_passes.rpt w]
proc say {line} {
  global table
  puts "window_route: $line"
  puts $table $line
}
say [format "window x %.3f to %.3f um, y %.3f to %.3f um; %d nets, %d cells, %d ports; cap at pass %d; %d threads" \
  [um $x0] [um $x1] [um $y0] [um $y1] [dict size $kept_nets] $kept_cells $pinned $end_iter $threads]

# The router writes no report after pass 0, so that pass has its count alone.
set passes [dict keys $counts]
foreach pass $passes {
  if {$pass == 0} {
    say [format "pass  0: %6d markers (the router writes no report after pass 0)" [dict get $counts 0]]
    continue
  }
  set markers [read_markers $report-$pass.rpt]
  set layers {}
  set places {}
  set spot 0
  foreach marker $markers {
    lassign $marker type layer x y
    dict incr layers $layer
    dict incr places [place_of $x $y]
    if {$x >= 131.0 && $x <= 138.0 && $y >= 12.0 && $y <= 18.0} { incr spot }
  }
  set by_layer [join [lmap {layer count} $layers {format "%s %d" $layer $count}] ", "]
  set by_place [join [lmap {place count} [lsort -stride 2 -index 1 -integer -decreasing $places] \
    {format "%s %d" $place $count}] ", "]
  say [format "pass %2d: %6d markers (report %d), at the spot %d; by layer: %s; by place: %s" \
    $pass [dict get $counts $pass] [llength $markers] $spot $by_layer $by_place]
}

# Say how the router ended
set last_pass [lindex $passes end]
set last [dict get $counts $last_pass]
set ran [llength $passes]
if {$last == 0} {
  say [format "the router ended by itself after pass %d (%d passes run) with no marker, %.1f minutes" \
    $last_pass $ran $minutes]
} elseif {$last_pass >= $end_iter} {
  say [format "the router stopped at the cap after pass %d (%d passes run) with %d markers, %.1f minutes" \
    $last_pass $ran $last $minutes]
} else {
  say [format "the router ended after pass %d (%d passes run) with %d markers, %.1f minutes" \
    $last_pass $ran $last $minutes]
}

# List the markers left at the end
say "markers left at the end (type, layer, x, y in um):"
foreach marker [read_markers $report] {
  say [format "  %-20s %-4s %8.3f %8.3f" {*}$marker]
}
close $table
