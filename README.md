# Kudu-EDF

Kudu-EDF is the earliest-deadline-first egress scheduler of an 800G fronthaul switch, in ASAP7 at a core clock
of 937.5 MHz. Eight ingress pipelines deliver 64-bit descriptors over valid/ready links. Each descriptor gets a
deadline from its class budget and the time bus, is filed in the calendar of its 100G egress port, and is released
earliest deadline first; a descriptor whose deadline has passed is dropped and counted. The design has two levels:
the port partition `kudu_port`, hardened and placed eight times, and the top `kudu_edf` with the crossbar, the
merge arbiters and eight SRAM calendars.

![Routed top: partitions north and south, SRAM calendars and slice logic in the middle band](runs/pictures/kudu_edf_routed.png)

The design is **not signed off**. Both levels have reached GDS and whole runs of the `signoff` command. The
partition gives SIGNOFF PASS. The top passes 27 checks and fails on the skew of its egress registers, its
cell count stays over the ceiling, and two of the own targets (core_clk skew across both levels and flat
shift-mode hold) are missed; all four stand in signoff/pending with their causes. Figures come from the runs named in
[runs/](runs/index.rst) and, unless a row says otherwise, from the RTL of commit 2d18178, the partition's
layout of commit 1121a86 and the top's layout of commit e2bfc42, which later commits leave as they are.

## RTL freeze

RTL freeze is proposed at commit 2d18178, the last change to rtl/. From there the testbench reaches 98.9% of
lines and 98.5% of branches in the partition and 100% and 99.6% at the top, with two exclusions whose
reasons stand in signoff/kudu_edf.toml, and coverage runs in CI beside the mutants. The gaps left are the
partition's configuration decode of word addresses 33 to 63, which the top never sends, and a counter's
saturation, which takes 2^32 counted drops.

## Targets and results

| Target | Specified | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, kudu_port | SIGNOFF PASS | SIGNOFF PASS, 26 checks (layout of 1121a86, testbench of 82379bb) | runs/kudu_port_first_pass.rst, runs/signoff.csv | met |
| Sign-off, kudu_edf | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; clocks (egress port skew 103 ps against 53.3) fails and size is pending | runs/kudu_edf_first_pass.rst, runs/excerpts/kudu_edf_signoff.txt | open, in signoff/pending |
| Partition cells | about 22,000 | 12,604 logic cells (STAGE_DEPTH 8) | sign-off size | recorded |
| Top cells | at most 57,000 counted (38,000 planned) | 66,855 | top sign-off size | open, in signoff/pending |
| Setup and hold, partition (SS, FF, 5% OCV) | no negative slack | +71.7 ps setup, +12.8 ps hold | partition sign-off | met |
| Setup and hold, top | no negative slack | +8.1 ps setup at SS, +11.2 ps hold at FF | top sign-off | met |
| Flat timing, both modes, SS and FF | no negative slack | functional mode met (setup +6.1 ps, hold +11.2 ps); shift-mode hold -22.3 ps at SS, -21.0 ps at FF on the intake synchronizers | make targets, runs/excerpts/targets.txt | open, in signoff/pending |
| core_clk insertion, skew across both levels | 595 ps, 100 ps | 572.8 ps; skew 178.3 ps at SS (crosspoint and egress registers late once routed) | make targets | insertion met, skew open, in signoff/pending |
| pipe_clk insertion, skew | 350 ps, 80 ps | 179.0 ps, 5.7 ps at SS | make targets | met |
| Partition clock pins | within 30 ps of the plan and of each other | 255.3 to 261.1 ps against 250 at SS, 5.8 ps apart | runs/trunk_plan.rst, make targets | met |
| Gated core_clk flops | at least 90% | 98.5% | make targets | met |
| SLVT share | at most 32% | 0% | make targets | met |
| Partition utilization, channels | 58%, at most 12 um | 57.5% placed, 62.4% with clock and hold buffers; channels 11.988 um | sign-off placement, scripts/check_layout.py | met |
| Static IR drop | 0.5% partition, 1.5% top | 0.23%, 0.68% | sign-off ir | met |
| Enqueues, dequeues, admits per 1,000 cycles | 500, 500, 1,000 | 500, 500, 1,000 | +test=workload | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition 29/30 and 18/20, top 28/30 and 16/20 | sign-off mutants | met |
| Coverage | 90% of lines and branches | partition 98.9% and 98.5%, top 100% and 99.6% | sign-off coverage | met |
| Scan shift, four-state reset | every chain, no unknown control output | 8 and 84 chains pass; 4 and 25 outputs known | make scan-shift-*, four-state-* | met |

The top's grid carries an M8 and M9 supply mesh above the M6 and M7 straps of the plan, and is fed at bump
points on M9 (`signoff/kudu_edf.bumps.toml`, 40 um checkerboard), because a trial with M6 and M7 alone dropped
6 to 12%. Signal routing stays on M1 to M7. The SRAM has only a typical timing model, so every figure
through it is an estimate.

## Open items and known weaknesses

- The top's clock stage does not yet balance the trees of listed local gates against their parent tree:
  egress registers end up to 103 ps after the mean (sign-off port skew) and crosspoint registers up to
  140 ps after the partitions' (core_clk skew 178.3 ps across both levels).
- Flat shift-mode hold misses by 22 ps on every partition's intake synchronizers, where the top reaches
  the pipe clock pin later than the core clock pin in shift mode.
- The top's cell count is 17% over its ceiling after four attempts (runs/top_size.rst).
- The supply is fed at bump points on M9 over an M8 and M9 mesh, not on the M7 straps of the plan.
- The scan shift check's rules for a chain ending on a synchronizer's first stage and for the 1,000-flop
  limit have no bad input yet, and the four-state check's list of control outputs is written by hand.
- The last clean-checkout CI run (commit 946f0d7, 26 minutes with three cores for each sign-off group)
  predates coverage in CI.

## Using it

Tools the project needs: the `signoff` command (the sign-off of both levels), Verilator, OpenROAD and Yosys, and
the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with
their versions. `build/` is a working folder and is never committed.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: it runs `make ci` |
| `make ci` | sign-off groups lock, design, bench, mutants and coverage at both levels, the partition through global placement, equivalence of its placed netlist with the RTL, early sign-off of both levels, and the floorplan and scan target check |
| `make bench` | every testbench run in Verilator |
| `make place-kudu_port`, `make place-kudu_edf` | a level through global placement, with a database after each stage |
| `make final-kudu_port`, `make final-kudu_edf` | a level through clock trees, routing, the shift-mode hold ECO, fill and GDS |
| `make signoff` | every level from the checkout to GDS, the sign-off command on both, then the scan shift, four-state and target scripts |
| `make views` | the hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes |
| `make trunk-kudu_edf` | the trunk plan against the built trunk: wire of every run, arrival at every trunk buffer, regional gate and partition clock pin, at SS and FF |
| `make targets` | clock insertion and skew across both levels, partition clock pins, gating and SLVT shares, and flat timing in both modes at SS and FF, from the sign-off runs' netlists and parasitics |
| `make scan-shift-kudu_port`, `make scan-shift-kudu_edf`, `make four-state-kudu_port`, `make four-state-kudu_edf` | a shift through every scan chain, and a reset from X with every control output checked |
| `make scan-shift-fails`, `make four-state-fails`, `make targets-fails`, `make layout-check-fails` | each own check on its bad inputs in tests/cases/, which must fail |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking, power and test, with sizes
  derived
- [doc/interface.rst](doc/interface.rst): ports, registers and the rules that the testbench checks
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and covering runs
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something
