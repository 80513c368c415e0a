# Slow a driver after the timing ECO (test input for the ECO's later rounds)

# Reads a database that a round of the timing ECO wrote (ECO_FAULT_DB) with that round's extraction
# (ECO_FAULT_SPEF), takes the pin with the least slew slack at the slow corner, and swaps the cell
# that drives it to a slower threshold-voltage flavour of the same layout, one step at a time, until
# that pin's slew is over its limit (deliberate test bug). The swap needs no routing. With
# ECO_FAULT_HOLD = 1 the slowed cell and its output net are also marked do-not-touch, so that no
# repair can mend them. The result is written as round 1 of the ECO in RESULTS_DIR, with its own
# extraction in OBJECTS_DIR, so that the ECO's round 2 starts from it. A fault that makes no miss
# stops with an error.
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_FAULT_DB)
set block [ord::get_db_block]
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_FAULT_SPEF)
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::rename_scan_en_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[sta::max_slew_violation_count] != 0} {
  error "fault: the input already has [sta::max_slew_violation_count] pins over their slew limit"
}
# The worst pin is read from the slew report, whose one line under the rule names it.
file mkdir $::env(OBJECTS_DIR)
set report $::env(OBJECTS_DIR)/fault_worst_slew.rpt
report_check_types -max_slew > $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set rule [lsearch -glob $lines ---*]
if {$rule < 0 || ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(MET\)$} \
    [string trim [lindex $lines [expr {$rule + 1}]]] -> pin_name]} {
  error "fault: no worst slew pin could be read from $report"
}
set pin [get_pins $pin_name]
set net [get_nets -of_objects $pin]
set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
if {$driver eq ""} {
  error "fault: the net of $pin_name has no driving cell"
}
set inst [sta::sta_to_db_inst [$driver instance]]
set name [$inst getName]
set before [[$inst getMaster] getName]
puts [format "fault: %s at %.1f ps against %.1f ps, driven by %s (%s)" $pin_name \
  [get_property $pin slew_max] [sta::max_slew_check_limit] $name $before]

set order {SL L R}
set master $before
while {[get_property [get_pins $pin_name] slew_max] <= [sta::max_slew_check_limit]} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    error "fault: $name ($master) has no threshold-voltage flavour"
  }
  set index [expr {[lsearch $order $flavour] + 1}]
  if {$index >= [llength $order]} {
    error "fault: $name is at its slowest flavour ($master) and $pin_name is still within its limit"
  }
  set master ${base}_ASAP7_75t_[lindex $order $index]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
puts [format "fault: %s swapped from %s to %s; %s at %.1f ps, %d pins over their slew limit" $name \
  $before $master $pin_name [get_property [get_pins $pin_name] slew_max] [sta::max_slew_violation_count]]

if {$::env(ECO_FAULT_HOLD) eq "1"} {
  $inst setDoNotTouch 1
  [sta::sta_to_db_net $net] setDoNotTouch 1
  puts "fault: $name and its output net are marked do-not-touch"
}

write_db $::env(RESULTS_DIR)/5_3_eco_round1.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(OBJECTS_DIR)
write_spef $::env(OBJECTS_DIR)/5_3_eco_round1.spef
