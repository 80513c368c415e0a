# Seacoast-REN scan flops

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_pdn.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# SDFHxN has the pins of DFFHQNxN plus SE and SI, so odb will not swap the master in place. The
# flop is made again under its own name with the same nets. SE joins scan_en now. SI stays open
# until the chains are stitched by location after global placement.
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match ICG* $master_name] || [string match SDFH* $master_name]} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    dict incr swapped "$master_name -> [$twin getName]"
  } elseif {[$master isSequential]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# Connect the supplies of the new flops
global_connect

# Report the swap
set report [open $::env(REPORTS_DIR)/3_scan.rpt w]
set total 0
dict for {swap count} $swapped {
  puts "scan: $count x $swap"
  puts $report "$count $swap"
  incr total $count
}
puts "scan: $total flops swapped, chains not stitched yet"
puts $report "total $total"
close $report

write_db $::env(RESULTS_DIR)/3_scan.odb
