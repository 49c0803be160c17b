include = ["signoff/kudu_edf.limits.toml", "signoff/kudu_edf.bumps.toml"]
design = "designs/kudu_edf.json"

[files]
synth = "build/kudu_edf/synth.v"
def = "build/kudu_edf/final.def"
gds = "build/kudu_edf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kudu_edf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kudu_edf.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan chain ends in functional mode keep the time bus and egress budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# shift mode gives half the scan period to each side of the block edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and static test inputs
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "kudu_port"
lef = "build/kudu_port/kudu_port.lef"
gds = "build/kudu_port/final.gds"
lib = { slow = "build/kudu_port/kudu_port_ss.lib", typical = "build/kudu_port/kudu_port_tt.lib", fast = "build/kudu_port/kudu_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL passes the partitions' chains through and ties the top's own scan_out low"
