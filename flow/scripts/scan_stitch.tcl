# Seacoast-REN scan chains

read_db $::env(RESULTS_DIR)/3_place_gp_unstitched.odb
set block [ord::get_db_block]
set chain_count 16

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}
set base_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
puts "scan_stitch: $flop_count flops in $chain_count chains of $base_length or [expr {$base_length + 1}]"

# Order the flops by placement
# The scan ports are all on the west edge, so every chain takes one horizontal band of the die and
# runs east along its lower half and back west along its upper half. Both ends then lie near the
# ports, and the bands hold equal flop counts.
set by_height [lsort -integer -index 2 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $long_chains ? 1 : 0)}]
  set band [lrange $by_height $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set eastward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set westward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [concat $eastward $westward]
}

# Free the scan outputs from their tie cells
# Synthesis drives every scan_out bit from one tie cell through a buffer. The port is taken off that
# net, and any buffer or tie cell left without a load is removed.
proc remove_unloaded_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {[llength $loads] > 0 || $driver eq "NULL"} return
  set inst [$driver getInst]
  if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs { remove_unloaded_driver $input }
}
set removed_before [llength [$block getInsts]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    remove_unloaded_driver $net
  }
}
puts "scan_stitch: [expr {$removed_before - [llength [$block getInsts]]}] tie and buffer cells removed from scan_out"

# Stitch the chains
# SDFH has QN only, so each flop passes the inverse of its state to the next one.
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "chain position flop x_um y_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName]/SI is already connected"
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    puts $report [format "%d %d %s %.3f %.3f" $chain $position [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr position
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts "scan_stitch: chain $chain, $position flops"
}
close $report

write_db $::env(RESULTS_DIR)/3_place_gp_stitched.odb
