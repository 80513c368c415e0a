# Seacoast-REN routing

# The script runs in two steps. The global step reads 4_cts.odb and writes 5_1_grt.odb, and the
# detailed step goes on from there to 5_route.odb.
set step $::env(ROUTE_STEP)
set_thread_count $::env(NUM_CORES)
if {$step eq "global"} {
  read_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
# Every legalization keeps a free site on either side of each cell, as placement did.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Read both corners
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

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

# Finish an incremental route
# The incremental router gives up on a single overfull tile, so it may leave congestion, and the
# whole design is then routed again from scratch.
proc end_incremental_route {report} {
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set messages [utl::teeStringEnd]
  return [regexp {finished with congestion} $messages]
}

# Global step
if {$step eq "global"} {
  # Route globally
  # Signals use M2 to M7 and the clock M4 to M7. Each layer is derated by its own share
  # (GRT_LAYER_ADJUSTMENTS), as placement saw it.
  source $::env(FASTROUTE_TCL)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Derate M6 over the macros
  # The macro grid's stacks from M5 to M8 land on M6 every 0.54 um in each strap column, so a wire
  # across a macro finds about 44% of the M6 tracks open. The global router does not count the
  # landings, and filled 77% of M6 over log macro 0, where the detailed router then stalled on M6
  # spacing markers (runs/release_1_1.rst). Over each macro M6 is given 45% of its tracks.
  set derated 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMax]]] -layer M6 -adjustment 0.55
    incr derated
  }
  puts "route: M6 derated over $derated macros"
  # The derated capacity can leave overflow, which is reported and judged before detailed routing
  # rather than stopping the stage.
  global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
  estimate_parasitics -global_routing

  # Read the constraints
  # The port budgets follow the register nearest the mean clock arrival, so the SDC is read once the
  # global routes' parasitics are in. scan_en is timed as a free input, so that hold at the SE and
  # test-enable pins, which sign-off times in shift, is repaired here too.
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  set ::rename_scan_en_free 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_corners grt_before_repair

  # Repair slew and capacitance
  # As in the tree step, the scan flops may grow.
  unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
  repair_design -verbose -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  set congested [end_incremental_route $reports/5_1_grt_congestion_design.rpt]

  # Repair setup, then hold
  # The tree step repaired hold to 10 ps on placement's wire estimates. Here hold is repaired to
  # 10 ps on the global routes, so that the move to detailed routing (18 ps on B10's worst path)
  # starts from a margin. Each hold buffer takes several seconds with these parasitics.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  unset_dont_use $hold_cells
  set cells_before_hold [llength [$block getInsts]]
  repair_timing -hold -hold_margin 10 -verbose
  puts "route: hold repair added [expr {[llength [$block getInsts]] - $cells_before_hold}] cells"
  set_dont_use $hold_cells
  global_route -start_incremental
  detailed_placement
  set congested [end_incremental_route $reports/5_1_grt_congestion_timing.rpt]
  if {$congested} {
    global_route -congestion_iterations 50 -verbose -allow_congestion \
      -congestion_report_file $reports/5_1_grt_congestion_final.rpt
  }

  # Repair antennas
  # The ASAP7 technology LEF has no antenna rules, so the check is expected to find nothing.
  utl::teeStringBegin
  check_antennas -report_file $reports/5_1_grt_antennas.rpt
  set antenna_messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets]} {
    puts "route: WARNING check_antennas gave no violation count, antennas are unchecked"
  } elseif {$antenna_nets > 0} {
    repair_antennas -iterations 3
    check_antennas -report_file $reports/5_1_grt_antennas_repaired.rpt
  }

  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  report_corners grt_final
  report_clock_skew -setup
  report_clock_skew -hold
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 > $reports/5_1_grt_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 > $reports/5_1_grt_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
  write_guides $::env(RESULTS_DIR)/5_1_grt.guide
  write_db $::env(RESULTS_DIR)/5_1_grt.odb
  exit
}

# Route in detail
if {![grt::have_routes]} {
  error "route: 5_1_grt.odb holds no global route"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A marker report is written after every pass, so that the markers' places can be read while the
# router still runs. ROUTE_END_ITER, when given, stops the router after the pass of that number
# (the first pass is 0) and keeps what it has, so that a database that is not clean can still go
# on to extraction and sign-off.
set drt_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend drt_args -droute_end_iter $::env(ROUTE_END_ITER)
  puts "route: the router stops after pass $::env(ROUTE_END_ITER)"
}
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$drt_args

# Fill the rows
# Only plain filler cells are used, because decap cells placed after routing can break the spacing
# to the wires beside them.
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
