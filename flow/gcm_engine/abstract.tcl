source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

file mkdir build/gcm_engine/views
read_db build/gcm_engine/final.odb

# ABSTRACT
# Signals use M2 to M7 and the bump mesh fills M8 and M9, so every layer is blocked whole.
write_abstract_lef -bloat_occupied_layers build/gcm_engine/views/gcm_engine.lef
