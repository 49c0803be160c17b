# Kudu-EDF

Kudu-EDF is the earliest-deadline-first egress scheduler of an 800G fronthaul switch, in ASAP7 at a core clock
of 937.5 MHz. Eight ingress pipelines deliver 64-bit descriptors over valid/ready links. Each descriptor gets a
deadline from its class budget and the time bus, is filed in the calendar of its 100G egress port, and is released
earliest deadline first; a descriptor whose deadline has passed is dropped and counted. The design has two levels:
the port partition `kudu_port`, hardened and placed eight times, and the top `kudu_edf` with the crossbar, the
merge arbiters and eight SRAM calendars.

![Top floorplan: partitions north and south, SRAM calendars in the middle band, keep-out west of centre](runs/pictures/kudu_edf_floorplan.png)

The design is **not signed off**. This checkout holds the trial netlist: the specification, the RTL of both
levels, the testbench, constraints by mode, and both levels placed on designed floorplans. Routing, clock trees,
GDS and the whole sign-off runs come next.

## Targets and results

Figures come from the runs named in [runs/](runs/index.rst), on the RTL of the commit given in each row.

| Target | Specified | Measured | Run | Status |
|---|---|---|---|---|
| Partition cells | about 22,000 | 12,613 after synthesis (STAGE_DEPTH 8) | runs/stage_depth.rst | recorded |
| Top cells | at most 57,000 counted (38,000 planned) | 73,238 | runs/top_size.rst | open, in signoff/pending |
| Partition setup at placement (SS, 5% OCV) | WNS no worse than -53 ps core, -64 ps pipe | +20.8 ps core, +302.9 ps pipe, ideal clocks | partition placement at commit ef5762b | met |
| Top setup at placement | WNS no worse than -53 ps | -67.8 ps, TNS -320.8 ps in the CI run of commit 2644339 (4 threads); +43.5 ps at 6bb1a0e | runs/kudu_edf_place.rst | open |
| Partition utilization | 58% | 57.5% after placement | scripts/check_layout.py | met |
| Top outline, keep-out, channels, macros, pins, chains | specification | all pass at 6bb1a0e (84 chains, at most 799 flops) | runs/kudu_edf_place.rst | met |
| Top band routing | no overflow | 0 after a trial global route | runs/kudu_edf_trial_route.rst | met (trial) |
| Enqueues, dequeues, admits per 1,000 cycles | 500, 500, 1,000 | 500, 500, 1,000 | +test=workload, runs/dequeue_rate.rst | met |
| Testbench on RTL, both levels | every run passes | 10 of 10 runs, sign-off bench check passes at both levels | commit ac7898a | met |
| Mutants caught | 85% of 30, 70% of 20 control | 70% and 75% (top), 73% (partition) | commit ac7898a | open, in signoff/pending |
| core_clk insertion and skew | 595 ps, 100 ps | not built yet | | open |
| pipe_clk insertion and skew | 350 ps, 80 ps | not built yet | | open |
| Clock gating | 90% of core_clk flops | not measured yet | | open |
| SLVT share | at most 32% | 0% (LVT and RVT only) | synthesis | met |
| Static IR drop | 0.5% partition, 1.5% top | not run | | open |

The top's grid carries an M8 and M9 supply mesh above the M6 and M7 straps of the plan, because a trial
analysis with M6 and M7 alone dropped 6 to 12% with estimated partition powers. Signal routing stays on M1 to
M7. Figures of that trial are estimates.

## Using it

Tools the project needs: the `signoff` command (the sign-off of both levels), Verilator, OpenROAD and Yosys, and
the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with
their versions. `build/` is a working folder and is never committed.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: it runs `make ci` |
| `make ci` | sign-off groups lock, design and bench at both levels, the partition through global placement, equivalence of its placed netlist with the RTL, early sign-off of both levels, and the floorplan and scan target check |
| `make bench` | every testbench run in Verilator |
| `make place-kudu_port`, `make place-kudu_edf` | a level through global placement, with a database after each stage |
| `make signoff` | the whole sign-off of both levels |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking, power and test, with sizes
  derived
- [doc/interface.rst](doc/interface.rst): ports, registers and the rules that the testbench checks
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and covering runs
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something
