source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own that writes no database.
set stage $::env(STAGE)
read_db build/gcm_lane/$stage.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/gcm_lane/$stage.spef
