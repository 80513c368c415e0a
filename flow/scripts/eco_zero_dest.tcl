# Seacoast-REN ECO for integer register 0

# The global step reads the routed database ZERO_DEST_DB, gates each queue lane's destination valid
# bit, places and repairs the new logic and routes the touched nets globally into
# 7_1_zero_dest_grt.odb. The detailed step goes on from there to 7_zero_dest.odb.
set step $::env(ZERO_DEST_STEP)
set_thread_count $::env(NUM_CORES)
if {$step eq "global"} {
  read_db $::env(ZERO_DEST_DB)
} elseif {$step eq "detailed"} {
  read_db $::env(RESULTS_DIR)/7_1_zero_dest_grt.odb
} else {
  error "zero_dest: ZERO_DEST_STEP must be global or detailed, not '$step'"
}
# Every legalization keeps a free site on either side of each cell, as placement did.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports $::env(OBJECTS_DIR)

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
  puts "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}


# Trace the change's fan-out
# In the RTL, bit 6 of each lane's read data reaches only R0's uop register of that lane, the pop
# counts and the pop offsets of later lanes, and the change moves all of them. The fan-out is
# traced through the logic to its registers, and the ECO stops if it reaches any other register,
# a macro or a port.
proc allowed_endpoint {lane inst_name pin_name} {
  set inst_name [string map {"\\" ""} $inst_name]
  if {$pin_name ne "D"} {
    return 0
  }
  if {[regexp {^core\.stage1\.r0_lane\[(\d+)\]\.uop\[6\]} $inst_name -> owner]} {
    return [expr {$owner == $lane}]
  }
  if {[regexp {^core\.stage1\.r0_lane\[(\d+)\]\.offset_q\[\d\]} $inst_name -> owner]} {
    return [expr {$owner > $lane}]
  }
  return [regexp {^core\.stage1\.(int|fp)_pop_count\[\d\]} $inst_name]
}

set cone_cells {}
set cone_nets {}
set endpoints {}
proc trace_cone {lane start} {
  global cone_cells cone_nets endpoints
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 0} {
      error "zero_dest: lane $lane destination valid reaches port [[lindex [$net getBTerms] 0] getName]"
    }
    dict set cone_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        error "zero_dest: lane $lane destination valid reaches macro [$inst getName]/$pin_name"
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        if {![allowed_endpoint $lane [$inst getName] $pin_name]} {
          error "zero_dest: lane $lane destination valid reaches [$inst getName]/$pin_name,\
            which the change does not move"
        }
        dict set endpoints "[$inst getName]/$pin_name" $iterm
        continue
      }
      dict set cone_cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
}

# Time the change's endpoints
# Slacks are taken in ps at both corners, the worst over the registers that the trace reached.
proc endpoint_pins {} {
  global endpoints
  set pins {}
  foreach name [dict keys $endpoints] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [dict size $endpoints]} {
    error "zero_dest: STA found [llength $pins] of [dict size $endpoints] endpoint pins"
  }
  return $pins
}
proc endpoint_slack {pins} {
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst 1e30
      foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $corner \
                      -group_path_count [llength $pins] -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_ui_sta [get_property $path slack]] * 1e12)}]
      }
      dict set slacks $corner $delay $worst
    }
  }
  return $slacks
}
proc report_endpoints {stage slacks} {
  dict for {corner by_delay} $slacks {
    puts [format "%s: %s endpoints of the change, setup %.1f ps, hold %.1f ps" $stage $corner \
      [dict get $by_delay max] [dict get $by_delay min]]
  }
}

# The database keeps the escapes of the brackets in its names, as the netlist writes them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set lanes 10

# Detailed step
if {$step eq "detailed"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # Route the touched nets
  # As in the timing ECO, the router is handed only the nets without wires
  # (flow/scripts/eco_route.tcl). ROUTE_END_ITER stops each run after the pass of that number.
  set drt_args {}
  if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    lappend drt_args -droute_end_iter $::env(ROUTE_END_ITER)
  }
  source $::env(ECO_ROUTE_TCL)
  eco_detailed_route zero_dest $reports/7_zero_dest_drc.rpt $drt_args

  # Fill the rows
  filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/7_zero_dest.odb
  write_verilog $::env(RESULTS_DIR)/7_zero_dest.v

  # Time the result on a fresh extraction
  # The database is written first, because the extractor re-encodes every net's wires, and a later
  # comparison with the closed database would count them all as rerouted. Each corner reads its
  # own copy of the SPEF with -corner, so that the fast corner is not timed with the slow one's
  # wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_zero_dest.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_corners zero_dest_end
  for {set lane 0} {$lane < $lanes} {incr lane} {
    trace_cone $lane [$block findNet [db_name "core.stage1.queue_dest_valid\[$lane\]"]]
  }
  report_endpoints zero_dest_end [endpoint_slack [endpoint_pins]]
  exit
}

# Find each lane's destination bits
# The queue macros' read data keep their RTL names (queue.lane_bank[L].lane_regfile.read_data),
# and each bit must be driven by its own macro's rdata_out pin.
set uop_bits {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set macro [$block findInst [db_name "queue.lane_bank\[$lane\].lane_regfile.macro"]]
  if {$macro eq "NULL" || [[$macro getMaster] getName] ne "fakeregfile_32x46"} {
    error "zero_dest: lane $lane has no queue macro queue.lane_bank\[$lane\].lane_regfile.macro"
  }
  for {set bit 0} {$bit <= 6} {incr bit} {
    set name "queue.lane_bank\[$lane\].lane_regfile.read_data\[$bit\]"
    set net [$block findNet [db_name $name]]
    set pin [$macro findITerm "rdata_out\[$bit\]"]
    if {$net eq "NULL" || [$pin getNet] ne $net} {
      error "zero_dest: $name is not the net on [$macro getName]/rdata_out\[$bit\]"
    }
    dict set uop_bits $lane $bit $net
  }
}

# Check every load of destination valid
for {set lane 0} {$lane < $lanes} {incr lane} {
  trace_cone $lane [dict get $uop_bits $lane 6]
  puts "zero_dest: lane $lane [[dict get $uop_bits $lane 6] getName]: every load is moved by the change"
}
puts "zero_dest: destination valid reaches [dict size $endpoints] register inputs through\
  [dict size $cone_cells] cells, all in R0 and the prefix counts"
set pins [endpoint_pins]

# Time the closed database
# The finish stage's SPEF beside the database is read for each corner. It is not extracted again
# here, for the same reason as in the detailed step. The touched nets have no extraction until they
# are routed in detail, so the edit is judged on global-route estimates before and after it, and
# the difference is added to the extracted slack. The SDC is read after the SPEF, because its port
# budgets follow the register nearest the mean clock arrival, which moves with the wires.
foreach corner {slow fast} {
  set spef [file dirname $::env(ZERO_DEST_DB)]/6_final_$corner.spef
  if {![file exists $spef]} {
    error "zero_dest: $spef, the parasitics of the closed database, is missing"
  }
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corners zero_dest_start
set slack_start [endpoint_slack $pins]
report_endpoints zero_dest_start $slack_start
estimate_parasitics -global_routing
set slack_before [endpoint_slack $pins]
report_endpoints zero_dest_before $slack_before
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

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

# Gate destination valid in each lane
# Per lane an OR5 of bits [4:0] feeds an OA21 with bit 5, ANDed with bit 6, so the gate gives
# bit6 & |bits[5:0]. Both cells start at the macro's read pins, a third of the way toward the
# old loads, and are legalized below. The gated net takes the RTL's name. The cells are SLVT,
# because the queue macros are clocked about 140 ps after the pop count registers, and the
# gate's two levels then leave those paths only a few ps of setup slack with LVT cells.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set or_master [[ord::get_db] findMaster OR5x1_ASAP7_75t_SL]
set gate_master [[ord::get_db] findMaster OA21x2_ASAP7_75t_SL]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set valid [dict get $uop_bits $lane 6]
  set loads {}
  foreach iterm [$valid getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }

  set pin_x 0
  set pin_y 0
  foreach bit {0 1 2 3 4 5 6} {
    set box [[[dict get $uop_bits $lane $bit] getFirstOutput] getBBox]
    incr pin_x [$box xCenter]
    incr pin_y [$box yCenter]
  }
  set pin_x [expr {$pin_x / 7}]
  set pin_y [expr {$pin_y / 7}]
  set load_x 0
  set load_y 0
  foreach iterm $loads {
    incr load_x [[$iterm getBBox] xCenter]
    incr load_y [[$iterm getBBox] yCenter]
  }
  set x [expr {$pin_x + ($load_x / [llength $loads] - $pin_x) / 3}]
  set y [expr {$pin_y + ($load_y / [llength $loads] - $pin_y) / 3}]

  set any_name [db_name "core.stage1.queue_lane\[$lane\].zero_dest_index"]
  set gated_name [db_name "core.stage1.queue_dest_valid\[$lane\]"]
  set any_net [odb::dbNet_create $block $any_name]
  set gated_net [odb::dbNet_create $block $gated_name]
  set or_cell [odb::dbInst_create $block $or_master "zero_dest_or_$lane"]
  set gate_cell [odb::dbInst_create $block $gate_master "zero_dest_gate_$lane"]
  foreach bit {0 1 2 3 4} pin {A B C D E} {
    [$or_cell findITerm $pin] connect [dict get $uop_bits $lane $bit]
  }
  [$or_cell findITerm Y] connect $any_net
  [$gate_cell findITerm A1] connect $any_net
  [$gate_cell findITerm A2] connect [dict get $uop_bits $lane 5]
  [$gate_cell findITerm B] connect $valid
  [$gate_cell findITerm Y] connect $gated_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach cell [list $or_cell $gate_cell] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set cone_cells [$cell getName] $cell
  }
  foreach net [list $any_net $gated_net] {
    dict set cone_nets [$net getName] $net
  }
  puts "zero_dest: lane $lane [llength $loads] loads moved to $gated_name"
}
global_connect

# Legalize the new and resized cells
# Every cell that was there before, with its master unchanged, is held in place, so that only new
# and resized cells move.
proc legalize {} {
  global block cells_before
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
}
legalize

# Take the wires off every net whose pins changed or moved, and route them globally
# A new or moved cell can take the access points of a neighbour's pins, and the router then stops
# (DRT-1231) on a net that was not touched, so the nets of every cell within a micron of a changed
# cell, in its own row or the rows beside it, lose their wires too.
proc route_touched {} {
  global block cells_before nets_before reports changed_cells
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
    if {$changed} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "zero_dest: [llength $changed_cells] new, moved or resized cells, [dict size $neighbours] cells beside\
    them, [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $reports/7_1_zero_dest_congestion.rpt
  set unguided {}
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "zero_dest: [llength $unguided] touched nets have no global route, first [lindex $unguided 0]"
  }
  puts "zero_dest: every one of the [dict size $touched] touched nets has a global route"
}
route_touched

# Judge what the change breaks
# An endpoint group is broken when the edit lowers its slack and either the estimate itself or the
# extracted slack plus the edit's change on the estimates falls below the margin. The estimate is
# judged too, because the single offset measured before the edit says little about the new nets.
# The repair margin also covers the amount by which the estimates were more hopeful than the
# extraction before the edit. Slew and capacitance are broken when their miss counts grow.
set setup_margin 5
set hold_margin 5
estimate_parasitics -global_routing
set slack_after [endpoint_slack $pins]
report_endpoints zero_dest_edited $slack_after
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "zero_dest: slew misses $slew_before before and $slew_after after the edit,\
  capacitance misses $cap_before and $cap_after"
set broken_setup 0
set broken_hold 0
set setup_repair_margin $setup_margin
set hold_repair_margin $hold_margin
foreach corner {slow fast} {
  foreach delay {max min} margin [list $setup_margin $hold_margin] {
    set before [dict get $slack_before $corner $delay]
    set after [dict get $slack_after $corner $delay]
    set start [dict get $slack_start $corner $delay]
    set expected [expr {$start + $after - $before}]
    puts [format "zero_dest: %s %s expected after detailed routing %.1f ps" $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $expected]
    if {min($expected, $after) >= $margin || $after >= $before} continue
    if {$delay eq "max"} {
      set broken_setup 1
      set setup_repair_margin [expr {max($setup_repair_margin, $margin + $before - $start)}]
    } else {
      set broken_hold 1
      set hold_repair_margin [expr {max($hold_repair_margin, $margin + $before - $start)}]
    }
  }
}
set broken_electrical [expr {$slew_after > $slew_before || $cap_after > $cap_before}]

# Repair only the change's cells and nets
# Every other cell and net is set dont_touch for the repair, so that the misses the closed
# database already had are left to the timing ECO. repair_timing therefore still counts those
# endpoints and ends with RSZ-0062, which is expected. The flags held before are restored after.
if {$broken_setup || $broken_hold || $broken_electrical} {
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held_cells $inst
    } elseif {![dict exists $cone_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held_nets $net
    } elseif {![dict exists $cone_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  # Repair on placement estimates
  # The resizer refuses global-route parasitics once an incremental route has run (EST-0104), so it
  # works on placement estimates, and each margin is raised by the amount by which those are more
  # hopeful than the global-route estimates at the change's endpoints.
  estimate_parasitics -placement
  set slack_placed [endpoint_slack $pins]
  report_endpoints zero_dest_placed $slack_placed
  set setup_gap 0
  set hold_gap 0
  foreach corner {slow fast} {
    set setup_gap [expr {max($setup_gap, [dict get $slack_placed $corner max] - [dict get $slack_after $corner max])}]
    set hold_gap [expr {max($hold_gap, [dict get $slack_placed $corner min] - [dict get $slack_after $corner min])}]
  }
  set setup_repair_margin [expr {$setup_repair_margin + $setup_gap}]
  set hold_repair_margin [expr {$hold_repair_margin + $hold_gap}]
  if {$broken_electrical} {
    repair_design -verbose
  }
  if {$broken_setup} {
    puts [format "zero_dest: setup repair to %.1f ps on placement estimates" $setup_repair_margin]
    repair_timing -setup -setup_margin $setup_repair_margin -verbose
  }
  if {$broken_hold} {
    puts [format "zero_dest: hold repair to %.1f ps on placement estimates" $hold_repair_margin]
    set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_repair_margin -verbose
    set_dont_use $hold_cells
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  global_route -start_incremental
  legalize
  route_touched
  estimate_parasitics -global_routing
  report_endpoints zero_dest_repaired [endpoint_slack $pins]
} else {
  puts "zero_dest: the change breaks no timing, slew or capacitance, nothing to repair"
}

# Report the touched cells
set report [open $reports/7_zero_dest_cells.rpt w]
puts $report "cell master x_um y_um change"
foreach inst $changed_cells {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $cells_before $name]} {
    set change added
  } elseif {[lindex [dict get $cells_before $name] end] ne [[$inst getMaster] getName]} {
    set change "resized from [lindex [dict get $cells_before $name] end]"
  } else {
    set change moved
  }
  puts $report [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $change]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach iterm [[$block findNet [db_name "core.stage1.queue_dest_valid\[$lane\]"]] getITerms] {
    if {![$iterm isOutputSignal]} {
      puts $report "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] - - pin\
        [[$iterm getMTerm] getName] moved to core.stage1.queue_dest_valid\[$lane\]"
    }
  }
}
close $report
puts "zero_dest: [llength $changed_cells] cells touched, listed in $reports/7_zero_dest_cells.rpt"

write_db $::env(RESULTS_DIR)/7_1_zero_dest_grt.odb
