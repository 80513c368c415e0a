# Hand-off views

set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)
set out $::env(VIEWS_DIR)
set block [ord::get_db_block]
file mkdir $out

if {$::env(VIEWS_STEP) eq "timing"} {
  # Time one corner in this session, since a second corner loaded would lend it its delays
  set corner $::env(VIEWS_CORNER)
  set libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  # Read the wires before the constraints
  # The port budgets follow the register nearest the mean clock arrival, which sign-off finds on
  # the extracted wires.
  read_spef $::env(VIEWS_SPEF)
  set ::env(RENAME_VIEWS) 1
  set ::SIGNOFF_MODE $::env(VIEWS_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Write the shift mode's SDC alone
  # The timing models are of the functional mode. The shift mode's constraints, with every figure
  # resolved, are written in a session of their own.
  if {$::SIGNOFF_MODE eq "shift"} {
    write_sdc -no_timestamp $out/rename_shift.sdc
    puts "views: wrote rename_shift.sdc"
    exit
  }
  write_timing_model -library_name rename_$corner $out/rename_$corner.lib
  # The SDC with every figure resolved, as this corner's session read it
  write_sdc -no_timestamp $out/rename_$corner.sdc
  puts "views: wrote rename_$corner.lib and rename_$corner.sdc"
} else {
  # Write the abstract, the netlist and the pin order
  write_abstract_lef -bloat_occupied_layers $out/rename.lef
  write_verilog $out/rename.v
  set pins {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {$x <= [$die xMin] + 1000} {
        set edge west
      } elseif {$y <= [$die yMin] + 1000} {
        set edge south
      } elseif {$x >= [$die xMax] - 1000} {
        set edge east
      } elseif {$y >= [$die yMax] - 1000} {
        set edge north
      } else {
        set edge notch
      }
      lappend pins [list $edge [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $layer [$bterm getName]]
    }
  }
  set order [open $out/rename.pins w]
  puts $order [format "%-6s %10s %10s %-5s %s" edge x_um y_um layer pin]
  foreach pin [lsort -index 0 [lsort -index 1 -real [lsort -index 2 -real $pins]]] {
    puts $order [format "%-6s %10.3f %10.3f %-5s %s" {*}$pin]
  }
  close $order
  puts "views: wrote rename.lef, rename.v and rename.pins with [llength $pins] pins"
}
