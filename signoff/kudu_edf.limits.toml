# Top level: crossbar, merge arbiters, calendars and configuration.
kind = "block"
kit = "asap7"
cells = 67000                  # planned after trial synthesis; the command allows 1.5 times

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0  # each calendar SRAM

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.1334             # core_clk divided by two
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name = "pipe_clk_*"
modes = ["func"]
period_ns = 1.28               # 781.25 MHz, one per partition
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "ing_*"                 # ingress links, on pipe_clk_N
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.512]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "egr_*"                 # egress to the 100G ports, on core_clk
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "time_*"                # time bus, on core_clk
modes = ["func"]
input_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axi_*"                 # AXI4-Lite, on cfg_clk
modes = ["func"]
input_ns = [0.0, 1.173]
output_ns = [0.0, 1.173]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_enqueues_per_kcycle"
min = 500                      # one calendar enqueue every two core cycles

[[goal]]
figure = "bench_admits_per_kcycle"
min = 1000                     # one descriptor per pipe_clk cycle at each partition

[[goal]]
figure = "bench_dequeues_per_kcycle"
min = 500                      # one calendar dequeue every two core cycles

[[goal]]
figure = "die_area_um2"
max = 103000                   # 2:1 outline from 58% partition utilization and 12 um channels
