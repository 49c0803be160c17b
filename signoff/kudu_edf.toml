include = ["signoff/kudu_edf.limits.toml", "signoff/kudu_edf.feed_points.toml"]
design = "designs/kudu_edf.json"

# cfg_clk is core_clk divided by two outside the block, with rising edges aligned at the ports
related_clocks = [["core_clk", "cfg_clk"]]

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

# registers are 32-bit words
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the register file decodes word addresses and ignores address bits 1:0, as doc/interface.rst states"

# intake FIFO read to calendar SRAM write without contention, the largest over every bench run
[[goal]]
figure = "bench_max_intake_to_calendar_cycles"
max = 10

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_port_*.wake"]
reason = "each partition's wake, a pipe_clk flop, through a two-flop synchronizer on core_clk beside its regional gate"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_pipe.u_sync.u_sync.stage"]
reason = "asynchronous core reset, asserted and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.u_sync.stage"]
reason = "asynchronous register-file reset, asserted and released through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["pipe_rst_n_*"]
to = ["u_port_*.pipe_rst_n"]
reason = "each pipe reset goes straight to its partition, whose own reset synchronizer takes it; the partition's sign-off checks that synchronizer as a reset crossing"

[[coverage.exclude]]
module = "kudu_slice_config"
text = ["default: cfg_rdata <= '0;"]
reason = "The register file answers slice word address 7 with SLVERR and never forwards it, so a slice only ever reads addresses 0 to 6."

[[coverage.exclude]]
module = "kudu_port_config"
text = ["end else if (drop_count_address) begin"]
reason = "The register file forwards partition word addresses 0 to 32 only, and slice requests on the same column carry 0 to 7, so a partition's request address never lies between 33 and 63."

# a reset value of 102 for release_gap in the RTL must fail the testbench
[[fault]]
patch = "tests/cases/release_gap_reset_102.patch"
fails = "bench"
