source flow/lib/kit.tcl
source flow/lib/power.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/placed.odb
read_kit_libs {tt}
read_constraints $flow_sdc
set_kit_rc
estimate_parasitics -placement

# Every net toggles 0.3 times a cycle and each register file counts 2.5 mW. The lane is fed over its
# M6 supply pins.
set macro_power {}
foreach inst [get_cells -filter "ref_name == fakeregfile_64x64"] {
  dict set macro_power [[sta::sta_to_db_inst $inst] getName] 2.5
}
estimate_ir build/gcm_lane/placed 0.3 $macro_power FULL
