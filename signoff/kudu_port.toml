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

# the deadline field of an ingress descriptor is written by the deadline unit
[[allow]]
what = "unread_input"
names = ["ing_desc[48]", "ing_desc[49]", "ing_desc[50]", "ing_desc[51]", "ing_desc[52]", "ing_desc[53]", "ing_desc[54]", "ing_desc[55]", "ing_desc[56]", "ing_desc[57]", "ing_desc[58]", "ing_desc[59]", "ing_desc[60]", "ing_desc[61]", "ing_desc[62]", "ing_desc[63]"]
reason = "bits 63:48 of an ingress descriptor carry no information; the deadline unit writes the deadline there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# intake crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_intake.read_gray", "u_intake.write_gray", "u_intake.u_reset.core_reset_held", "u_intake.u_reset.read_acked", "u_intake.u_reset.request"]
reason = "Gray pointers and the two-sided reset handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["pipe_rst_n"]
to = ["u_intake.u_reset.u_pipe_reset.u_sync.stage"]
reason = "asynchronous pipe reset, asserted and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_intake.entries"]
to = ["u_deadline.class_desc", "u_deadline.class_select"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"
