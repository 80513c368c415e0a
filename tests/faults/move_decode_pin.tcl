# Move one decode pin

# Move decode_uop[100] to the west edge, off its planned north edge (deliberate test bug)
read_db build/flow/3_place.odb
place_pin -pin_name {decode_uop[100]} -layer M4 -location {0.096 80.028} -pin_size {0.192 0.024} -placed_status
write_db build/flow/3_place.odb
