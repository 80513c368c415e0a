# Floorplan and scan check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {status check detail} {
  global failures
  puts [format "%-4s %-22s %s" $status $check $detail]
  if {$status eq "FAIL"} { incr failures }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Outline
set die [$block getDieArea]
set die_west [$die xMin]
set die_south [$die yMin]
set die_east [$die xMax]
set die_north [$die yMax]
set corners [[$block getDieAreaPolygon] getPoints]
set notch_west ""
for {set i 0} {$i < [$corners size]} {incr i} {
  set x [[$corners get $i] getX]
  set y [[$corners get $i] getY]
  if {$x != $die_west && $x != $die_east && $y != $die_south && $y != $die_north} {
    set notch_west $x
    set notch_south $y
  }
}
if {$notch_west eq ""} {
  result FAIL outline "the die is not an L"
} else {
  result PASS outline [format "box %.3f x %.3f um, notch %.3f x %.3f um" [microns $die_east] [microns $die_north] \
    [microns [expr {$die_east - $notch_west}]] [microns [expr {$die_north - $notch_south}]]]
}

# Utilization over the L-shaped core
set core_corners [[$block getCoreAreaPolygon] getPoints]
set twice_area 0.0
for {set i 0} {$i < [$core_corners size]} {incr i} {
  set this [$core_corners get $i]
  set next [$core_corners get [expr {($i + 1) % [$core_corners size]}]]
  set twice_area [expr {$twice_area + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set core_area [expr {abs($twice_area) / 2 / pow([$block getDbUnitsPerMicron], 2)}]
set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  } else {
    lappend cells $inst
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $placed_area / $core_area}]
set detail [format "%.1f%% (%.0f of %.0f um2, cells, taps and macros over the L)" $utilization $placed_area $core_area]
result [expr {$utilization >= 40 && $utilization <= 60 ? "PASS" : "FAIL"}] utilization $detail

# Macros
# Legal orientations keep the M4 supply pins under the M5 straps.
set legal_orientations {R0 MX MY R180}
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $legal_orientations} { lappend problems "$name is [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
  set in_west_arm [expr {[$box xMax] <= $notch_west && [$box yMax] <= $die_north}]
  set in_lower_arm [expr {[$box yMax] <= $notch_south && [$box xMax] <= $die_east}]
  if {[$box xMin] < $die_west || [$box yMin] < $die_south || !($in_west_arm || $in_lower_arm)} {
    lappend problems "$name lies outside the L"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 21} { lappend problems "[llength $macros] macros, 21 planned" }
result [expr {[llength $problems] ? "FAIL" : "PASS"}] macros \
  [expr {[llength $problems] ? [join $problems "; "] : "21 macros, legal orientations, inside the L, no overlap"}]

# Queue pairs
# The queue macros are the register files in the west arm's north band. Neighbours pair up with
# their pin edges facing across a shared channel of at least 8 um.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    return [expr {[$pin xMin] < $middle ? "west" : "east"}]
  }
}
set queue {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [$box yMin] > $notch_south} {
    lappend queue [list [$box xMin] $inst]
  }
}
set queue [lmap entry [lsort -integer -index 0 $queue] {lindex $entry 1}]
set problems {}
if {[llength $queue] != 10} {
  lappend problems "[llength $queue] register files in the north band, 10 planned"
} else {
  foreach {left right} $queue {
    set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
      lappend problems "[$left getName] and [$right getName] do not face each other"
    } elseif {$channel < 8.0} {
      lappend problems "[$left getName] and [$right getName] share a channel of $channel um"
    }
  }
}
result [expr {[llength $problems] ? "FAIL" : "PASS"}] queue_pairs \
  [expr {[llength $problems] ? [join $problems "; "] : "5 mirrored pairs with pin channels of 8 um or more"}]

# Keep-outs
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $halo_x}]
  set east [expr {[$box xMax] + $halo_x}]
  set south [expr {[$box yMin] - $halo_y}]
  set north [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $west && [$cell_box xMin] < $east && [$cell_box yMax] > $south && [$cell_box yMin] < $north} {
      lappend intruders "[$cell getName] in the halo of [$inst getName]"
    }
  }
}
result [expr {[llength $intruders] ? "FAIL" : "PASS"}] keep_outs \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : \
    "no cell within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro"}]

# Pin sides
proc planned_edge {name} {
  switch -regexp -- $name {
    {^decode_} { return north }
    {^dispatch_} { return south }
    {^retire_} { return east }
    {^flush_} { return notch }
    {^(core_clk|core_rst|reg_|scan_)} { return west }
  }
  return none
}
set problems {}
set west_pins {}
set north_pins {}
set lanes {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set box [$bpin getBBox]
  set edge [planned_edge $name]
  switch $edge {
    north { set on_edge [expr {[$box yMax] == $die_north && [$box xMax] <= $notch_west}] }
    south { set on_edge [expr {[$box yMin] == $die_south}] }
    east { set on_edge [expr {[$box xMax] == $die_east && [$box yMax] <= $notch_south}] }
    west { set on_edge [expr {[$box xMin] == $die_west}] }
    notch {
      set on_edge [expr {([$box xMax] == $notch_west && [$box yMin] >= $notch_south) ||
        ([$box yMin] == $notch_south && [$box xMin] >= $notch_west)}]
    }
    default { set on_edge 0 }
  }
  if {!$on_edge} {
    lappend problems "$name is not on the $edge edge"
    continue
  }
  set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {$edge eq "west"} { lappend west_pins [list $along $name] }
  if {$edge eq "north"} { lappend north_pins [list $along $name] }
  if {[regexp {^(decode|dispatch)_(uop|lane_valid)\[(\d+)\]$} $name -> bus field bit]} {
    set width [expr {$field eq "lane_valid" ? 1 : ($bus eq "decode" ? 46 : 78)}]
    set lane [expr {$bit / $width}]
    if {![dict exists $lanes $bus $lane]} {
      dict set lanes $bus $lane [list $along $along]
    } else {
      lassign [dict get $lanes $bus $lane] low high
      dict set lanes $bus $lane [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
    }
  }
}
foreach bus {decode dispatch} {
  for {set lane 1} {$lane < 10} {incr lane} {
    if {![dict exists $lanes $bus $lane] || ![dict exists $lanes $bus [expr {$lane - 1}]]} continue
    if {[lindex [dict get $lanes $bus [expr {$lane - 1}]] 1] >= [lindex [dict get $lanes $bus $lane] 0]} {
      lappend problems "$bus lane $lane is not east of lane [expr {$lane - 1}]"
    }
  }
}
set west_from_north [lmap entry [lsort -integer -decreasing -index 0 $west_pins] {lindex $entry 1}]
set north_from_west [lmap entry [lsort -integer -index 0 $north_pins] {lindex $entry 1}]
if {[lrange $west_from_north 0 1] ne {core_rst reg_ack}} {
  lappend problems "the west edge does not start with core_rst and reg_ack at its north end"
}
if {[lindex $north_from_west 0] ne "decode_ready"} {
  lappend problems "decode_ready is not at the west end of the north edge"
}
result [expr {[llength $problems] ? "FAIL" : "PASS"}] pin_sides \
  [expr {[llength $problems] ? "[llength $problems] misses, first [lindex $problems 0]" : \
    "$signal_ports ports on their planned edges, decode and dispatch in lane order"}]

# Scan flops
# The spare groups' flops (spare_<group>_flop) are kept out of the chains, with SE and SI tied off.
set plain {}
set scan_flops {}
set spare_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend plain $inst
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
result [expr {[llength $plain] || ![llength $scan_flops] ? "FAIL" : "PASS"}] scan_flops \
  [expr {[llength $plain] ? "[llength $plain] plain flops, first [[lindex $plain 0] getName]" : \
    "[llength $scan_flops] flops, all scan flops, and [llength $spare_flops] spare flops"}]

# Scan enable reaches every scan flop through buffers or pairs of inverters
proc driver_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {$inversions % 2 ? "" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} { return "" }
    if {$kind eq "INV"} { incr inversions }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set detached {}
foreach inst $scan_flops {
  if {[driver_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend detached [$inst getName] }
}
result [expr {[llength $detached] ? "FAIL" : "PASS"}] scan_enable \
  [expr {[llength $detached] ? "[llength $detached] scan flops off scan_en, first [lindex $detached 0]" : \
    "SE of every scan flop is driven from scan_en"}]

# Scan chains
# The chains are stitched by location after global placement. Until then every SI is open.
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  result SKIP scan_chains "not stitched yet ([llength $scan_flops] SI pins open)"
} elseif {$stitched < [llength $scan_flops]} {
  result FAIL scan_chains "$stitched of [llength $scan_flops] SI pins connected"
} else {
  # Follow each chain from its scan_in port through QN to SI, across buffers, inverters and the
  # hold cells that hold repair puts on the shift paths
  # A QN net also feeds functional logic, so only SI pins and scan_out ports count as chain sinks.
  proc chain_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend sinks [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB[1-4]xp67)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
          }
        }
      }
    }
    return $sinks
  }
  set lengths {}
  set visited 0
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] is missing"
      continue
    }
    set sinks [chain_sinks [$port getNet]]
    set length 0
    while {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "flop" && $length <= [llength $scan_flops]} {
      if {[lindex $sinks 0 1] in $spare_flops} {
        lappend broken "chain $chain takes in [[lindex $sinks 0 1] getName]"
      }
      incr length
      set sinks [chain_sinks [[[lindex $sinks 0 1] findITerm QN] getNet]]
    }
    if {[llength $sinks] != 1 || [lindex $sinks 0 1] ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends after $length flops at [join $sinks]"
    }
    lappend lengths $length
    incr visited $length
  }
  set shortest [tcl::mathfunc::min {*}[concat $lengths 0]]
  set longest [tcl::mathfunc::max {*}[concat $lengths 0]]
  if {[llength $lengths] == 16} { set shortest [tcl::mathfunc::min {*}$lengths] }
  if {$visited != [llength $scan_flops]} {
    lappend broken "chains hold $visited of [llength $scan_flops] scan flops"
  }
  if {$longest - $shortest > 1} {
    lappend broken "lengths from $shortest to $longest"
  }
  result [expr {[llength $broken] ? "FAIL" : "PASS"}] scan_chains \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] "; "] : "16 chains of $shortest to $longest flops from scan_in to scan_out"}]
}

# SLVT share of the placed cells, at most 32%
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$share <= 32.0 && $cells ? "PASS" : "FAIL"}] slvt_share \
  [format "%.1f%% (%d of %d cells)" $share $slvt $cells]

# Routing layers
# The flow's settings route signals and clocks on M1 to M7, and M8 and M9 carry only the grid.
set problems {}
set layer_order {M1 M2 M3 M4 M5 M6 M7}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($setting)] || $::env($setting) ni $layer_order} {
    lappend problems "$setting is [expr {[info exists ::env($setting)] ? $::env($setting) : "unset"}]"
  }
}
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $layer_order} {
        lappend problems "port [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend problems "special net [$net getName] is not a supply"
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { dict set grid_layers [[$shape getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $grid_layers $layer]} { lappend problems "the grid has no $layer straps" }
}
result [expr {[llength $problems] ? "FAIL" : "PASS"}] routing_layers \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : \
    "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply wires on [lsort [dict keys $grid_layers]]"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: passed"
