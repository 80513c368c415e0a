# Seacoast-REN timing ECO on the routed database

# The routed database is extracted, the last setup and hold misses at both corners are repaired
# with the cells placed in the gaps, and only the nets whose pins changed or moved are routed
# again. With nothing to repair the database is written unchanged.
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_route.odb
# Every legalization keeps a free site on either side of each cell, as placement did.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Read both corners
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

proc report_corners {stage} {
  set worst {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      $setup [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      $hold [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Extract the routed wires
# The platform has one rule set. Each corner reads its own copy of the SPEF with -corner, so that
# the fast corner is not timed with the slow one's wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(OBJECTS_DIR)
set spef $::env(OBJECTS_DIR)/5_3_eco_start.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set worst [report_corners eco_start]

# Margins
# Sign-off extracts the layout itself. The ECO repairs to 5 ps of setup and 5 ps of hold, which
# covers the small gap between the two extractions without buffering paths that already pass.
set setup_margin 5
set hold_margin 5
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance misses"
if {$worst >= [expr {min($setup_margin, $hold_margin)}] && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_3_eco.odb
  exit
}

# Note each net's pins and each cell's place and master
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc cell_signature {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_signature $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_signature $inst]
}

# Repair
# The fillers are taken out so that new cells find room, and put back after routing. Slew and
# capacitance come first (the scan enable tree with its case analysis lifted), then setup, then
# hold with the kit's hold buffers freed.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells

# Legalize the new and resized cells
# Every cell that was there before is held in place, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || \
          [dict get $cells_before [$inst getName]] ne [cell_signature $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# ROUTE_END_ITER, as in the routing stage, stops the router after that many passes.
set drt_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend drt_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1 {*}$drt_args
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

# Time the result on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners eco_end
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left"
write_db $::env(RESULTS_DIR)/5_3_eco.odb
