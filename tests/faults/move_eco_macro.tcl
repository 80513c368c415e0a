# Move one queue macro in the ECO

# Shift lane 0's queue macro 2 um north in the ECO'd database, which the ECO must never do (deliberate test bug)
read_db build/eco/backend/7_zero_dest.odb
set macro [[ord::get_db_block] findInst {queue.lane_bank\[0\].lane_regfile.macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + [ord::microns_to_dbu 2.0]}]
$macro setPlacementStatus FIRM
write_db build/eco/backend/7_zero_dest.odb
