# ECO touched-instance count

# Fillers are taken out and put back by every ECO, so they are left out of the counts.
set limit_pct 2.0

proc read_cells {path} {
  puts "count_touched: reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu_per_micron [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] [$master isBlock] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

foreach variable {COUNT_FROZEN_DB COUNT_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL count_touched: $variable does not name a database"
    exit 1
  }
}
set frozen [read_cells $::env(COUNT_FROZEN_DB)]
set changed [read_cells $::env(COUNT_DB)]

# Compare cell by cell
set added {}
set removed {}
set resized {}
set moved {}
set macro_faults {}
dict for {name before} $frozen {
  lassign $before master is_macro x y orient
  if {![dict exists $changed $name]} {
    lappend removed $name
    if {$is_macro} {
      lappend macro_faults "$name removed"
    }
    continue
  }
  lassign [dict get $changed $name] new_master new_is_macro new_x new_y new_orient
  if {$is_macro && ($new_master ne $master || $new_x != $x || $new_y != $y || $new_orient ne $orient)} {
    set um [expr {double($::dbu_per_micron)}]
    lappend macro_faults [format "%s %s at (%.3f, %.3f) um %s, was %s at (%.3f, %.3f) um %s" $name \
      $new_master [expr {$new_x / $um}] [expr {$new_y / $um}] $new_orient \
      $master [expr {$x / $um}] [expr {$y / $um}] $orient]
  }
  if {$new_master ne $master} {
    lappend resized $name
  } elseif {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    lappend moved $name
  }
}
dict for {name after} $changed {
  if {![dict exists $frozen $name]} {
    lappend added $name
  }
}

# Report and judge
set total [dict size $frozen]
set touched [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set share [expr {100.0 * $touched / $total}]
puts [format "count_touched: %d instances in the frozen database, fillers aside" $total]
puts [format "count_touched: %d added, %d removed, %d resized, %d moved" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lrange $names 0 19] {
    puts "  $kind $name"
  }
  if {[llength $names] > 20} {
    puts "  ... [expr {[llength $names] - 20}] more $kind"
  }
}
set failures 0
if {$share > $limit_pct} {
  puts [format "FAIL touched %d of %d instances (%.2f%%), limit %.1f%%" $touched $total $share $limit_pct]
  incr failures
} else {
  puts [format "PASS touched %d of %d instances (%.2f%%), limit %.1f%%" $touched $total $share $limit_pct]
}
if {[llength $macro_faults] > 0} {
  foreach fault $macro_faults {
    puts "FAIL macros $fault"
  }
  incr failures
} else {
  puts "PASS macros every macro keeps its master, place and orientation"
}
if {$failures > 0} {
  exit 1
}
