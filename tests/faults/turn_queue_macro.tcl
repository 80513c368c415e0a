# Turn one queue macro

# Turn lane 3's queue macro to R90, which the floorplan forbids (deliberate test bug)
read_db build/flow/3_place.odb
set macro [[ord::get_db_block] findInst {queue.lane_bank\[3\].lane_regfile.macro}]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
write_db build/flow/3_place.odb
