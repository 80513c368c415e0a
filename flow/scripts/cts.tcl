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
# scan_en is timed as a free input, so that hold at the SE and test-enable pins, which sign-off
# times in shift, is repaired here too.
set ::SIGNOFF_MODE func
set ::rename_scan_en_free 1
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

# Reorder the scan chains by leaf
# Each chain keeps its flops and its ends, but takes them leaf by leaf, so that a shift path mostly
# joins two flops of one leaf buffer. Their clocks then share every stage, and the path needs no
# hold cell. A buffer that placement put on a scan output is passed through, and then serves the
# functional loads alone.
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc reaches {net name} {
  if {[$net getName] eq $name} { return 1 }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]] &&
        [[$buffer findITerm Y] getNet] ne "NULL" && [reaches [[$buffer findITerm Y] getNet] $name]} {
      return 1
    }
  }
  return 0
}
proc leaf_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  error "cts: [$inst getName] has no clock driver"
}
set chain_report [open $::env(REPORTS_DIR)/4_cts_scan_chains.rpt w]
puts $chain_report "chain position flop x_um y_um"
set joins_before 0
set joins_after 0
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { return $iterm }
  }
  return NULL
}
for {set chain 0} {$chain < 16} {incr chain} {
  # Find the chain's ends, past the port buffers
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [chain_next $in_net]] == 0} {
    set buffer [port_buffer $in_net]
    if {$buffer eq "NULL"} { error "cts: scan_in\[$chain\] reaches no flop" }
    set in_net [[[$buffer getInst] findITerm Y] getNet]
  }
  set flops {}
  set net $in_net
  while {1} {
    set next [chain_next $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "cts: chain $chain branches at [$net getName]" }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$net eq "NULL"} { error "cts: chain $chain stops at [[lindex $next 0] getName]" }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tail NULL
  if {[$out_port getNet] eq $net} { set tail $out_port }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]] &&
        [reaches [[$buffer findITerm Y] getNet] [[$out_port getNet] getName]]} {
      set tail $iterm
    }
  }
  if {$tail eq "NULL"} { error "cts: chain $chain does not end at scan_out\[$chain\]" }

  # Take the flops leaf by leaf
  # The leaves' groups are walked like the chain as stitched: those whose centre lies in the lower
  # half of the chain's band from west to east, then the rest from east to west, each group's
  # flops in the direction of travel. The chain then never doubles back across its band.
  set groups [dict create]
  set ys {}
  foreach flop $flops {
    dict lappend groups [leaf_of $flop] $flop
    lappend ys [lindex [pin_point [$flop findITerm CLK]] 1]
  }
  set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set eastward {}
  set westward {}
  dict for {leaf members} $groups {
    set xs [lmap flop $members { lindex [pin_point [$flop findITerm CLK]] 0 }]
    set ys [lmap flop $members { lindex [pin_point [$flop findITerm CLK]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    if {$y < $middle} {
      lappend eastward [list $x $members]
    } else {
      lappend westward [list $x $members]
    }
  }
  set reordered {}
  foreach group [lsort -real -index 0 $eastward] {
    set members [lmap flop [lindex $group 1] { list [lindex [pin_point [$flop findITerm CLK]] 0] $flop }]
    foreach item [lsort -integer -index 0 $members] { lappend reordered [lindex $item 1] }
  }
  foreach group [lsort -real -decreasing -index 0 $westward] {
    set members [lmap flop [lindex $group 1] { list [lindex [pin_point [$flop findITerm CLK]] 0] $flop }]
    foreach item [lsort -integer -decreasing -index 0 $members] { lappend reordered [lindex $item 1] }
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops [expr {$index - 1}]]]} { incr joins_before }
    if {[leaf_of [lindex $reordered $index]] ne [leaf_of [lindex $reordered [expr {$index - 1}]]]} { incr joins_after }
  }

  # Stitch them again
  foreach flop $flops { [$flop findITerm SI] disconnect }
  $tail disconnect
  set net $in_net
  set position 0
  foreach flop $reordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set box [$flop getBBox]
    puts $chain_report [format "%d %d %s %.3f %.3f" $chain $position [$flop getName] \
      [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    incr position
  }
  $tail connect $net
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} continue
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
close $chain_report
puts "cts: scan chains reordered by leaf, shift paths between two leaves $joins_before before and $joins_after after, $removed buffers left without loads removed"

# Build the trunk
# The trunk is built from the bottom up. Each level groups the nodes of the level below by
# location, at most trunk_fanout to a group and within that level's span (half perimeter, um),
# and drives each group from one buffer at its centre, so that its wires stay short. Every sink
# of the trunk lies exactly trunk_levels buffers below the root. In release 1.0 the trunk split
# its sinks by count from the top, and bottom branches ran up to 120 um: the clock gates' inputs
# spread over 78 ps at the tree stage.
set trunk_fanout 6
set trunk_spans {40.0 80.0 160.0 1000.0}
set trunk_index 0
set nodes $trunk_sinks
set level 0
while {[llength $nodes] > 1} {
  incr level
  set span [lindex $trunk_spans [expr {min($level, [llength $trunk_spans]) - 1}]]
  set next {}
  foreach group [clusters $nodes $trunk_fanout $span] {
    set point [free_center $group]
    set buffer [add_buffer BUFx12f_ASAP7_75t_L clkbuf_trunk_${level}_$trunk_index $point]
    incr trunk_index
    drive [[$buffer findITerm Y] getNet] $group
    lappend next [list {*}$point [$buffer findITerm A]]
  }
  set nodes $next
}
set trunk_levels $level
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [add_buffer BUFx16f_ASAP7_75t_L clkbuf_root \
  [free_center [list [list [$pin_box xMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]]]
[$root findITerm A] connect $root_net
drive [[$root findITerm Y] getNet] $nodes
puts "cts: trunk of $trunk_levels levels, $trunk_index buffers"
global_connect

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Balance the tree
set balance_stage cts
set balance_parasitics {estimate_parasitics -placement}
set balance_pads 1
set balance_rounds 8
set balance_passes 2
source $::env(CLOCK_BALANCE_TCL)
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
  } elseif {[string match SDFH* [$master getName]] && ![string match spare_* [$inst getName]]} {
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
# built by placement is repaired here, where scan_en has no case analysis, because repair_design
# skips a constant net (16 misses up to 722 ps in the first pass).
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_design -verbose
detailed_placement
estimate_parasitics -placement
report_corners cts_after_design_repair

# Repair setup, then hold
# Hold is repaired to 10 ps here and again to 10 ps on the global routes. At 15 ps here most hold
# cells went to scan inputs that already held by a few ps (3,576 hold cells in run M1, 1,968 at
# 10 ps in run M2, both ending at +10.0 ps at FF on the global routes).
# The kit's hold buffers (HB1xp67 to HB4xp67) are freed for hold repair alone: they give several
# times a BUFx2's delay for its area.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_cells
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -verbose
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
