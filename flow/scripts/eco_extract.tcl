# Seacoast-REN extraction of the routed database for the timing ECO

# The extractor drops the router's patches from the database it runs on, so it runs here, in a
# session that writes no database, and the ECO stage reads the SPEF. The platform has one rule set.
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_route.odb
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(OBJECTS_DIR)
write_spef $::env(OBJECTS_DIR)/5_3_eco_start.spef
