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

Figures come from the runs named in [runs/](runs/index.rst), on the RTL of the commit given there.

| Target | Specified | Measured | Run | Status |
|---|---|---|---|---|
| Partition cells | about 22,000 | 12,613 after synthesis (STAGE_DEPTH 8) | runs/stage_depth.rst | recorded |
| Top cells | 38,000 ceiling | 72,906 after synthesis, of which about 15,500 inverters | runs/stage_depth.rst | open |
| Partition setup, placed (SS, OCV 5%) | WNS no worse than -53 ps core, -64 ps pipe | +36.9 ps core, +301 ps pipe, ideal clocks | partition placement, commit 8a6f238 | met at placement |
| Partition utilization | 58% | 57.5% after placement | scripts/check_layout.py | met |
| Top band routing | no overflow | 0 after global route, die 449.3 x 224.6 um | runs/kudu_edf_trial_route.rst | met (trial) |
| Enqueues, dequeues, admits per 1,000 cycles | 500, 500, 1,000 | see the testbench runs | +test=workload | open |
| core_clk insertion and skew | 595 ps, 100 ps | not built yet | | open |
| pipe_clk insertion and skew | 350 ps, 80 ps | not built yet | | open |
| Clock gating | 90% of core_clk flops | not measured yet | | open |
| SLVT share | at most 32% | 0% (LVT and RVT only) | synthesis | met |
| Static IR drop | 0.5% partition, 1.5% top | not run | | open |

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
