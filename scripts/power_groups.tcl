# Seacoast-REN power groups, cell list

set database $::env(POWER_GROUPS_DB)
set output $::env(POWER_GROUPS_CELLS)
read_db $database
set block [ord::get_db_block]
puts "power_groups: reading the cells of $database"

# Trace the clock nets
# A net carries the clock if the tree builder typed it so, or if it is reached from the clock
# port through cells that are neither registers nor macros (buffers, inverters, clock gates).
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "power_groups: $database has no connected port core_clk"
}
set clock_nets {}
set pending [list [$port getNet]]
dict set clock_nets [[$port getNet] getName] 1
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]} continue
    foreach other [[$iterm getInst] getITerms] {
      set load [$other getNet]
      if {![$other isOutputSignal] || $load eq "NULL" || [dict exists $clock_nets [$load getName]]} continue
      dict set clock_nets [$load getName] 1
      lappend pending $load
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
puts "power_groups: [dict size $clock_nets] clock nets"

# Write one line per instance
# Names lose their escapes, as in sign-off's power table.
set table [open $output w]
puts $table "instance\tmaster\tclock_driver"
set count 0
foreach inst [$block getInsts] {
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      set drives_clock 1
    }
  }
  puts $table [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $drives_clock] \t]
  incr count
}
close $table
puts "power_groups: $count instances written to $output"
