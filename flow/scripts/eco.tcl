# Seacoast-REN timing ECO on the routed database

# The routed database is extracted, the last setup and hold misses at both corners are repaired
# with the cells placed in the gaps, and only the nets whose pins changed or moved, and the signal
# nets of the routing stage's last markers, are routed again. With nothing to repair and no marker
# the database is written unchanged.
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
# The routing stage's last markers
# The router's final report names the nets of each marker it could not clear. Every signal net
# named there loses its wires and is routed again below with the touched nets. A line that is
# neither a marker's type, its sources nor its box, or a net that is not in the database, stops
# the stage, so that an unread report never passes as a clean route.
set route_report $reports/5_route_drc.rpt
if {![file exists $route_report]} {
  error "eco: the routing stage's marker report $route_report is missing"
}
set route_markers 0
set marker_nets {}
set handle [open $route_report]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "violation type:*" $line]} {
    incr route_markers
  } elseif {[string match "srcs:*" $line]} {
    foreach source [lrange [split $line] 1 end] {
      if {$source eq ""} continue
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if {$net eq "NULL"} {
        close $handle
        error "eco: marker net $name of $route_report is not in the database"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set marker_nets [$net getName] $net
    }
  } elseif {![string match "bbox =*" $line]} {
    close $handle
    error "eco: unread line in $route_report: $line"
  }
}
close $handle
puts "eco: routing stage left $route_markers markers on [dict size $marker_nets] signal nets"

if {$worst >= [expr {min($setup_margin, $hold_margin)}] && $slew_misses == 0 && $cap_misses == 0 && \
    $route_markers == 0} {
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
# Every cell that was there before, with its master unchanged, is held in place, so that only new
# and resized cells move. A resized cell that stayed locked could break the one-site padding to its
# neighbours, which check_placement refuses.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst] && \
      [$inst getPlacementStatus] eq "PLACED"} {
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
# A new or moved cell can also take the access points of a neighbour's pins, and the router then
# stops (DRT-1231) on a net that was not touched. So the nets of every cell that lies within a
# micron of a new, moved or resized cell in its own row or the rows beside it lose their wires too.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_signature $inst]} {
    lappend changed_cells $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 1.0]
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set neighbours {}
foreach inst $changed_cells {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $by_row $r]} continue
    foreach other [dict get $by_row $r] {
      set other_box [$other getBBox]
      if {[$other_box xMax] + $reach >= [$box xMin] && [$other_box xMin] - $reach <= [$box xMax]} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $neighbours [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed || [dict exists $marker_nets $name]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_cells] new, moved or resized cells, [dict size $neighbours] cells beside them,\
  [dict size $marker_nets] nets of the routing stage's markers, [dict size $touched] nets to route again"

# Route the touched nets
# Should the router still find a pin without an access point, that pin's net loses its wires too
# and the router runs again, up to five times; any other error stops the stage.
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# ROUTE_END_ITER, as in the routing stage, stops the router after the pass of that number.
set drt_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend drt_args -droute_end_iter $::env(ROUTE_END_ITER)
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1 {*}$drt_args} result]
  set messages [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
  if {$attempt >= 5 || [llength $pins] == 0} {
    error "eco: detailed_route failed: $result"
  }
  # Every pin that the router reports in one attempt loses its net's wires before the next. The
  # database keeps the escapes of bus brackets in its names, as the message prints them, so the
  # cell is looked up under the printed name first and under the name without escapes second.
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: detailed_route found no access point on $pin, whose cell is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    puts "eco: no access point on $pin; its net [$net getName] is routed again (attempt $attempt)"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set eco_report $reports/5_3_eco_drc.rpt
if {![file exists $eco_report]} {
  error "eco: the router's marker report $eco_report is missing"
}
set handle [open $eco_report]
set eco_markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: the router left $eco_markers markers"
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
