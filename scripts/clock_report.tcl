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
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Load parasitics
# A routed database is read with its extracted SPEF, a placed one with estimated wires.
set spef [file join [file dirname $database] 6_final_$corner.spef]
if {[string match *6_final* $database] && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: $database at the $corner corner, parasitics $parasitics"

# Collect the clock pins
# Registers are the scan flops. Clock gates are left out, because they are no sinks of the tree.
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
  } elseif {[string match SDFH* [$master getName]]} {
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
