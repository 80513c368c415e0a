# Seacoast-REN floorplan

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Size the outline
# The outline is an L: a box of width by height minus the northeast notch, 0.4 of each. The box is
# sized for 46% utilization over the L-shaped core from the frozen RTL's placed database (cells,
# taps and macros), as the specification's section "RTL freeze and outline" states.
set width 187.88
set height 187.88
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_west $margin_x
set core_south $margin_y
set core_east [expr {$core_west + [snap [expr {$width - 2 * $margin_x}] $site_width]}]
set core_north [expr {$core_south + [snap [expr {$height - 2 * $margin_y}] $row_height]}]
set notch_west [expr {$core_west + [snap [expr {0.6 * $width - 2 * $margin_x}] $site_width]}]
set notch_south [expr {$core_south + [snap [expr {0.6 * $height - 2 * $margin_y}] $row_height]}]
set die_east [expr {$core_east + $margin_x}]
set die_north [expr {$core_north + $margin_y}]
set die_notch_west [expr {$notch_west + $margin_x}]
set die_notch_south [expr {$notch_south + $margin_y}]

# Create the L-shaped die and core
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_east 0 $die_east $die_notch_south $die_notch_west $die_notch_south \
    $die_notch_west $die_north 0 $die_north] \
  -core_area [list $core_west $core_south $core_east $core_south $core_east $notch_south \
    $notch_west $notch_south $notch_west $core_north $core_west $core_north]
source $::env(MAKE_TRACKS)

# Macro queries
# Walk back from a pin through its drivers to the nearest ports. A port behind an inverter or a
# buffer on a visited net counts too, since a flop's QN reaches its port through one. Nets with
# many loads (clocks, enables, resets) are not followed.
proc ports_behind {iterm depth} {
  set nets [list [$iterm getNet]]
  set seen {}
  for {set level 0} {$level <= $depth} {incr level} {
    set found {}
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[llength [$net getITerms]] > 8} continue
      foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              foreach bterm [[$output getNet] getBTerms] { lappend found [$bterm getName] }
            }
          }
        }
        if {![$pin isOutputSignal]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    if {[llength $found]} { return $found }
    set nets $next
  }
  return {}
}

# Lane of a port bit on the decode or dispatch bus
proc port_lane {name} {
  if {[regexp {^decode_uop\[(\d+)\]$} $name -> bit]} { return [list decode [expr {$bit / 46}]] }
  if {[regexp {^dispatch_uop\[(\d+)\]$} $name -> bit]} { return [list dispatch [expr {$bit / 78}]] }
  if {[regexp {^(decode|dispatch)_lane_valid\[(\d+)\]$} $name -> bus lane]} { return [list $bus $lane] }
  return {}
}

# Most frequent side and lane behind the write data pins of a macro
proc write_data_lane {inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^wdata_in\[} [[$iterm getMTerm] getName]]} continue
    foreach port [ports_behind $iterm 4] {
      set lane [port_lane $port]
      if {[llength $lane]} { dict incr votes $lane }
    }
  }
  if {![dict size $votes]} { return {} }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Sort the macros by role
set queue {}
set log {}
set freelist {}
set checkpoint {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeregfile_32x46 {
      lassign [write_data_lane $inst] side lane
      if {$side eq "decode"} {
        dict set queue $lane $name
      } elseif {$side eq "dispatch"} {
        dict set log [expr {$lane / 2}] $name
      } else {
        error "floorplan: $name is fed by neither the decode nor the dispatch lanes"
      }
    }
    fakeregfile_64x64 {
      if {![regexp {(int|fp)[^.]*\..*(even|odd)} $name -> class parity]} {
        error "floorplan: $name names no class and ring half"
      }
      dict set freelist $class $parity $name
    }
    fakeram7_64x256 {
      if {![regexp {(int|fp)} [lindex [split $name .] end-1] -> class]} {
        error "floorplan: $name names no class"
      }
      dict set checkpoint $class $name
    }
  }
}
if {[dict size $queue] != 10 || [dict size $log] != 5 || [dict size $checkpoint] != 2 ||
    [llength [dict keys [dict get $freelist int]]] != 2 || [llength [dict keys [dict get $freelist fp]]] != 2} {
  error "floorplan: expected 10 queue, 5 log, 4 free-list and 2 checkpoint macros"
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set regfile_width 6.080
set regfile_height 16.800
set ring_width 8.360
set ring_height 28.000
set checkpoint_width 33.250
set checkpoint_height 46.800
# Stacked macros keep 0.5 um apart and clear the arm's edges by 0.1 um, because place_macro
# moves each one onto the M4 track grid.
set pin_channel 8.0
set stack_gap 0.5

# Place the queue macros
# Five mirrored pairs in lane order across the north band of the west arm. Each pair turns its
# pin edges toward a shared channel, and neighbouring pairs stand back to back.
set channel [expr {($notch_west - $core_west - 10 * $regfile_width) / 5}]
if {$channel < $pin_channel} {
  error "floorplan: the west arm leaves a pin channel of $channel um, below $pin_channel um"
}
set queue_top [expr {$core_north - [snap 5.4 $row_height]}]
set queue_south [expr {$queue_top - $regfile_height}]
for {set pair 0} {$pair < 5} {incr pair} {
  set x [expr {$core_west + $pair * (2 * $regfile_width + $channel)}]
  place [dict get $queue [expr {2 * $pair}]] $x $queue_south MY
  place [dict get $queue [expr {2 * $pair + 1}]] [expr {$x + $regfile_width + $channel}] $queue_south R0
}

# Place the checkpoint macros
# Stacked against the east edge of the west arm below the queue band, pins facing west to the map.
set checkpoint_x [expr {$notch_west - $checkpoint_width}]
set checkpoint_top [expr {$queue_south - 10.0}]
place [dict get $checkpoint int] $checkpoint_x [expr {$checkpoint_top - $checkpoint_height}] R0
place [dict get $checkpoint fp] $checkpoint_x [expr {$checkpoint_top - 2 * $checkpoint_height - $stack_gap}] R0

# Place the free-list macros
# Two columns, one per class, at the west end of the lower arm next to the junction. Both face
# west toward the windows and the tag selection.
set ring_top [expr {$notch_south - 0.1}]
foreach class {int fp} column {0 1} {
  set x [expr {$notch_west + $pin_channel + $column * ($ring_width + $pin_channel)}]
  place [dict get $freelist $class even] $x [expr {$ring_top - $ring_height}] R0
  place [dict get $freelist $class odd] $x [expr {$ring_top - 2 * $ring_height - $stack_gap}] R0
}

# Place the log macros
# A row in lane order above the dispatch band at the east end of the lower arm: two mirrored
# pairs and the last macro on its own, facing west.
set log_south [expr {$core_south + [snap 8.0 $row_height]}]
set x [expr {$core_east - $regfile_width}]
place [dict get $log 4] $x $log_south R0
set x [expr {$x - $pin_channel - $regfile_width}]
place [dict get $log 3] $x $log_south R0
set x [expr {$x - $pin_channel - $regfile_width}]
place [dict get $log 2] $x $log_south MY
set x [expr {$x - $regfile_width}]
place [dict get $log 1] $x $log_south R0
set x [expr {$x - $pin_channel - $regfile_width}]
place [dict get $log 0] $x $log_south MY

# Check the macros against the L and each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach edge {core_west core_south core_east core_north notch_west notch_south} {
  set limit($edge) [ord::microns_to_dbu [set $edge]]
}
foreach inst $macros {
  set box [$inst getBBox]
  set in_west_arm [expr {[$box xMin] >= $limit(core_west) && [$box xMax] <= $limit(notch_west) &&
    [$box yMin] >= $limit(core_south) && [$box yMax] <= $limit(core_north)}]
  set in_lower_arm [expr {[$box xMin] >= $limit(core_west) && [$box xMax] <= $limit(core_east) &&
    [$box yMin] >= $limit(core_south) && [$box yMax] <= $limit(notch_south)}]
  if {!$in_west_arm && !$in_lower_arm} {
    error "floorplan: [$inst getName] lies outside the L-shaped core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# Place the pins
# Each group is spread evenly along its edge, lane by lane. Pins sit just inside the die, on
# M5 on the north and south edges and on M4 on the others.
proc place_pins_along {names edge from to} {
  global die_east die_north die_notch_west
  set depth 0.192
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    incr index
    switch $edge {
      north { set layer M5; set x $along; set y [expr {$die_north - $depth / 2}] }
      south { set layer M5; set x $along; set y [expr {$depth / 2}] }
      west { set layer M4; set x [expr {$depth / 2}]; set y $along }
      east { set layer M4; set x [expr {$die_east - $depth / 2}]; set y $along }
      notch_west { set layer M4; set x [expr {$die_notch_west - $depth / 2}]; set y $along }
    }
    if {$layer eq "M5"} {
      set x [expr {0.012 + [snap [expr {$x - 0.012}] 0.048]}]
      set size [list 0.024 $depth]
    } else {
      set y [expr {0.012 + [snap [expr {$y - 0.012}] 0.048]}]
      set size [list $depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Decode pins on the north edge of the west arm, lane 0 westmost
set decode_pins {decode_ready decode_valid}
for {set lane 0} {$lane < 10} {incr lane} {
  lappend decode_pins "decode_lane_valid\[$lane\]"
  for {set bit 0} {$bit < 46} {incr bit} { lappend decode_pins "decode_uop\[[expr {46 * $lane + $bit}]\]" }
}
place_pins_along $decode_pins north 1.0 [expr {$die_notch_west - 1.0}]

# Dispatch pins on the south edge, lanes west to east
set dispatch_pins {dispatch_valid dispatch_credit}
for {set lane 0} {$lane < 10} {incr lane} {
  lappend dispatch_pins "dispatch_lane_valid\[$lane\]"
  for {set bit 0} {$bit < 78} {incr bit} { lappend dispatch_pins "dispatch_uop\[[expr {78 * $lane + $bit}]\]" }
}
place_pins_along $dispatch_pins south 1.0 [expr {$die_east - 1.0}]

# Retire pins mid-way up the east edge of the lower arm
set retire_middle [expr {$die_notch_south / 2}]
place_pins_along [bus retire_count 2] east [expr {$retire_middle - 0.5}] [expr {$retire_middle + 0.5}]

# Flush pins on the west edge of the notch, beside the checkpoint macros
place_pins_along [concat flush_valid [bus flush_checkpoint 6] [bus flush_lane 4]] notch_west \
  [expr {$die_notch_south + 2.0}] [expr {$die_notch_south + 12.0}]

# Reset and register port at the north end of the west edge, next to decode_ready
set register_pins [concat core_rst reg_ack reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32]]
place_pins_along $register_pins west [expr {$die_north - 1.0}] [expr {$die_north - 40.0}]

# Clock mid-way down the west edge, scan below it
place_pins_along core_clk west [expr {$die_north / 2}] [expr {$die_north / 2}]
place_pins_along [concat scan_en [bus scan_in 16] [bus scan_out 16]] west \
  [expr {$die_north / 2 - 10.0}] [expr {$die_north / 2 - 40.0}]

# Check that every port has its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no planned edge"
  }
}

# Cut the rows and insert taps
# Rows are cut 2 um around each macro. Row pieces narrower than 12 um are dropped, because no
# pair of M9 straps would cross them. The pin channels between macros are left to routing.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 12

# Report the utilization over the L-shaped core
set core_area [expr {($core_east - $core_west) * ($notch_south - $core_south) +
  ($notch_west - $core_west) * ($core_north - $notch_south)}]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    incr flops
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
foreach line [list \
  [format "die box           %.3f x %.3f um" $die_east $die_north] \
  [format "notch             %.3f x %.3f um" [expr {$die_east - $die_notch_west}] [expr {$die_north - $die_notch_south}]] \
  [format "core area (L)     %.1f um2" $core_area] \
  [format "cells and taps    %.1f um2" $cell_area] \
  [format "macros            %.1f um2" $macro_area] \
  [format "flops             %d" $flops] \
  [format "scan growth       %.1f um2" $scan_growth] \
  [format "utilization       %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  [format "with scan flops   %.1f %%" [expr {100 * ($cell_area + $macro_area + $scan_growth) / $core_area}]]] {
  puts "floorplan: $line"
  puts $report $line
}
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
