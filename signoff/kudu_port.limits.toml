# Port partition, hardened and placed eight times in kudu_edf.
# Port budgets of the partition are derived by the project from the top's.
kind = "block"
kit = "asap7"
cells = 13000                  # planned at STAGE_DEPTH 8; the command allows 1.5 times

[limits]
ir_drop_pct = 0.5              # the partition's share of the 2% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "pipe_clk"
modes = ["func"]
period_ns = 1.28               # 781.25 MHz
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"
max = 6000                     # outline at 58% utilization
