# Add buffers in the ECO

# Add 2,000 unconnected buffers to the ECO'd database, over the 2% of touched instances (deliberate test bug)
read_db build/eco/backend/7_zero_dest.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set row [[lindex [$block getRows] 0] getBBox]
for {set i 0} {$i < 2000} {incr i} {
  set buffer [odb::dbInst_create $block $master "fault_buffer_$i"]
  $buffer setLocation [$row xMin] [$row yMin]
  $buffer setPlacementStatus PLACED
}
write_db build/eco/backend/7_zero_dest.odb
