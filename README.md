# Kudu-EDF

Kudu-EDF is the earliest-deadline-first egress scheduler of an 800G fronthaul switch, in ASAP7 at a core clock
of 937.5 MHz. Eight ingress pipelines deliver 64-bit descriptors over valid/ready links. Each descriptor gets a
deadline from its class budget and the time bus, is filed in the calendar of its 100G egress port, and is released
earliest deadline first; a descriptor whose deadline has passed is dropped and counted. The design has two levels:
the port partition `kudu_port`, hardened and placed eight times, and the top `kudu_edf` with the crossbar, the
merge arbiters and eight SRAM calendars.

![Routed top: partitions north and south, SRAM calendars and slice logic in the middle band](runs/pictures/kudu_edf_routed.png)

Main is on its way to release 1.5: the change of ECO 1 (`release_gap` resets to 101) is now in the RTL,
the reference model and the testbench, and both levels are being laid out again with spare cells. The
figures below are still those of release 1.4 until the release 1.5 run renews them. Release 1.4 is
rebuilt from its own commit, 2bd354e.

Both levels are **signed off**, and this is **release 1.4** (commit 2bd354e). Its top is the ECO 1 top:
release 1.3's routed top with every output's `release_gap` resetting to 101, the pacing of its 100G port,
made by a scripted stage on that database ([runs/eco1.rst](runs/eco1.rst)), beside release 1.3's
partition. The release run, `make signoff` on a clean checkout of cbd0257, gave SIGNOFF PASS for
`kudu_port` and `kudu_edf` with every own check passing on the frozen and the ECO top, and failed the ECO
top's sign-off on one goal whose bound left out the new nets. With that bound corrected in 2bd354e, the
ECO top's sign-off gave SIGNOFF PASS on the same build, and `signoff run --release` passed for all three
configurations ([runs/release_1.4.rst](runs/release_1.4.rst)). signoff/pending is empty. The top's
figures below are those of the ECO top (`kudu_edf_eco1`) with the release 1.3 partitions, from the
release run unless a row names another. One item stays open: the equivalence checker proves the ECO
netlist equal to the patched synthesis but not to the patched RTL.

## RTL freeze and size

The RTL is frozen at commit 2d18178, and a later RTL change needs a reason from a report, a review finding
or a failing test. The planned cell counts were corrected at the freeze to 13,000 per partition and 67,000
at the top. The design holds 167,687 cells in both levels against the 195,000 first estimated (22,000 per
partition and 19,000 at the top): the partition maps to fewer cells than estimated, and the top to more,
mainly for its 8,320 crosspoint flops and an inverter behind nearly every flop, since the kit's scan flop has
only an inverted output. The specification gives the reasons in full.

## Targets and results

| Target | Specified | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, kudu_port | SIGNOFF PASS | SIGNOFF PASS, 27 checks | release run, runs/excerpts/kudu_port_signoff.txt | met |
| Sign-off, kudu_edf (the frozen top of release 1.3) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release run, runs/excerpts/kudu_edf_signoff.txt | met |
| Sign-off, kudu_edf_eco1 (the ECO 1 top) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, after one failed goal on the first run (runs/release_1.4.rst) | release run, runs/excerpts/kudu_edf_eco1_signoff.txt | met |
| Frozen design rebuilt unchanged | routed DEF and GDS of both levels equal to release 1.3's | equal byte for byte, netlists too | release run against the release 1.3 build | met |
| `[frozen]` keep of the ECO top | ports, pins, pin_order, outline, clock_tree, placement | 0 changes in each | sign-off frozen | met |
| Frozen figures of the ECO | cells_moved 0; cells_added and nets_rerouted at most 100 and 200, each cell and net listed with its purpose | cells_moved 0, cells_removed 0, cells_resized 8, cells_added 4, nets_rerouted 35 (38 routed again, 4 of them new) | sign-off frozen and goals, build/kudu_edf_eco1/eco1_cells.rpt, runs/eco1.rst | met |
| `release_gap` after every core reset | 101 at every output, read back and in the first releases' spacing | 101 at every output after every core reset; first releases at ceil(101 n / 16), 17th at 101 cycles, at most 159 in 1,000 cycles; in RTL, gate-level and the ECO netlist runs | testbench resets and pacing runs, sign-off bench and gatesim | met |
| Equivalence of the ECO netlist | proved equal to the patched RTL | equal to the patched synthesis, register by register; against the patched RTL no answer (exit 2); the sign-off's equiv and rtl pass | make equivalence-eco1-synth, equivalence-eco1, runs/eco1.rst | open |
| Cells | 13,000 per partition, 67,000 at the top (1.5 times allowed) | 12,613 and 66,568 synthesized from the patched sources (67,021 in release 1.3), 167,263 in both levels by the ECO top's sign-off | sign-off size | met |
| Die area | at most 6,000 um2 partition, 103,000 um2 top | 5,956 um2, 102,876 um2 | sign-off placement | met |
| Setup and hold, both modes (SS, FF, 5% OCV) | no negative slack; top setup at least +25 ps | partition +92.7 ps setup, +9.6 ps hold; ECO top +63.5 ps setup (func), +727.3 ps (shift), +5.4 ps hold, as release 1.3's top | sign-off slack | met |
| Port skew at port registers | within the sign-off's bound | 34.7 ps partition, 54.7 ps top, the largest of every mode and corner | sign-off clocks | met |
| Flat timing, both modes, SS and FF | no negative slack; functional setup at least +20 ps | ECO top with the partitions: functional setup +60.1 ps, hold +5.4 ps at FF; shift hold +28.0 ps at SS, +5.4 ps at FF | make targets on the ECO top | met |
| core_clk insertion, skew across both levels | at most 595 ps, 100 ps | 474.1 ps, 49.1 ps at SS | make targets on the ECO top | met |
| pipe_clk insertion, skew, every clock | at most 350 ps, 80 ps | 177.6 to 177.8 ps, 6.1 ps at SS | make targets on the ECO top | met |
| Partition clock pins | within 30 ps of the plan and of each other | 23.7 ps from the plan and 7.1 ps apart on the trunk report's own extraction, 26.2 and 7.9 ps on the sign-off parasitics | make trunk-kudu_edf and make targets on the ECO top | met |
| Top core_clk regions against the partitions' registers | median within 20 ps | -18.1 ps (free_0) to +9.2 ps (gates_2) | make trunk-kudu_edf on the ECO top, runs/region_trees.rst | met |
| Flow's final timing against sign-off, worst path | within 3 ps, or the cause stated | top 3.4 ps, the two timers on the same parasitics; partition 1.1 ps on its worst register path (release 1.3's databases, unchanged) | make timing-compare, runs/release_1.3.rst | cause stated |
| Top scan wire | at most 60.3 mm (release 1.2) | 58.8 mm, unchanged by the ECO | make scan-wire | met |
| Gated core_clk flops | at least 90% | 98.5% of both levels | make trunk-kudu_edf, make targets on the ECO top | met |
| SLVT share | at most 32% | 0% | make targets on the ECO top | met |
| Partition utilization, channels | 58%, at most 12 um | 57.6% placed, channels 11.988 um | make layout-check-kudu_port, layout-check-kudu_edf | met |
| Supply layers | M5 partition, M7 top | grids end on M5 and M7; the top is fed at 996 points on its M7 straps | sign-off routing and grid | met |
| Static IR drop at 0.7 V (TT) | 0.5% partition, 1.5% top (0.56% and 1.67% of 0.63 V) | 0.23% (1.6 mV), ECO top 0.78% (5.4 mV) | sign-off ir | met |
| Intake FIFO to calendar write, no contention | at most 10 core cycles | 10 | testbench, goal bench_max_intake_to_calendar_cycles | met, no margin |
| Enqueues, dequeues, admits per 1,000 cycles | 500, 500, 1,000 | 500, 500, 1,000, measured at release_gap 32, which the run writes | +test=workload | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30/30 and 19/20, ECO top 29/30 and 20/20, the same draw and survivor as release 1.3's top | sign-off mutants, runs/mutant_survivors.rst | met |
| Coverage | 90% of lines and branches | partition 98.9% and 98.5%, ECO top 100% and 99.6% | sign-off coverage | met |
| Hold buffers, both levels with eight partitions | at most 19,000; at most 2,400 at the top and 300 in a partition; ECO top no more than release 1.3's 1,246 | 2,966: 1,246 at the ECO top, none added by the ECO, and 215 in each partition; 0 on crosspoint heads into merge registers | make hold-buffers-kudu_edf on the ECO top, hold-buffers-kudu_port, hold-buffers-crosspoint | met |
| Shift-only hold buffers at the top | at most 552 (release 1.2) | 188 on scan hops and chain ports | make hold-buffers-kudu_edf | met |
| Cell area and TT power of the top | within 0.5% of release 1.3's 14,157 um2 and 77.75 mW | 14,157.5 um2 (+0.35 um2, the 4 new OR2), 77.98 mW (+0.29%) | sign-off power, runs/eco1.rst | met |
| Partition cell area and TT power, at most release 1.2's | 3,278.5 um2, 3.18 mW | 3,269.6 um2, 3.171 mW | sign-off power | met |
| Scan shift, four-state reset | every chain, no unknown control output | 8 and 84 chains; 4 and 25 control outputs known, on the frozen and the ECO top | make scan-shift-*, four-state-* | met |
| CI on a clean clone | about 20 minutes | 543 s on a clean clone of 2bd354e beside the partition's release run; 495 s at the landing of release 1.3's record | .ci/run | met |

The SRAM has only a typical timing model, derated by 10% at SS and FF, so every slack through it is an
estimate, and its 3 mW per instance is assumed. The supply the chip must provide, with its feed points,
is in [doc/integration.rst](doc/integration.rst).

## Release 1.4

Release 1.4 is commit 2bd354e. It is release 1.3 with functional ECO 1 on the routed top: every output's
`release_gap` resets to 101, so that an output enabled without a pacing write releases no faster on
average than its 100G port. The frozen design's RTL, testbench and scripts are those of release 1.3, and
`make` rebuilds its databases unchanged, byte for byte. The change to the RTL, the model and the
testbench is a set of patches in `eco/`, applied to a copy; `flow/kudu_edf/eco1.tcl` swaps 8 AND2 gates
for OR2 in place and adds 4 OR2 in fill sites beside their flops, moving no cell and routing 38 nets
again; `signoff/kudu_edf_eco1.toml` signs the ECO top off with the top's limits and a frozen table
([runs/eco1.rst](runs/eco1.rst)). The top to integrate is the ECO top, `build/kudu_edf_eco1`, whose LEF
has release 1.3's outline and pins ([doc/integration.rst](doc/integration.rst)). The record, with what
was run, the verdicts and the open items, is [runs/release_1.4.rst](runs/release_1.4.rst). Release 1.3 is
rebuilt from commit 5a63f9b, release 1.2 from d1b2f35, release 1.1 from 994c7a9 and release 1.0 from
99ed414.

## Release 1.3

Release 1.3 is commit 5a63f9b. It reworks the top's `core_clk` region trees with the RTL and the
testbench of release 1.2: each of the 16 regions is built to the partitions' register arrival in a call of
its own, with a depth bound and a rebuild with strong cells, each slice's crosspoint gates hang on its
calendar gate's trunk branch, and repair after the tree aims at 25 ps of setup
([runs/region_trees.rst](runs/region_trees.rst)). A trim stage after routing takes out the hold cells that
no longer serve, timed on the sign-off's extraction ([runs/hold_trim.rst](runs/hold_trim.rst)), and the
final timing of both levels reads that extraction too
([runs/flow_signoff_timing.rst](runs/flow_signoff_timing.rst)). The top's sign-off setup slack went from
+11.7 to +63.5 ps, and its hold cells from 3,148 to 1,246. On a clean checkout of 5a63f9b, `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at both levels with every own check passing, `signoff run
--release` gave SIGNOFF PASS at both levels on the same build, and `make views views-check` read back 29 of
29. The record is [runs/release_1.3.rst](runs/release_1.3.rst). Release 1.2 is rebuilt from commit
d1b2f35, release 1.1 from 994c7a9 and release 1.0 from 99ed414.

## Release 1.2

Release 1.2 is commit d1b2f35. It gives every mutant that survived release 1.1 a better test, from exact
rules now written in doc/interface.rst: the intake edge of a gated and of a running partition, the rise of
`ing_ready_N` after a pipe reset, and the calendar's first SRAM write after a core reset. Two survivors reach
no port and stay ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). `make bench` now builds in about
3 minutes instead of 40 to 60. On a clean checkout of d1b2f35, `make signoff SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS at both levels with every own check passing, `signoff run --release` gave SIGNOFF PASS at both
levels on the same build, and `make views views-check` read back 29 of 29. The record is
[runs/release_1.2.rst](runs/release_1.2.rst). Release 1.1 is rebuilt from commit 994c7a9 and release 1.0
from commit 99ed414.

## Release 1.1

Release 1.1 is commit 994c7a9. It recovers hold buffers at their causes with the RTL and the testbench of
release 1.0: hold repair takes the kit's hold cells with one 5 ps margin at every stage, and the scan chains
are stitched by clock gate ([runs/hold_recovery.rst](runs/hold_recovery.rst)). On a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at both levels with every own check passing,
`signoff run --release` gave SIGNOFF PASS at both levels on the same build, and `make views views-check`
read back 29 of 29. The record is [runs/release_1.1.rst](runs/release_1.1.rst). Release 1.0 is rebuilt from
commit 99ed414.

## Release 1.0

Release 1.0 is commit 99ed414. On a clean checkout of it, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF
PASS at both levels with every own check passing, `signoff run --release` gave SIGNOFF PASS at both levels on
the same build, and `make views views-check` built the hand-off views and read back 29 of 29. The commits
after it add the release's records and no file that the build reads. The record, with the verdicts, the
report excerpts, what was run and what was not, is [runs/release_1.0.rst](runs/release_1.0.rst).

## Open items and known weaknesses

- The equivalence checker proves the ECO netlist equal to the synthesis of the patched sources, but gives
  no answer on it against the patched RTL in any of five jobs, and none either on release 1.3's own
  synthesized top against its RTL (runs/eco1.rst). The sign-off's equiv and rtl checks pass on the ECO
  top.
- The intake-to-calendar latency meets 10 cycles with none to spare, and only descriptors that meet nothing
  on their link or output while time steps once a cycle are measured.
- The top's regions are balanced on placement estimates and not again on the routed database, and one
  delay buffer moves a region by 15 to 30 ps, so the region medians lie from -18.1 to +9.2 ps about the
  partitions' register arrival (runs/region_trees.rst).
- The top keeps 1,246 hold cells and each partition 215. The ingress inputs at both levels need theirs for
  the input budget's zero minimum delay, and the SRAM inputs for the memory's 50 ps hold time. The top's
  hold margin at FF is 5.4 ps, the flow's 5 ps margin with little over (runs/hold_trim.rst).
- The layout tool's timer reads the top's worst setup path 3.4 ps worse than the sign-off's on the same
  parasitics (runs/release_1.3.rst).
- Two mutants survive the sign-off's draw and no input reaches them: the read side's not-empty term of the
  partition's gate enable, which the link's wake term always covers, and a write data bit of the
  configuration bridge, which every unit samples in a cycle in which it is still correct
  (runs/mutant_survivors.rst).
- The calendar's first SRAM write from idle is checked to the exact edge only after a core reset; after
  other traffic the testbench still accepts either of the two edges that the interface allows.

## Using it

Tools the project needs: the `signoff` command (the sign-off of both levels), Verilator, OpenROAD and Yosys, and
the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with
their versions. `build/` is a working folder and is never committed.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of CI: it runs `make ci` |
| `make ci` | sign-off groups lock, design, bench, mutants and coverage at both levels, the partition through global placement, equivalence of its placed netlist with the RTL, early sign-off of both levels, the floorplan, scan and spare-plan check of both placed levels, and the spare report on its bad inputs |
| `make bench` | every testbench run in Verilator |
| `make place-kudu_port`, `make place-kudu_edf` | a level through global placement, with a database after each stage |
| `make final-kudu_port`, `make final-kudu_edf` | a level through clock trees, routing, the shift-mode hold ECO, the trim of idle hold cells, fill and GDS, then its extraction and final timing at SS and FF |
| `make timing-compare` | the sign-off's worst 50 endpoints of setup at SS and hold at FF, both modes, beside the flow's final timing, from `COMPARE_BUILD`, `COMPARE_PORT_SIGNOFF` and `COMPARE_EDF_SIGNOFF` |
| `make signoff` | every level from the checkout to GDS, the sign-off command on both levels (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then the scan shift, four-state, target, trunk, clock arrival, layout, feed point and spare checks |
| `make views` | the hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the constraints of both modes and the spare cell list |
| `make spares-kudu_port`, `make spares-kudu_edf` | each routed level's spare cells against the plan: kinds in every island, ties, open outputs, clocks, the distance bound, share, area, TT leakage and the delay of a fix at the farthest spare, into build/targets/spares_LEVEL.rpt |
| `make lef-check` | both levels' LEF outline and pins against release 1.4's, from the committed pin lists in tests/cases |
| `make trunk-kudu_edf` | the trunk plan against the routed trunk: wire and arrival at every trunk buffer, tap branch, regional, crosspoint and egress gate and partition clock pin, at SS and FF, with the pin and gating verdicts on that database |
| `make clocks-kudu_edf` | core_clk arrivals by tree and gate kind, and scan_clk at each partition's two clock pins, from the routed top |
| `make views-check` | reads the hand-off views back against the databases and the top's timing through the partition view against flat timing |
| `make hold-buffers-kudu_edf`, `make hold-buffers-kudu_port` | each level's hold buffers by source and endpoint, and its scan hops by where their clocks part, from the sign-off netlists |
| `make hold-buffers-crosspoint` | the top's hold buffers on paths from crosspoint heads into merge registers |
| `make scan-wire` | the Manhattan length of every chain between consecutive scan flops, on each placed level |
| `make check-feed-points-kudu_edf` | the committed feed points of the drop analysis against those the floorplan writes |
| `make targets` | clock insertion and skew across both levels, partition clock pins, gating and SLVT shares, and flat timing in both modes at SS and FF, from the sign-off runs' netlists and parasitics |
| `make scan-shift-kudu_port`, `make scan-shift-kudu_edf`, `make four-state-kudu_port`, `make four-state-kudu_edf` | a shift through every scan chain, and a reset from X with every control output checked |
| `make scan-shift-fails`, `make four-state-fails`, `make targets-fails`, `make layout-check-fails`, `make views-check-fails`, `make trunk-kudu_edf-fails`, `make hold-buffers-fails`, `make spares-fails`, `make lef-check-fails` | each own check on its bad inputs in tests/cases/, which must fail |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking, power and test, with sizes
  derived
- [doc/interface.rst](doc/interface.rst): ports, registers and the rules that the testbench checks
- [doc/integration.rst](doc/integration.rst): what the chip must provide to place, feed, clock and test the block
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and covering runs
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something
