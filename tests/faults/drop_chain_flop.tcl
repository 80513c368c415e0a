# Drop one flop from its chain

# Join the first chain flop whose QN feeds the next flop's SI directly around it, and leave its SI open, in the back end's placed database (deliberate test bug)
read_db build/backend/3_place.odb
set block [ord::get_db_block]
proc chain_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}
foreach inst [$block getInsts] {
  if {![chain_flop $inst]} continue
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} continue
  set previous {}
  foreach iterm [$scan_in getITerms] {
    if {[$iterm isOutputSignal] && [chain_flop [$iterm getInst]]} { lappend previous $iterm }
  }
  set next {}
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [chain_flop [$iterm getInst]]} { lappend next $iterm }
  }
  if {[llength $previous] != 1 || [llength $next] != 1} continue
  puts "drop_chain_flop: [$inst getName] taken out of its chain"
  [lindex $next 0] disconnect
  [lindex $next 0] connect $scan_in
  [$inst findITerm SI] disconnect
  write_db build/backend/3_place.odb
  exit
}
error "drop_chain_flop: no chain flop feeds the next one directly"
