# Seacoast-REN final views

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_3_eco.odb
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

# Rename instances that share a net's name
# The scan enable tree gives each buffer and its output net the same name, which a Verilog reader
# refuses in one scope. Such buffers take a _cell suffix.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "finish: $renamed instances renamed apart from their nets"

# Write the database, DEF and netlist
# These are written before extraction, which drops the router's patches from the database.
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $physical_only

# Extract parasitics
# The platform has one rule set, so each corner reads the same extraction. Each corner still gets
# its own SPEF, read with -corner, so that the fast corner is not timed with the slow one's wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# Read the constraints
# The port budgets follow the register nearest the mean clock arrival, so the SDC is read once the
# extracted wires are in, as sign-off reads it.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report timing at both corners
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "finish: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/6_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/6_final_hold_$corner.rpt
}
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# Count the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "finish: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
