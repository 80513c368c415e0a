# Seacoast-REN timing ECO on the routed database

# The routed database is extracted, and the last setup misses at the slow corner and hold misses
# at the fast corner are first repaired by swapping cells to another threshold-voltage flavour of
# the same layout, which needs no routing. What is left (setup, hold, slew and capacitance misses
# at both corners) is repaired with cells placed in the gaps, and only the nets whose pins changed
# or moved, and the signal nets of the routing stage's last markers, are routed again. With
# nothing left to repair and no marker the database is written with its wires unchanged.
#
# The stage runs in rounds (flow/backend.mk), each a session of this script: round 1 starts from
# the routed database and its extraction, and each later round from the database and the
# extraction that the round before it wrote. A round that repaired and routed extracts what it
# wrote and judges it on that extraction. Each round writes its verdict to 5_3_eco_roundN.status:
# "clean" when no setup path at the slow corner, no hold path at the fast corner and no pin's slew
# or capacitance misses its limit, "unmet" otherwise; after an unmet round the next one repairs
# what is left. Rerouted nets are repaired on global-route estimates and only judged on the
# extraction afterwards, so a rerouted net can end over its limit; a later round then repairs it
# on its extracted wires.
set_thread_count $::env(NUM_CORES)
set round $::env(ECO_ROUND)
if {![string is integer -strict $round] || $round < 1} {
  error "eco: ECO_ROUND must be a round number from 1, not '$round'"
}
set objects $::env(OBJECTS_DIR)
if {$round == 1} {
  set start_db $::env(RESULTS_DIR)/5_route.odb
  set spef $objects/5_3_eco_start.spef
} else {
  set start_db $::env(RESULTS_DIR)/5_3_eco_round[expr {$round - 1}].odb
  set spef $objects/5_3_eco_round[expr {$round - 1}].spef
}
set tag 5_3_eco_round$round
set out_db $::env(RESULTS_DIR)/$tag.odb
set status_file $::env(RESULTS_DIR)/$tag.status
file delete -force $status_file
read_db $start_db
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
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Read the worst slack from the worst path
# After replace_cell, sta::worst_slack_scene kept a stale worst slack (-1,338.6 ps at the slow corner
# in run B11, where the worst path read +4.9 ps), so the worst slack is taken from the path search.
proc worst_path_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no timed path at the $corner corner"
  }
  return [expr {[sta::time_ui_sta [get_property [lindex $paths 0] slack]] * 1e12}]
}

proc report_corners {stage} {
  set setups {}
  set holds {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [worst_path_slack $corner max]
    set hold [worst_path_slack $corner min]
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      $setup [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      $hold [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    lappend setups $setup
    lappend holds $hold
  }
  return [list [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
}

# Read the routed wires' parasitics
# The extractor re-encodes every net's wires and drops the router's patches from the database
# (run B10's first ECO'd database lost them and failed sign-off's routing, DRC and LVS checks on
# M2 minimum area, V1 enclosure and corner spacing). So the routed database is extracted in a
# session of its own (flow/scripts/eco_extract.tcl), and this one reads its SPEF and extracts only
# after the database is written. Each corner reads its own copy with -corner, so that the fast
# corner is not timed with the slow one's wires.
if {![file exists $spef]} {
  error "eco: the start database's extraction $spef is missing"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints
# The port budgets follow the register nearest the mean clock arrival, so the SDC is read once the
# extracted wires are in, as sign-off reads it. scan_en is timed as a free input, so that hold at
# the SE and test-enable pins, which sign-off times in shift, is repaired here too.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::rename_scan_en_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corners eco_start

# Margins
# Sign-off extracts the layout itself. The ECO repairs to 5 ps of setup and 5 ps of hold, which
# covers the small gap between the two extractions without buffering paths that already pass.
# Slew and capacitance are repaired to each pin's limit, as repair_design does by default.
set setup_margin 5
set hold_margin 5
# The worst pin's slew, its limit and the number of pins over their slew and capacitance limits
proc report_electrical {stage} {
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts [format "%s: worst slew %.1f ps against %.1f ps, %d pins over their slew limit, %d over their\
    capacitance limit" $stage [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] \
    [sta::max_slew_check_limit] $slew_misses $cap_misses]
  return [list $slew_misses $cap_misses]
}
report_electrical eco_start
# The routing stage's last markers
# The router's final report names the nets of each marker it could not clear. Every signal net
# named there loses its wires and is routed again below with the touched nets. A line that is
# neither a marker's type, its sources nor its box, or a net that is not in the database, stops
# the stage, so that an unread report never passes as a clean route.
# Only round 1 reads them; a later round starts from a database whose marker nets were routed again.
set route_report $reports/5_route_drc.rpt
if {$round > 1} {
  set route_report ""
} elseif {![file exists $route_report]} {
  error "eco: the routing stage's marker report $route_report is missing"
}
set route_markers 0
set marker_nets {}
if {$route_report ne ""} {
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
}
if {$route_report ne ""} {
  puts "eco: routing stage left $route_markers markers on [dict size $marker_nets] signal nets"
}

# Hold by threshold-voltage swap
# The kit's three flavours of a cell (SLVT, LVT, RVT) have one layout but for the implant layers:
# their LEF views differ in nothing else, pins, obstructions and size included. A cell swapped to
# another flavour therefore keeps every wire and access point and needs no routing. Each hold miss
# at the fast corner is repaired this way first, in two phases, each of up to three passes over
# the misses left. Every swap is written to 5_3_eco_roundN_vt_swaps.rpt, and what the swaps cannot repair
# goes to the buffering repair and the router below.
#
# Data paths: the cells of the miss's path, from the endpoint back to the launching register, are
# made one flavour slower at a time. A swap is kept only if no pin of the cell falls below the
# setup or the hold margin, or below its own slack before the swap where that was already less
# (by more than 0.01 ps, the slack's rounding).
#
# Clock paths: a tree cell that only the capturing side passes is made one flavour faster, so that
# the capture edge comes earlier, and one that only the launching side passes one flavour slower.
# Such a cell drives many registers, so a swap is kept only if the worst setup slack at the slow
# corner stays above the margin (or above what it was, where that was less), the worst and the
# total hold slack at the fast corner get no worse, and the endpoint gains.
proc flavour_step {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set new ${base}_ASAP7_75t_[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$new]] == 0} {
    return ""
  }
  return $new
}
proc swap_to {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
proc pin_slacks {inst} {
  set slacks {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    # A register's clock pin is judged by its data pins' checks, not by slack of its own.
    if {[get_property $pin is_clock]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    # An unconstrained pin reads as a huge slack, or as no number at all.
    if {![string is double -strict $setup]} { set setup 1e9 }
    if {![string is double -strict $hold]} { set hold 1e9 }
    lappend slacks $setup $hold
  }
  return $slacks
}
proc cell_keeps_margins {before after setup_margin hold_margin} {
  foreach {setup hold} $before {new_setup new_hold} $after {
    if {$new_setup < min($setup_margin, $setup - 0.01) || $new_hold < min($hold_margin, $hold - 0.01)} {
      return 0
    }
  }
  return 1
}
proc design_slacks {} {
  set fast [sta::find_scene fast]
  return [list [worst_path_slack slow max] [worst_path_slack fast min] \
    [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]
}
# The standard cells that drive the pins of a path, in the path's order
proc path_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend cells [$inst getName]
  }
  return $cells
}
# For each hold miss under the margin, its endpoint and the cells to try, each with the direction
# of its swap. The cells are listed before any swap, since a swap retimes the design and the paths
# found before it are then gone. A path's pins run from the endpoint back to the clock's source;
# the data path ends, going back, at the launching register's clock pin.
proc hold_work {phase hold_margin} {
  set work {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    set data_pins {}
    set launch_pins {}
    set in_clock 0
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} { set in_clock 1 }
      if {$in_clock} { lappend launch_pins $pin } else { lappend data_pins $pin }
    }
    set tries {}
    if {$phase eq "data"} {
      foreach cell [path_cells $data_pins] { lappend tries $cell slower }
    } else {
      set launch [path_cells $launch_pins]
      set capture [path_cells [[$path_end target_clk_path] pins]]
      foreach cell $capture {
        if {$cell ni $launch} { lappend tries $cell faster }
      }
      foreach cell $launch {
        if {$cell ni $capture} { lappend tries $cell slower }
      }
    }
    lappend work [get_full_name [$path_end pin]] $tries
  }
  return $work
}
# For each setup miss under the margin at the slow corner, its endpoint and the cells of its data
# path, each to be made one flavour faster.
proc setup_work {setup_margin} {
  set work {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    set data_pins {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} break
      lappend data_pins $pin
    }
    set tries {}
    foreach cell [path_cells $data_pins] { lappend tries $cell faster }
    lappend work [get_full_name [$path_end pin]] $tries
  }
  return $work
}

# Swap for setup first
# A setup miss left by the route is mended the same way, one flavour faster along its data path, so
# that it needs no routing either. A swap is kept under the same rule as for the hold misses.
set swap_report [open $reports/${tag}_vt_swaps.rpt w]
set swaps(setup) 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set work [setup_work $setup_margin]
  if {[llength $work] == 0} break
  puts "eco: setup path swaps, pass $pass: [expr {[llength $work] / 2}] setup endpoints under\
    $setup_margin ps at the slow corner"
  set progress 0
  foreach {endpoint tries} $work {
    set endpoint_pin [get_pins $endpoint]
    foreach {name direction} $tries {
      if {[get_property $endpoint_pin slack_max] >= $setup_margin} break
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set new [flavour_step $old $direction]
      if {$new eq ""} continue
      set before [pin_slacks $inst]
      swap_to $name $new
      if {[cell_keeps_margins $before [pin_slacks $inst] $setup_margin $hold_margin]} {
        puts $swap_report "setup $name $old $new $endpoint"
        incr swaps(setup)
        incr progress
      } else {
        swap_to $name $old
      }
    }
  }
  if {$progress == 0} break
}
puts "eco: $swaps(setup) swaps on setup paths"
puts $swap_report "# Threshold-voltage swaps of the timing ECO (phase, cell, master before, master after, endpoint)"
foreach phase {data clock} {
  set swaps($phase) 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set work [hold_work $phase $hold_margin]
    if {[llength $work] == 0} break
    puts "eco: $phase path swaps, pass $pass: [expr {[llength $work] / 2}] hold endpoints under\
      $hold_margin ps at the fast corner"
    set progress 0
    foreach {endpoint tries} $work {
      set endpoint_pin [get_pins $endpoint]
      foreach {name direction} $tries {
        set slack [get_property $endpoint_pin slack_min]
        if {$slack >= $hold_margin} break
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        set new [flavour_step $old $direction]
        if {$new eq ""} continue
        if {$phase eq "data"} {
          set before [pin_slacks $inst]
          swap_to $name $new
          set keep [cell_keeps_margins $before [pin_slacks $inst] $setup_margin $hold_margin]
        } else {
          lassign [design_slacks] setup hold tns
          swap_to $name $new
          lassign [design_slacks] new_setup new_hold new_tns
          set keep [expr {$new_setup >= min($setup_margin, $setup - 0.01) && $new_hold >= $hold - 0.01 && \
            $new_tns >= $tns - 0.01 && [get_property $endpoint_pin slack_min] > $slack + 0.01}]
        }
        if {$keep} {
          puts $swap_report "$phase $name $old $new $endpoint"
          incr swaps($phase)
          incr progress
        } else {
          swap_to $name $old
        }
      }
    }
    if {$progress == 0} break
  }
  puts "eco: $swaps($phase) swaps on $phase paths"
}
close $swap_report
lassign [report_corners eco_after_swaps] worst_setup worst_hold
lassign [report_electrical eco_after_swaps] slew_misses cap_misses

# Write the round's verdict
proc write_status {verdict} {
  global status_file
  set handle [open $status_file w]
  puts $handle $verdict
  close $handle
  puts "eco: round $::env(ECO_ROUND) $verdict"
}
# Judge the round's result on the parasitics loaded: "clean" with no setup path at the slow corner,
# no hold path at the fast corner and no pin over its slew or capacitance limit, "unmet" otherwise.
# The pins over their limits are written to 5_3_eco_roundN_electrical.rpt.
proc judge_round {} {
  global reports tag
  lassign [report_corners eco_end] worst_setup worst_hold
  lassign [report_electrical eco_end] slew_misses cap_misses
  report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical.rpt
  write_status [expr {$worst_setup >= 0 && $worst_hold >= 0 && $slew_misses == 0 && $cap_misses == 0 ? \
    "clean" : "unmet"}]
}

if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $slew_misses == 0 && \
    $cap_misses == 0 && $route_markers == 0} {
  puts "eco: nothing left to repair by buffering or routing"
  write_db $out_db
  file copy -force $spef $objects/$tag.spef
  write_status clean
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
# capacitance come first, then setup, then hold with the kit's hold buffers freed.
remove_fillers
global_route -start_incremental
repair_design -verbose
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
# A repair that changed no cell leaves nothing to route: the database is written with its wires,
# its fillers put back, and judged on the extraction that the round started from.
if {[dict size $touched] == 0} {
  puts "eco: the repair changed no cell and no net; nothing is routed again"
  filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
  global_connect
  check_placement -verbose
  write_db $out_db
  file copy -force $spef $objects/$tag.spef
  judge_round
  exit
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
# The router is handed only the nets without wires (flow/scripts/eco_route.tcl).
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# ROUTE_END_ITER, as in the routing stage, stops the router after the pass of that number.
set drt_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend drt_args -droute_end_iter $::env(ROUTE_END_ITER)
}
source $::env(ECO_ROUTE_TCL)
set eco_markers [eco_detailed_route eco $reports/${tag}_drc.rpt $drt_args]
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

# Time the result on a fresh extraction, after the database is written
# The next round, if any, starts from this database and this extraction.
write_db $out_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $objects/$tag.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
judge_round
