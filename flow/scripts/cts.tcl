# Seacoast-REN clock tree

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_place.odb
# Every legalization keeps a free site on either side of each cell, as placement did.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Read both corners
# The macros have a typical view only, so it serves both corners and the SDC derates it.
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# Set wire parasitics
# The platform estimates clock wires at the M4 average. The tree is routed on M5 and above, so
# its wires are estimated with M5's resistance instead.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

proc report_threshold_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%s: %d cells, %d SLVT (%.1f%%)" $stage $cells $slvt $share]
  return $share
}

report_threshold_share cts_start

# Collect the clock sinks
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}
set root_net [[$block findBTerm core_clk] getNet]
set gates {}
set free_sinks {}
set macro_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_sinks [$inst getName] [list {*}[pin_point $iterm] $iterm]
  } elseif {[string match ICG* $master]} {
    set registers {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {![string match SDFH* [[[$load getInst] getMaster] getName]]} {
        error "cts: [$inst getName] drives [[$load getInst] getName], which is no register"
      }
      lappend registers [list {*}[pin_point $load] $load]
    }
    lappend gates [list $inst $registers]
  } elseif {[string match SDFH* $master]} {
    lappend free_sinks [list {*}[pin_point $iterm] $iterm]
  } else {
    error "cts: unexpected clock load [$inst getName] ($master)"
  }
}
puts "cts: [llength $gates] clock gates, [llength $free_sinks] free registers, [dict size $macro_sinks] macros"

# Cluster by location
# A sink list holds {x y iterm} items in database units. Each cut splits the count evenly,
# so clusters come out equal in size.
proc spread {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
proc split_parts {items parts} {
  set count [llength $items]
  if {$parts <= 1 || $count <= 1} { return [list $items] }
  set first [expr {$parts / 2}]
  set cut [expr {min(max(int(round($count * double($first) / $parts)), 1), $count - 1)}]
  # Cut across whichever axis leaves the two parts the more compact
  set best {}
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $items]
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    set size [expr {max([spread $low], [spread $high])}]
    if {$best eq {} || $size < [lindex $best 0]} { set best [list $size $low $high] }
  }
  return [concat [split_parts [lindex $best 1] $first] [split_parts [lindex $best 2] [expr {$parts - $first}]]]
}
proc clusters {items size span} {
  set result {}
  foreach part [split_parts $items [expr {int(ceil([llength $items] / double($size)))}]] {
    if {[llength $part] > 1 && [spread $part] > $span} {
      lappend result {*}[clusters $part [expr {([llength $part] + 1) / 2}] $span]
    } else {
      lappend result $part
    }
  }
  return $result
}

# Place each driver at the point nearest its farthest load
proc center {items} {
  set us [lmap item $items { expr {[lindex $item 0] + [lindex $item 1]} }]
  set vs [lmap item $items { expr {[lindex $item 0] - [lindex $item 1]} }]
  set u [expr {([tcl::mathfunc::max {*}$us] + [tcl::mathfunc::min {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::max {*}$vs] + [tcl::mathfunc::min {*}$vs]) / 2}]
  return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}

# Find a free spot nearest the ideal one
# A point inside a macro, its halo or the notch would be pushed to the nearest free row by the
# legalizer, which stretched one trunk branch to 105 um in a trial. Such a point moves instead to
# the free point within 40 um whose farthest load is nearest.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] \
    [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - 1500}] [expr {[$box yMin] - 1500}] \
    [expr {[$box xMax] + 1500}] [expr {[$box yMax] + 1500}]]
}
proc is_free {x y} {
  global row_spans row_height row_base macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  set bottom [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
  if {![dict exists $row_spans $bottom]} { return 0 }
  foreach span [dict get $row_spans $bottom] {
    if {$x >= [lindex $span 0] + 1500 && $x <= [lindex $span 1] - 1500} { return 1 }
  }
  return 0
}
proc reach {x y items} {
  set far 0
  foreach item $items {
    set far [expr {max($far, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
  }
  return $far
}
proc free_center {items} {
  lassign [center $items] x y
  if {[is_free $x $y]} { return [list $x $y] }
  set best {}
  for {set dx -40000} {$dx <= 40000} {incr dx 1000} {
    for {set dy -40000} {$dy <= 40000} {incr dy 1000} {
      if {![is_free [expr {$x + $dx}] [expr {$y + $dy}]]} continue
      set cost [expr {[reach [expr {$x + $dx}] [expr {$y + $dy}] $items] + (abs($dx) + abs($dy)) / 100}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost [expr {$x + $dx}] [expr {$y + $dy}]] }
    }
  }
  if {$best eq {}} { return [list $x $y] }
  return [lrange $best 1 2]
}
proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc add_buffer {cell name point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_at $inst $point
  return $inst
}
proc drive {net items} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Build the leaves
# Every register pin sits two stages below the trunk: a clock gate or a free driver,
# then a leaf buffer beside its cluster, sized by the cluster's load. A gate whose registers
# spread over more than gate_span um (half perimeter), or need more than gate_leaves leaves, is
# cloned once for each further part. The clones share the gate's enable and test enable, which
# sign-off's equivalence and RTL checks prove as enables.
set macro_leaf_cell BUFx16f_ASAP7_75t_L
set free_cell BUFx4_ASAP7_75t_L
set leaf_size 20
set leaf_span 30.0
set gate_leaves 2
set gate_span 80.0
set leaf_index 0
set clones 0
set trunk_sinks {}
set leaf_buffers {}
proc leaf_cell {cluster} {
  set load [expr {0.5 * [llength $cluster] + 0.25 * [spread $cluster]}]
  foreach {limit cell} {3 BUFx2 5 BUFx3 8 BUFx4 11 BUFx5 15 BUFx6f 20 BUFx8} {
    if {$load <= $limit} { return ${cell}_ASAP7_75t_L }
  }
  return BUFx10_ASAP7_75t_L
}
proc build_leaves {registers net} {
  global leaf_size leaf_span leaf_index leaf_buffers
  set leaves {}
  foreach cluster [clusters $registers $leaf_size $leaf_span] {
    set point [free_center $cluster]
    set buffer [add_buffer [leaf_cell $cluster] clkbuf_leaf_$leaf_index $point]
    drive [[$buffer findITerm Y] getNet] $cluster
    lappend leaves [list {*}$point [$buffer findITerm A]]
    lappend leaf_buffers $buffer
    incr leaf_index
  }
  drive $net $leaves
  return $leaves
}
proc gate_pieces {registers} {
  global leaf_size leaf_span gate_leaves gate_span
  set pieces {}
  foreach piece [clusters $registers [expr {$leaf_size * $gate_leaves}] $gate_span] {
    set leaves [llength [clusters $piece $leaf_size $leaf_span]]
    if {$leaves > $gate_leaves} {
      foreach part [split_parts $piece [expr {int(ceil($leaves / double($gate_leaves)))}]] {
        lappend pieces {*}[gate_pieces $part]
      }
    } else {
      lappend pieces $piece
    }
  }
  return $pieces
}
foreach gate $gates {
  lassign $gate inst registers
  set gated [[$inst findITerm GCLK] getNet]
  set part 0
  foreach piece [gate_pieces $registers] {
    if {$part == 0} {
      set icg $inst
      set net $gated
    } else {
      set icg [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$part"]
      [$icg findITerm ENA] connect [[$inst findITerm ENA] getNet]
      [$icg findITerm SE] connect [[$inst findITerm SE] getNet]
      set net [odb::dbNet_create $block "[$gated getName]_clone$part"]
      $net setSigType CLOCK
      [$icg findITerm GCLK] connect $net
      incr clones
    }
    set leaves [build_leaves $piece $net]
    if {[llength $leaves] > 1} {
      $icg swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    }
    set point [free_center $leaves]
    place_at $icg $point
    lappend trunk_sinks [list {*}$point [$icg findITerm CLK]]
    incr part
  }
}
puts "cts: [llength $gates] clock gates and $clones clones, $leaf_index leaves"

# Drive the free registers and the macros
# Each macro has a leaf buffer of its own beside its clock pins, which load it with 25 fF each.
# The stock builder would have given them a tree of their own, clocked well apart from the
# registers. The macro leaves hang from the trunk directly, one stage above the registers' leaves:
# the rows stop short of the middle block of macros, so their leaves stand up to 28 um from the
# clock pins, and behind a free driver as well they were clocked 24 ps after the gated registers
# on average (runs/backend_fifth_pass.rst).
set free_leaves [build_leaves $free_sinks $root_net]
dict for {name pins} $macro_sinks {
  set point [free_center $pins]
  set buffer [add_buffer $macro_leaf_cell clkbuf_leaf_$leaf_index $point]
  drive [[$buffer findITerm Y] getNet] $pins
  lappend trunk_sinks [list {*}$point [$buffer findITerm A]]
  lappend leaf_buffers $buffer
  incr leaf_index
}
set free_index 0
foreach group [clusters $free_leaves $gate_leaves $gate_span] {
  set point [free_center $group]
  set buffer [add_buffer $free_cell clkbuf_free_$free_index $point]
  drive [[$buffer findITerm Y] getNet] $group
  lappend trunk_sinks [list {*}$point [$buffer findITerm A]]
  incr free_index
}
puts "cts: $free_index free drivers, [llength $trunk_sinks] trunk sinks"

# Build the trunk
# The upper trunk_halvings levels split their sinks in two halves of equal count, and their
# buffers stand midway between the two halves, so that both branches have the same length.
# Further levels split in four, until each bottom buffer drives at most trunk_fanout sinks.
set trunk_halvings 4
set trunk_fanout 8
set levels $trunk_halvings
while {ceil([llength $trunk_sinks] / pow(2, $trunk_halvings) / pow(4, $levels - $trunk_halvings)) > $trunk_fanout} {
  incr levels
}
incr levels
set trunk_index 0
proc build_trunk {sinks level} {
  global trunk_index levels trunk_halvings
  if {$level == 1} {
    set loads $sinks
  } else {
    set parts [expr {$levels - $level < $trunk_halvings ? 2 : 4}]
    set loads [lmap part [split_parts $sinks $parts] { build_trunk $part [expr {$level - 1}] }]
  }
  set point [free_center $loads]
  set buffer [add_buffer BUFx12f_ASAP7_75t_L clkbuf_trunk_${level}_$trunk_index $point]
  incr trunk_index
  drive [[$buffer findITerm Y] getNet] $loads
  return [list {*}$point [$buffer findITerm A]]
}
set top [build_trunk $trunk_sinks $levels]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [add_buffer BUFx16f_ASAP7_75t_L clkbuf_root \
  [free_center [list [list [$pin_box xMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]]]
[$root findITerm A] connect $root_net
drive [[$root findITerm Y] getNet] [list $top]
puts "cts: trunk of $levels levels, $trunk_index buffers"
global_connect

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trim the tree by cell size
# Each level is evened out in turn, from the bottom of the trunk to the leaves: a driver whose
# loads are reached more than trim_step ps after the level's mean moves one size up its ladder,
# and one that is as early moves one size down. Sizes only change, so the branches keep their
# stages and wires. Times are the late arrivals at the slow corner. Each level takes rounds until
# none resizes, at most trim_rounds: in run B7 two rounds left the leaves spread from -27.5 to
# +62.3 ps about their mean, and the macros' clock pins 25 ps late on average.
set trim_step 4.0
set trim_rounds 6
set ladders [dict create]
foreach ladder {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx2 ICGx3 ICGx4 ICGx5}
} {
  set cells [lmap cell $ladder { string cat $cell _ASAP7_75t_L }]
  foreach cell $cells { dict set ladders $cell $cells }
}
proc load_pins {inst} {
  set pins {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
set trim_levels [dict create trunk {} gate {} leaf {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_trunk_1_* $name]} {
    dict lappend trim_levels trunk [list $inst [load_pins $inst]]
  } elseif {[string match clkbuf_free_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
    dict lappend trim_levels gate [list $inst [load_pins $inst]]
  } elseif {[string match clkbuf_leaf_* $name]} {
    dict lappend trim_levels leaf [list $inst [load_pins $inst]]
  }
}
set trim_schedule {}
foreach level {trunk gate leaf} {
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    lappend trim_schedule $level $round
  }
}
set settled {}
foreach {level round} $trim_schedule {
  if {$level in $settled} continue
  set errors {}
  set all {}
  foreach driver [dict get $trim_levels $level] {
    lassign $driver inst pins
    lappend errors [mean_arrival $pins]
    lappend all {*}$pins
  }
  set mean [mean_arrival $all]
  set resized 0
  set low 0.0
  set high 0.0
  foreach driver [dict get $trim_levels $level] arrival $errors {
    set inst [lindex $driver 0]
    set error [expr {$arrival - $mean}]
    set low [expr {min($low, $error)}]
    set high [expr {max($high, $error)}]
    if {abs($error) <= $trim_step} continue
    set ladder [dict get $ladders [[$inst getMaster] getName]]
    set index [expr {[lsearch $ladder [[$inst getMaster] getName]] + ($error > 0 ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $ladder]} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
    incr resized
  }
  puts [format "cts: trim round %d, %s level: loads %+.1f to %+.1f ps about %.1f, %d resized" \
    $round $level $low $high $mean $resized]
  if {$resized == 0} {
    lappend settled $level
  }
}
detailed_placement
estimate_parasitics -placement

# Save the built tree for repair trials
write_db $::env(RESULTS_DIR)/4_cts_tree.odb

# Fix the tree in place
# Every cell that drives a clock net is FIRM from here on, so that hold repair and the later
# legalizations place their cells around the balanced tree.
set fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr fixed
      break
    }
  }
}
puts "cts: $fixed clock cells fixed in place"

# Time the built tree
# The SDC sets the port budgets from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_before_repair
report_clock_skew -setup
report_clock_skew -hold

# Report the clock arrivals by kind of sink
# Registers are split by whether a clock gate lies above them. Times are the late arrivals at
# the slow corner, in ps.
proc gated_register {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc arrival_summary {title pins} {
  set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set count [llength $values]
  puts [format "cts: %-16s %5d  min %6.1f  p10 %6.1f  mean %6.1f  p90 %6.1f  max %6.1f" $title $count \
    [lindex $values 0] [lindex $values [expr {$count / 10}]] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]]
}
set sink_pins [dict create gated {} free {} gates {} macros {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
        dict lappend sink_pins macros [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  } elseif {[string match SDFH* [$master getName]]} {
    dict lappend sink_pins [expr {[gated_register $inst] ? "gated" : "free"}] [get_pins [$inst getName]/CLK]
  } elseif {[string match ICG* [$master getName]]} {
    dict lappend sink_pins gates [get_pins [$inst getName]/CLK]
  }
}
arrival_summary "gated registers" [dict get $sink_pins gated]
arrival_summary "free registers" [dict get $sink_pins free]
arrival_summary "clock gate inputs" [dict get $sink_pins gates]
arrival_summary "macro clock pins" [dict get $sink_pins macros]

# Repair slew and capacitance
# The scan flops may now grow to x2 to x4: the x1 flop could not drive the map entries' read
# fanout within the slew limit (72 misses near 390 ps in the first pass). The scan enable tree
# built by placement is repaired with its case analysis lifted for this step alone, because
# repair_design skips a constant net (16 misses up to 722 ps in the first pass).
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_corners cts_after_design_repair

# Repair setup, then hold
# Hold is repaired to 15 ps, which covers the gap between the flow's and sign-off's extraction.
# The kit's hold buffers (HB1xp67 to HB4xp67) are freed for hold repair alone: they give several
# times a BUFx2's delay for its area.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_cells
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -verbose
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before_hold}] cells"
set_dont_use $hold_cells
report_corners cts_after_repair

# Put a spaced rule on the trunk
# Double spacing on every tree net that drives no register shields the trunk from its neighbours.
# The wires keep the layers' own width: with double width, every layer from M2 to M7 being
# rectangle-only, the joins of the wide wires to the vias' landings drew 1,440 of the 1,608 markers
# left after the detailed router's fifth pass in run B9, and on a 20 by 20 um window of B9 the first
# pass left 184 such markers with double width and none with the layers' width
# (runs/backend_sixth_pass.rst).
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} { lappend nets {*}[tree_nets [$output getNet]] }
  }
  return $nets
}
create_ndr -name clock_trunk -spacing {*2}
set trunk_ndr [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength $loads] == 0 || [llength [lsearch -all -inline -regexp -not $loads {^(BUF|ICG)}]] > 0} continue
  $net setNonDefaultRule $trunk_ndr
  incr trunk_nets
}
puts "cts: $trunk_nets trunk nets on the spaced rule"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check the threshold mix
# SLVT leaks about ten times as much as LVT, so its share of the cells is held to 32%.
set share [report_threshold_share cts_end]

write_db $::env(RESULTS_DIR)/4_cts.odb

# Report the tree and timing
estimate_parasitics -placement
report_corners cts_final
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/4_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/4_cts_hold_$corner.rpt
}
if {$share > 32.0} {
  error [format "cts: SLVT share %.1f%% is above 32%%" $share]
}
