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
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Hang the macros on the register tree
# Each macro clock pin joins the leaf net of its former clock net whose driver lies nearest to it.
proc leaf_nets {net} {
  set leaves {}
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend leaves {*}[leaf_nets [$output getNet]] }
    } else {
      set feeds_register 1
    }
  }
  if {$feeds_register} { lappend leaves $net }
  return $leaves
}
foreach item $macro_clocks {
  lassign $item iterm root_name
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best NULL
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set driver NULL
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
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
write_sdc $::env(RESULTS_DIR)/4_cts.sdc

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
