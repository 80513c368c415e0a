# Seacoast-REN clock report

# The database is named by CLOCK_REPORT_DB. Each corner is timed in a session of its own, as
# sign-off does, so the script reads one corner, CLOCK_REPORT_CORNER (slow or fast).
set database $::env(CLOCK_REPORT_DB)
set corner $::env(CLOCK_REPORT_CORNER)
set_thread_count $::env(NUM_CORES)
read_db $database
set block [ord::get_db_block]

# Read the corner
set libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
source $::env(SET_RC_TCL)

# Load parasitics
# A routed database is read with its extracted SPEF, before the constraints as sign-off reads them.
# A placed one gets estimated wires, which need the clock defined first.
set spef [file join [file dirname $database] 6_final_$corner.spef]
set routed [expr {[string match *6_final* $database] && [file exists $spef]}]
if {$routed} {
  read_spef $spef
  set parasitics "extracted ($spef)"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {!$routed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: $database at the $corner corner, parasitics $parasitics"

# Collect the clock pins
# Registers are the scan flops. Clock gates are left out, because they are no sinks of the tree,
# and so are the spare cells (spare_*), whose flops have no clock.
set register_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
        lappend macro_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  } elseif {[string match SDFH* [$master getName]] && ![string match spare_* [$inst getName]]} {
    lappend register_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}

# Find the port registers
# A port register is a flop whose data comes from an input port, or whose output reaches an
# output port, through buffers and inverters only. The clock, scan enable and scan ports are left
# out, because they reach every flop or only the chains.
proc through_buffers {iterm direction} {
  set found {}
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [list $inst]
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return {}
  }
  foreach other [$inst getITerms] {
    if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
    if {$direction eq "forward" && [$other isOutputSignal]} {
      foreach load [[$other getNet] getITerms] {
        if {[$load isInputSignal]} { lappend found {*}[through_buffers $load forward] }
      }
    } elseif {$direction eq "backward" && [$other isInputSignal]} {
      foreach driver [[$other getNet] getITerms] {
        if {[$driver isOutputSignal]} { lappend found {*}[through_buffers $driver backward] }
      }
    }
  }
  return $found
}
set port_flops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(core_clk|scan_en|scan_in|scan_out)} $name] || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      foreach flop [through_buffers $iterm forward] { dict set port_flops [$flop getName] 1 }
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      foreach flop [through_buffers $iterm backward] { dict set port_flops [$flop getName] 1 }
    }
  }
}
foreach name [dict keys $port_flops spare_*] { dict unset port_flops $name }
set port_pins [lmap name [dict keys $port_flops] { get_pins -of_objects [get_cells $name] -filter "name == CLK" }]

# Measure the arrivals
# The arrival of the rising clock edge at each pin is its insertion delay, the late one for
# setup and the early one for hold.
proc arrivals {pins side} {
  lmap pin $pins { expr {[get_property $pin arrival_${side}_rise] * 1.0} }
}
proc summary {title pins {sides {max min}}} {
  if {[llength $pins] == 0} {
    return [format "%-16s %6d %8s %8s %8s %8s %8s" $title 0 - - - - -]
  }
  set late [arrivals $pins [lindex $sides 0]]
  set early [arrivals $pins [lindex $sides end]]
  set minimum [tcl::mathfunc::min {*}$early]
  set maximum [tcl::mathfunc::max {*}$late]
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $pins])}]
  set spread [expr {max($maximum - $mean, $mean - $minimum)}]
  return [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $title [llength $pins] $minimum $mean $maximum \
    [expr {$maximum - $minimum}] $spread]
}

# Print the tables
# Times are in ps. Skew is the latest arrival less the earliest one, and the last column is the
# largest distance of any arrival from the group's mean.
# The first table is timed as the SDC times paths: its on-chip variation derates make late
# arrivals 5% slower and early ones 5% faster (10% on the macros), and early arrivals are faster
# than late ones even without derates, since the early analysis carries the smaller slews from the
# clock port on. These are the arrivals that setup (late) and hold (early) see, and the mean is
# that of both.
# The second table takes the derates off and gives each pin one arrival, its late one: the tree's
# own insertion delay and spread. Each late arrival with the derates is checked to be 3 to 7% above
# the one without them (the derate is 5%, and the clock port's own delay is not derated), so that a
# derate left on stops the report.
# The port registers here are those that reach a port through buffers and inverters only. The
# specification's bar on their spread (5% of the period from the mean) is judged by sign-off's
# clock check, over the registers that it finds on port paths, and not by this report.
proc print_table {title sides} {
  global register_pins macro_pins port_pins
  puts "clock_report: $title"
  puts [format "%-16s %6s %8s %8s %8s %8s %8s" "clock pins" count earliest mean latest skew "from mean"]
  puts [summary registers $register_pins $sides]
  puts [summary macros $macro_pins $sides]
  puts [summary "registers+macros" [concat $register_pins $macro_pins] $sides]
  puts [summary "port registers" $port_pins $sides]
}
print_table "late and early arrivals with the SDC's on-chip variation derates" {max min}
set pins [concat $register_pins $macro_pins]
set derated [arrivals $pins max]
unset_timing_derate
set low 1e9
set high 0
set widest 0
foreach pin $pins late_derated $derated {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set widest [expr {max($widest, $late - $early)}]
  set ratio [expr {$late_derated / $late}]
  set low [expr {min($low, $ratio)}]
  set high [expr {max($high, $ratio)}]
  if {$ratio < 1.03 || $ratio > 1.07} {
    error "clock_report: [get_full_name $pin] arrives at $late_derated ps with the derates and $late without them"
  }
}
puts [format "clock_report: derated late arrivals are %.3f to %.3f times those without derates" $low $high]
puts [format "clock_report: without derates, early arrivals lie up to %.1f ps before late ones" $widest]
print_table "late arrivals without derates" {max}

# Trace the tree from the clock port
# Each cell that drives a net reached from core_clk through cells other than registers and
# macros is put in one level of the tree that flow/scripts/cts.tcl builds, by its name. A cell of
# no known level, or one hung below a level other than the one expected, stops the report.
set port_net [[$block findBTerm core_clk] getNet]
set clock_nets [dict create [$port_net getName] 1]
set tree_cells {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]} continue
    dict set tree_cells [$inst getName] $inst
    foreach other [$inst getITerms] {
      set load [$other getNet]
      if {![$other isOutputSignal] || $load eq "NULL" || [dict exists $clock_nets [$load getName]]} continue
      dict set clock_nets [$load getName] 1
      lappend pending $load
    }
  }
}

proc clock_input {inst} {
  global clock_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  error "clock_report: [$inst getName] has no clock input"
}
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "clock_report: [$inst getName] drives no net"
}

# Sort the cells into levels
# The trunk buffers are numbered from the bottom up (clkbuf_trunk_1_* drive the trunk's sinks), so
# the trunk is listed from its highest number down. A leaf buffer is a macro leaf if it drives
# macro clock pins, and a register leaf if it drives register clock pins.
set level_of [dict create]
set members [dict create]
dict for {name inst} $tree_cells {
  set master [[$inst getMaster] getName]
  if {$name eq "clkbuf_root"} {
    set level root
  } elseif {[regexp {^clkbuf_trunk_([0-9]+)_[0-9]+$} $name -> number]} {
    set level "trunk $number"
  } elseif {[string match ICG* $master]} {
    set level "clock gates"
  } elseif {[string match clkbuf_free_* $name]} {
    set level "free drivers"
  } elseif {[string match clkbuf_pad_* $name]} {
    set level "pads"
  } elseif {[string match clkbuf_leaf_* $name]} {
    set kinds {}
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock]} {
        dict set kinds "macro leaves" 1
      } elseif {[string match SDFH* [$load getName]]} {
        dict set kinds "register leaves" 1
      } else {
        dict set kinds other 1
      }
    }
    if {[dict size $kinds] != 1 || [dict exists $kinds other]} {
      error "clock_report: $name drives [join [dict keys $kinds] { and }], not macros or registers alone"
    }
    set level [lindex [dict keys $kinds] 0]
  } else {
    error "clock_report: $name ($master) drives a clock net but is in no level of the tree"
  }
  dict set level_of $name $level
  dict lappend members $level $inst
}
set top 0
foreach level [dict keys $members {trunk *}] { set top [expr {max($top, [lindex $level 1])}] }
if {$top == 0} {
  error "clock_report: the tree has no trunk buffer (clkbuf_trunk_*)"
}
set tree_levels [list root]
for {set number $top} {$number >= 1} {incr number -1} { lappend tree_levels "trunk $number" }
lappend tree_levels "clock gates" "free drivers" "macro leaves" "register leaves"
foreach level $tree_levels {
  if {![dict exists $members $level]} {
    error "clock_report: the tree's level $level is empty"
  }
}
if {[dict exists $members pads]} { lappend tree_levels pads }

# Check each level's parent
set parents [dict create root port "trunk $top" root "clock gates" {{trunk 1}} "free drivers" {{trunk 1}} \
  "macro leaves" {{trunk 1}} "register leaves" {{clock gates} {free drivers}} \
  "register pins" {{register leaves}} "macro pins" {{macro leaves}}]
for {set number 1} {$number < $top} {incr number} { dict set parents "trunk $number" [list "trunk [expr {$number + 1}]"] }
# A pad buffer delays one branch and is passed through here, so that the branch keeps its parent.
proc parent_level {net} {
  global level_of
  if {[llength [$net getBTerms]]} { return port }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[string match clkbuf_pad_* $name]} { return [parent_level [[[$iterm getInst] findITerm A] getNet]] }
      return [expr {[dict exists $level_of $name] ? [dict get $level_of $name] : $name}]
    }
  }
  return undriven
}
foreach level $tree_levels {
  if {$level eq "pads"} continue
  foreach inst [dict get $members $level] {
    set parent [parent_level [[clock_input $inst] getNet]]
    if {$parent ni [dict get $parents $level]} {
      error "clock_report: [$inst getName] ($level) is driven by $parent, not by [join [dict get $parents $level] { or }]"
    }
  }
}
set sink_counts [dict create "register pins" 0 "macro pins" 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set level "macro pins"
    set iterms [lmap name {clk wclk rclk} { $inst findITerm $name }]
  } elseif {[string match SDFH* [$master getName]] && ![string match spare_* [$inst getName]]} {
    set level "register pins"
    set iterms [list [$inst findITerm CLK]]
  } else {
    continue
  }
  foreach iterm $iterms {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set parent [parent_level [$iterm getNet]]
    if {$parent ni [dict get $parents $level]} {
      error "clock_report: [$inst getName]/[[$iterm getMTerm] getName] is driven by $parent, not by [dict get $parents $level]"
    }
    dict incr sink_counts $level
  }
}
dict for {level count} $sink_counts {
  if {$count == 0} {
    error "clock_report: the tree has no $level"
  }
}

# Measure the wires
# A routed net is measured along its wires' center lines, and an unrouted one by the half
# perimeter of its pins.
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} { incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
      set last [list $x $y]
    }
  }
  return $length
}
proc pin_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set wire_kinds [dict create routed 0 estimated 0]
proc net_length {net} {
  global wire_kinds
  if {[$net getWire] ne "NULL"} {
    dict incr wire_kinds routed
    return [routed_length [$net getWire]]
  }
  dict incr wire_kinds estimated
  return [pin_perimeter $net]
}

# Summarize each level
# Arrivals are the late ones without derates, at the cells' output pins, or at the clock pins
# themselves for the sinks. Capacitance is OpenSTA's for the nets a level drives, at this corner.
proc short_master {name} {
  regsub {_ASAP7_75t_L$} $name {} name
  regsub {_ASAP7_75t_} $name {_} name
  return $name
}
proc master_counts {names} {
  set counts [dict create]
  foreach name $names { dict incr counts [short_master $name] }
  join [lmap name [lsort -dictionary [dict keys $counts]] { string cat $name " x " [dict get $counts $name] }] ", "
}
proc arrival_columns {pins} {
  set late [arrivals $pins max]
  set minimum [tcl::mathfunc::min {*}$late]
  set maximum [tcl::mathfunc::max {*}$late]
  format "%8.1f %8.1f %8.1f %8.1f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $minimum $maximum \
    [expr {$maximum - $minimum}]
}
set micron [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
proc level_row {level insts} {
  global micron scene
  set length 0
  set pin_cap 0.0
  set wire_cap 0.0
  set pins {}
  foreach inst $insts {
    set iterm [clock_output $inst]
    incr length [net_length [$iterm getNet]]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set net [$pin net]
    set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max] * 1e15}]
    set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max] * 1e15}]
    lappend pins $pin
  }
  format "%-16s %6d %9.1f %8.1f %8.1f %s  %s" $level [llength $insts] [expr {double($length) / $micron}] \
    $pin_cap $wire_cap [arrival_columns $pins] [master_counts [lmap inst $insts { [$inst getMaster] getName }]]
}
proc sink_row {level pins} {
  format "%-16s %6d %9s %8s %8s %s  %s" $level [llength $pins] - - - [arrival_columns $pins] \
    [master_counts [lmap pin $pins { get_property [$pin instance] ref_name }]]
}
set rows [lmap level $tree_levels { level_row $level [dict get $members $level] }]
lappend rows [sink_row "register pins" $register_pins] [sink_row "macro pins" $macro_pins]

# Print the tree by level
# The wire, pin and wire capacitance columns are the nets that a level drives, so the sinks have none.
if {[dict get $wire_kinds routed] && [dict get $wire_kinds estimated]} {
  set wires "[dict get $wire_kinds routed] nets routed and [dict get $wire_kinds estimated] estimated from their pins' half perimeter"
} elseif {[dict get $wire_kinds routed]} {
  set wires "routed lengths"
} else {
  set wires "estimated from the pins' half perimeter, the database having no routed clock wire"
}
puts "clock_report: the tree by level, from core_clk down, late arrivals without derates"
puts "clock_report: wire lengths $wires"
puts [format "%-16s %6s %9s %8s %8s %8s %8s %8s %8s  %s" level count "wire um" "pin fF" "wire fF" mean min max spread masters]
foreach row $rows { puts $row }

# Find each macro's registers
# The registers that write a macro are the startpoints in the fan-in of its data, address and
# enable pins, and those that read it the endpoints in the fan-out of its outputs. Only scan
# flops count, and not the spare cells.
proc macro_registers {pins direction} {
  if {$direction eq "in"} {
    set found [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set found [get_fanout -from $pins -endpoints_only -flat]
  }
  set registers [dict create]
  foreach pin $found {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![string match SDFH* [get_property $inst ref_name]] || [string match spare_* $name]} continue
    dict set registers $name [get_pins -of_objects $inst -filter "name == CLK"]
  }
  return $registers
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set started [clock milliseconds]
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  set clocks {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] in {clk wclk rclk}} {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $clocks] == 0 || [llength $inputs] == 0 || [llength $outputs] == 0} {
    error "clock_report: macro [$inst getName] lacks clock, input or output pins"
  }
  set writers [macro_registers $inputs in]
  set readers [macro_registers $outputs out]
  if {[dict size $writers] == 0 || [dict size $readers] == 0} {
    error "clock_report: macro [$inst getName] has [dict size $writers] registers writing it and [dict size $readers] reading it"
  }
  set clock [mean [arrivals $clocks max]]
  set all [mean [arrivals [dict values [dict merge $writers $readers]] max]]
  set pin_list [join [lmap pin $clocks { format "%s %.1f" [get_property $pin name] [get_property $pin arrival_max_rise] }] ", "]
  lappend macro_rows [format "%-40s %-18s %8.1f %7d %8.1f %7d %8.1f %7d %8.1f %10.1f  %s" \
    [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock \
    [dict size $writers] [mean [arrivals [dict values $writers] max]] \
    [dict size $readers] [mean [arrivals [dict values $readers] max]] \
    [dict size [dict merge $writers $readers]] $all [expr {$clock - $all}] $pin_list]
}
if {[llength $macro_rows] == 0} {
  error "clock_report: the database has no macro"
}

# Print the macros against their registers
# The clock column is the mean of the macro's clock pins, which the last column lists. The
# difference is the macro's clock less the mean of all its registers, each counted once.
puts "clock_report: macros against the registers that write and read them, late arrivals without derates"
puts [format "clock_report: %d macros traced through their fan-in and fan-out in %.1f s" [llength $macro_rows] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
puts [format "%-40s %-18s %8s %7s %8s %7s %8s %7s %8s %10s  %s" macro master clock writers mean readers mean \
  all mean difference "clock pins"]
foreach row $macro_rows { puts $row }
