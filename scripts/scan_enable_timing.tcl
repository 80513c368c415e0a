# Seacoast-REN scan enable timing

# The database is named by SCAN_ENABLE_DB, and its folder holds the finish stage's SPEF for each
# corner. One corner, SCAN_ENABLE_CORNER (slow, typ or fast), is timed in each session, in shift.
# The typical corner reads the slow corner's SPEF, because the platform has one extraction rule set.
set database $::env(SCAN_ENABLE_DB)
set corner $::env(SCAN_ENABLE_CORNER)
set_thread_count $::env(NUM_CORES)
read_db $database
set block [ord::get_db_block]

# Read the corner
set libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set spef [file join [file dirname $database] 6_final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef]
if {![file exists $spef]} {
  error "scan_enable: $spef is missing"
}
read_spef $spef
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "scan_enable: $database in shift at the $corner corner, parasitics $spef"

# Collect the enable pins
# Every scan flop's SE and every clock gate's SE (its test enable) are taken. The spare flops
# (spare_*) are left out, because their enables are tied.
set pins {}
set counts [dict create flops 0 gates 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts gates
  } else {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SE"]
  if {[llength $pin] != 1} {
    error "scan_enable: [$inst getName] ($master) has no SE pin"
  }
  lappend pins $pin
}
puts "scan_enable: [dict get $counts flops] scan flops and [dict get $counts gates] clock gates"
if {[dict get $counts flops] == 0 || [dict get $counts gates] == 0} {
  error "scan_enable: no scan flop or no clock gate found"
}

# Find the worst slack at each pin
# A pin without a timed path is counted as a miss, so that an enable that lost its constraint
# never passes.
set failed 0
foreach side {max min} {
  set worst ""
  set worst_pin ""
  set timed [dict create]
  foreach path [find_timing_paths -to $pins -path_delay $side -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
    if {[dict exists $timed $pin] && [dict get $timed $pin] <= $slack} continue
    dict set timed $pin $slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set untimed [expr {[llength $pins] - [dict size $timed]}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq "" || $untimed > 0 || $worst < 0} {
    set result FAIL
    set failed 1
  } else {
    set result PASS
  }
  puts [format "scan_enable: %s %s %s worst %s ps at %s, %d of %d pins untimed" $result $corner $check \
    [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $worst_pin $untimed [llength $pins]]
}
if {$failed} {
  error "scan_enable: FAIL at the $corner corner"
}
