source flow/lib/kit.tcl

# Parasitics of a routed stage of either level. Extraction drops the router's patches from the
# database in memory, so it runs in a session of its own that writes no database.
set block $::env(BLOCK)
set stage $::env(STAGE)
read_db build/$block/$stage.odb
extract_kit_parasitics
write_spef build/$block/$stage.spef
