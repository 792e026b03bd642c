include = "signoff/gcm_lane.limits.toml"
design = "designs/gcm_lane.json"

[files]
synth = "build/gcm_lane/synth/gcm_lane.v"
odb = "build/gcm_lane/final.odb"
gds = "build/gcm_lane/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gcm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcm_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

# Lane ports are registered on both sides, so each side gets about half the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
