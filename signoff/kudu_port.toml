include = "signoff/kudu_port.limits.toml"
design = "designs/kudu_port.json"

[files]
synth = "build/kudu_port/synth.v"
def = "build/kudu_port/final.def"
gds = "build/kudu_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kudu_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kudu_port.shift.sdc"]

# partition budgets, derived from the top's in the specification
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.552]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "time_now*"
modes = ["func"]
input_ns = [0.0, 0.693]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_ns = [0.0, 0.693]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.693]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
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

# clocks, resets and wake
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
