# Seacoast-REN placement

# The script runs in two steps. The global step reads 3_scan.odb and writes 3_place_gp.odb, and
# the detailed step goes on from there to 3_place.odb.
set step $::env(PLACE_STEP)
set_thread_count $::env(NUM_CORES)
if {$step eq "global"} {
  read_db $::env(RESULTS_DIR)/3_scan.odb
} else {
  read_db $::env(RESULTS_DIR)/3_place_gp.odb
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Read the constraints
# Warnings from read_sdc are caught, so that a constraint which matches nothing stops the flow.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_messages warning]} {
  error "place: the constraints do not read cleanly: $warning"
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Check that every endpoint is constrained
# The SI pins stay open until the chains are stitched, so an open SI is the one endpoint allowed
# to go unconstrained here. The spare flops' clock pins are tied low, so they are the only
# registers allowed to have no clock.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
set setup_problems {}
set open_scan_inputs 0
set spare_clocks 0
set unclocked 0
foreach line [split $setup_report "\n"] {
  set item [string trim $line]
  if {$item eq "" || [regexp {unconstrained endpoints\.$} $item]} continue
  set iterm [$block findITerm [string map {"[" "\\[" "]" "\\]"} $item]]
  if {[string match */SI $item] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open_scan_inputs
    continue
  }
  if {[regexp {^spare_\d+_flop/CLK$} $item]} {
    incr spare_clocks
    continue
  }
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $item -> unclocked]} continue
  lappend setup_problems $item
}
if {$unclocked != $spare_clocks} {
  lappend setup_problems "$unclocked unclocked register pins, $spare_clocks of them on spare flops"
}
puts "place: $spare_clocks spare flops with tied clock pins"
puts "place: $open_scan_inputs open SI pins left unconstrained until the chains are stitched"
if {[llength $setup_problems]} {
  puts [join $setup_problems "\n"]
  error "place: check_setup is not clean"
}

# Global step
# The rows follow the L and stop short of the macros, but the global placer spreads cells over
# the die's box. Blockages over the notch and the macro halos hold most cells off them. The few
# that still overlap (a handful in the notch, a few hundred on macros) are moved onto rows by
# detailed placement.
if {$step eq "global"} {
  # Block the notch and the macro halos
  set die [$block getDieArea]
  set corners [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$corners size]} {incr i} {
    set x [[$corners get $i] getX]
    set y [[$corners get $i] getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      odb::dbBlockage_create $block $x $y [$die xMax] [$die yMax]
    }
  }
  set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
  set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }

  # Place globally, timing and routability driven
  # The routability mode estimates congestion with the derated capacity that global routing uses.
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  write_db $::env(RESULTS_DIR)/3_place_gp.odb
  exit
}

# Every legalization keeps a free site on either side of each cell, as placement did.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Buffer the ports and repair slew and capacitance
# Slew and capacitance are repaired with a fifth to spare, so that the longer routed wires do not
# bring misses back after routing.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# Build the scan enable tree
# repair_design leaves scan_en alone under its case analysis, and strings 30 buffers in a chain
# when it is free. The tree is built by location instead. The loads are cut in halves across
# their longer side until at most 24 remain in each cluster, a buffer drives each cluster from its
# centre, and the buffers are clustered the same way until one buffer at the port drives them.
proc split_by_location {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}
set scan_enable [get_nets [[[$block findBTerm scan_en] getNet] getName]]
set loads {}
foreach pin [get_pins -of_objects $scan_enable] {
  if {[get_property $pin direction] ne "input"} continue
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  lappend loads [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set port_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_location [list [ord::dbu_to_microns [$port_pin xMax]] [ord::dbu_to_microns [$port_pin yMin]]]
set level 0
while {[llength $loads] > 1} {
  set clusters [split_by_location $loads 24]
  set cell [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set next {}
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    if {[llength $clusters] == 1} { lassign $port_location x y }
    # Buffers and nets are named apart, because a Verilog reader refuses a cell and a net of one
    # name in one scope.
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster {lindex $load 0}] \
      -location [list $x $y] -buffer_name "scan_enable_buf_$level" -net_name "scan_enable_net_$level"]
    lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
  }
  puts "place: scan enable level $level, [llength $next] buffers"
  set loads $next
  incr level
}

# Legalize and mirror
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(RESULTS_DIR)/3_place.odb

# Check the supplies of the placed cells
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_timing.rpt
report_tns >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/3_place_endpoints.rpt
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Report the first-half tag path
# The tag of a first-half lane is picked from its class's window at the head plus the lane's pop
# offset, at the junction, and goes back to the map entries in the west arm. Lane 0 has no offset,
# so its class bit makes the selection. Lane 4, the last of five first-half lanes, has the widest
# offset.
set map_entries [get_cells {core.map.entry*}]
set tag_report $reports/3_place_tag_path.rpt
set tag_paths [list \
  "R0 lane 0 to the map" [get_cells {core.stage1.r0_lane[0].*}] \
  "R0 lane 0 destination class to the map" [get_cells {core.stage1.r0_lane[0].uop[5]*}] \
  "R0 lane 4 pop offset to the map" [get_cells {core.stage1.r0_lane[4].offset_q*}] \
  "free-list windows to the map" [get_cells {*_freelist.window.*}]]
set report [open $tag_report w]
close $report
foreach {title startpoints} $tag_paths {
  set report [open $tag_report a]
  puts $report "\n# $title"
  close $report
  report_checks -path_delay max -from $startpoints -to $map_entries -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $tag_report
}

# Report congestion from a global route that is not kept
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion_markers.rpt
set report [open $reports/3_place_congestion.rpt w]
puts $report [utl::teeStringEnd]
close $report

# Save a picture of the placed cells and macros, supply nets hidden
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/3_place.png
