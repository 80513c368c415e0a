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
proc summary {title pins} {
  if {[llength $pins] == 0} {
    return [format "%-16s %6d %8s %8s %8s %8s %8s" $title 0 - - - - -]
  }
  set late [arrivals $pins max]
  set early [arrivals $pins min]
  set minimum [tcl::mathfunc::min {*}$early]
  set maximum [tcl::mathfunc::max {*}$late]
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $pins])}]
  set spread [expr {max($maximum - $mean, $mean - $minimum)}]
  return [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $title [llength $pins] $minimum $mean $maximum \
    [expr {$maximum - $minimum}] $spread]
}

# Print the table
# Times are in ps. Skew is the latest late arrival less the earliest early one, and the last
# column is the largest distance of any arrival from the group's mean.
puts [format "%-16s %6s %8s %8s %8s %8s %8s" "clock pins" count earliest mean latest skew "from mean"]
puts [summary registers $register_pins]
puts [summary macros $macro_pins]
puts [summary "registers+macros" [concat $register_pins $macro_pins]]
puts [summary "port registers" $port_pins]
