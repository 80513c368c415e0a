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

# Balance the leaves
# The tree builder balances the clock gates' subtrees against the free branches only coarsely: in
# run B2 the leaf nets' mean arrivals lay from 70 ps before the registers' mean to 60 ps after it
# (placement parasitics, slow corner), which both costs hold buffers and puts port registers
# outside sign-off's window of 62.5 ps around the mean. The late leaves are left as they are, and
# every leaf more than 12 ps earlier than the first round's mean plus 20 ps gets one BUFx2 ahead
# of its buffer in each of six rounds; a leaf more than 20 ps late loses a delay buffer of an
# earlier round. Each round legalizes first and is timed afresh: timed before legalization, as
# in B3, chains of these buffers were spread up to 40 um apart by the legalizer and came out
# twice as slow, leaving 153 registers over 470 ps. Moving late leaves up the tree instead
# loaded the upper nets and made other leaves later still (up to 122 ps late in a trial).
set_propagated_clock [all_clocks]
proc leaf_groups {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    set driver NULL
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      } else {
        incr others
      }
    }
    if {[llength $pins] == 0 || $others > 0 || $driver eq "NULL"} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lappend groups [list $net $driver $pins]
  }
  return $groups
}
proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
set skew_index 0
set groups [leaf_groups]
for {set round 1} {$round <= 6} {incr round} {
  # Legalize first, so that each round times the delay buffers where they will stay
  detailed_placement
  estimate_parasitics -placement
  set all_pins {}
  foreach group $groups { lappend all_pins {*}[lindex $group 2] }
  set mean [pins_mean $all_pins]
  if {$round == 1} { set target [expr {$mean + 20.0}] }
  set delayed 0
  set removed 0
  set low 0.0
  set high 0.0
  foreach group $groups {
    lassign $group net driver pins
    set error [expr {[pins_mean $pins] - $target}]
    set low [expr {min($low, $error)}]
    set high [expr {max($high, $error)}]
    if {$error > 20.0} {
      # Take back a delay buffer of an earlier round where the leaf has overshot
      set input_net [[$driver findITerm A] getNet]
      set skew_buffer NULL
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_skew_* [[$iterm getInst] getName]]} {
          set skew_buffer [$iterm getInst]
        }
      }
      if {$skew_buffer ne "NULL"} {
        set upstream [[$skew_buffer findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $upstream
        odb::dbInst_destroy $skew_buffer
        odb::dbNet_destroy $input_net
        incr removed
      }
      continue
    }
    if {$error >= -12.0} continue
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "clkbuf_skew_$skew_index" -net_name "clknet_skew_$skew_index"
    [[$driver findITerm A] getNet] setSigType CLOCK
    incr skew_index
    incr delayed
  }
  puts [format "cts: leaf balance round %d: register mean %.1f ps, leaves %+.1f to %+.1f ps from %.1f; %d delayed, %d taken back" \
    $round $mean $low $high $target $delayed $removed]
}
detailed_placement
estimate_parasitics -placement

# Hang the macros on the register tree
# Each macro gets a leaf buffer of its own beside it, driven by the ungated tree net that brings
# its clock pins nearest the registers' mean arrival. The arrival at a macro is predicted as the
# net's own, plus about 28 ps for the buffer, plus 0.6 ps for each um of wire from the net's
# nearest load (M5 estimate); the choice is then corrected twice by each macro's measured error.
# No net takes more than two macro buffers.
# Hung on the nets that feed leaf buffers, as in the first pass, the macros took the arrival of
# the clock gates' inputs (215 to 370 ps at the slow corner, against a register mean of 380), and
# hold repair filled the gap with 9,068 buffers. Hung on nets at the mean arrival less a buffer
# but far away, they came 20 to 97 ps late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc ungated_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend nets {*}[ungated_tree_nets $output] }
  }
  return $nets
}
proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  return ""
}
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
proc macro_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set register_mean [mean_register_arrival]
foreach item $macro_clocks {
  lassign $item iterm root_name
  break
}
set candidates {}
foreach net [ungated_tree_nets [$block findNet $root_name]] {
  set pin [net_driver_pin $net]
  if {$pin eq ""} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 0} continue
  lappend candidates [list $net [get_property $pin arrival_max_rise] $loads]
}
puts [format "cts: register mean arrival %.1f ps, %d ungated tree nets to hang macros on" \
  $register_mean [llength $candidates]]
set macro_pins {}
foreach item $macro_clocks {
  lassign $item iterm root_name
  dict lappend macro_pins [$iterm getInst] $iterm
}

# Pick the net whose predicted arrival at (x, y) lies nearest the target
# A distance term of 0.05 ps per um breaks ties towards shorter wires.
proc pick_net {x y target} {
  global candidates taken
  set best {}
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival loads
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
    set distance -1
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set d [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
      if {$distance < 0 || $d < $distance} { set distance $d }
    }
    set predicted [expr {$arrival + 28.0 + 0.6 * $distance}]
    set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
    if {$best eq {} || $cost < $best_cost} {
      set best [list $net $predicted $distance]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "cts: no ungated tree net left to hang a macro on"
  }
  return $best
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taken {}
set hung {}
set index 0
dict for {inst iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [pick_net $x $y $register_mean] net predicted distance
  dict incr taken [$net getName]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set leaf [odb::dbNet_create $block "clknet_macro_$index"]
  $leaf setSigType CLOCK
  $buffer setLocation [expr {max($x - 2000, [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  dict set hung [$inst getName] [list $buffer $net $predicted $x $y $iterms]
  incr index
}

# Correct each macro by its measured error
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name item} $hung {
    lassign $item buffer net predicted x y iterms
    set error [expr {[macro_arrival $iterms] - $predicted}]
    set actual [macro_arrival $iterms]
    if {abs($actual - $register_mean) <= 15.0} continue
    dict incr taken [$net getName] -1
    lassign [pick_net $x $y [expr {$register_mean - $error}]] new_net new_predicted distance
    dict incr taken [$new_net getName]
    if {$new_net eq $net} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $new_net
    dict set hung $name [list $buffer $new_net [expr {$new_predicted + $error}] $x $y $iterms]
    incr moved
  }
  puts "cts: round $round moved $moved macro buffers"
}
estimate_parasitics -placement
dict for {name item} $hung {
  lassign $item buffer net predicted x y iterms
  puts [format "cts: %s on its own buffer from %s, clock at %.1f ps (register mean %.1f)" \
    $name [$net getName] [macro_arrival $iterms] $register_mean]
}
global_connect
estimate_parasitics -placement
repair_clock_nets

# Legalize the tree, then fix it in place
# In B4 the legalizations after hold repair moved the balanced delay buffers again (port
# registers 102 ps after the mean at global route, against 460 ps at most here). Every cell that
# drives a clock net is therefore FIRM from here on.
detailed_placement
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
repair_timing -hold -hold_margin 15 -verbose
set_dont_use $hold_cells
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
