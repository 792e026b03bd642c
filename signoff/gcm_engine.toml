include = ["signoff/gcm_engine.limits.toml", "signoff/gcm_engine.power.toml"]
design = "designs/gcm_engine.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/gcm_engine/synth/gcm_engine.v"
odb = "build/gcm_engine/final.odb"
gds = "build/gcm_engine/final.gds"

[[macro]]
name = "gcm_lane"
lef = "build/gcm_lane/views/gcm_lane.lef"
gds = "build/gcm_lane/final.gds"
lib = { slow = "build/gcm_lane/views/gcm_lane_SS.lib", typical = "build/gcm_lane/views/gcm_lane_TT.lib", fast = "build/gcm_lane/views/gcm_lane_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[allow]]
what = "constant_output"
names = ["patch_data[16]", "patch_data[17]", "patch_data[18]", "patch_data[19]",
         "patch_data[20]", "patch_data[21]", "patch_data[22]", "patch_data[23]"]
reason = "the patch record's byte offset field is the fixed offset of the Signature in the transform header (4)"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp", "s_axil_bresp[0]"]
reason = "every read answers OKAY, and a write answers OKAY or SLVERR, so these response bits never rise"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32 bits wide and word-addressed, so the byte offset within a word is not decoded"

[[mode]]
name = "func"
sdc = ["constraints/gcm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcm_engine.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

# Ports that the specification gives no budget: scan, test and reset inputs.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
