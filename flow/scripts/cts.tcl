# Seacoast-REN clock tree

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_place.odb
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

# Take the macros off the clock
# The tree builder would give the macros a tree of their own, clocked well apart from the
# registers. Their clock pins are cut here and joined to the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock"

# Build the tree
# The tree is built without non-default rules, because repair_timing can stop on them (ODB-0445).
# Its trunk gets a wide rule after the repair.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Hang the macros on the register tree
# Each macro gets a leaf buffer of its own, driven by the tree net nearest to it among those that
# feed leaf buffers, so that it is clocked like a cluster of registers. No net takes more than two
# macro buffers. Joined to existing nets instead, the macros either loaded a leaf until they came
# 350 ps late or slowed whole subtrees above the registers.
proc buffer_output {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
  return [[$inst findITerm Y] getNet]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}
proc leaf_parents {net} {
  set parents {}
  set child_leaves 0
  foreach inst [net_loads $net] {
    set output [buffer_output $inst]
    if {$output eq "NULL"} continue
    set below [net_loads $output]
    if {[llength [lsearch -all -inline -not [lmap load $below {[$load getMaster] getName}] BUF*]] > 0} {
      incr child_leaves
    } else {
      lappend parents {*}[leaf_parents $output]
    }
  }
  if {$child_leaves > 0} { lappend parents $net }
  return $parents
}
set macro_pins {}
foreach item $macro_clocks {
  lassign $item iterm root_name
  dict lappend macro_pins [list [$iterm getInst] $root_name] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taken {}
set index 0
dict for {key iterms} $macro_pins {
  lassign $key inst root_name
  set parents [leaf_parents [$block findNet $root_name]]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best NULL
  set best_distance 0
  foreach net $parents {
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
    foreach load [net_loads $net] {
      lassign [$load getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts: no register tree net for [$inst getName]"
  }
  dict incr taken [$best getName]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set leaf [odb::dbNet_create $block "clknet_macro_$index"]
  $leaf setSigType CLOCK
  $buffer setLocation [expr {max($x - 2000, [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  puts [format "cts: %s on its own buffer from %s, %.1f um from that net's nearest leaf buffer" \
    [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
estimate_parasitics -placement
repair_clock_nets

# Legalize the tree
detailed_placement

# Time the built tree
# The SDC sets the port budgets from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_before_repair
report_clock_skew -setup
report_clock_skew -hold

# Repair setup, then hold
# Hold is repaired to 15 ps, which covers the gap between the flow's and sign-off's extraction.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
report_corners cts_after_repair

# Put a wide rule on the trunk
# Double width and spacing on every tree net that drives no register keeps the trunk's delay low
# and shields it from its neighbours.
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
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_ndr [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength $loads] == 0 || [llength [lsearch -all -inline -not $loads BUF*]] > 0} continue
  $net setNonDefaultRule $trunk_ndr
  incr trunk_nets
}
puts "cts: $trunk_nets trunk nets on the wide rule"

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
