# Kudu-EDF

Kudu-EDF is the earliest-deadline-first egress scheduler of an 800G fronthaul switch, in ASAP7 at a core clock
of 937.5 MHz. Eight ingress pipelines deliver 64-bit descriptors over valid/ready links. Each descriptor gets a
deadline from its class budget and the time bus, is filed in the calendar of its 100G egress port, and is released
earliest deadline first; a descriptor whose deadline has passed is dropped and counted. The design has two levels:
the port partition `kudu_port`, hardened and placed eight times, and the top `kudu_edf` with the crossbar, the
merge arbiters and eight SRAM calendars.

![Routed top: partitions north and south, SRAM calendars and slice logic in the middle band](runs/pictures/kudu_edf_routed.png)

The current layout is commit 8641f3f, release 1.5 (commit f6ac834) with one RTL change after freeze,
for two faults at a reset that failing tests showed: a core reset now closes every ingress link before the
core logic behind it enters reset, and `axi_bvalid` and `axi_rvalid` fall with `cfg_rst_n`
([runs/core_reset_links.rst](runs/core_reset_links.rst)). The first layout of that RTL (96ab412) missed
five of release 1.5's targets; the second keeps the partition's outline and pins of release 1.4, builds
a cheaper partition clock tree, keeps more hold margin on the top's input paths and ends each top scan
chain near its port. On a clean checkout of 8641f3f, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS
for `kudu_port` (27 checks) and `kudu_edf` (30, the 102 fault caught), and every own check passed, so
signoff/pending is empty and **that layout is signed off**. The figures below come from that run unless a row names
another. Release 1.5 (both levels carry spare cells, ECO 1 in the source) is rebuilt from f6ac834, 1.4
from 2bd354e, 1.3 from 5a63f9b, 1.2 from d1b2f35, 1.1 from 994c7a9 and 1.0 from 99ed414. No ECO script or
patch is in the tree: ECO 1's stage and patches run at 2bd354e.

![Spare cells of the routed top: islands in the band, the channels and the outer margins](runs/pictures/kudu_edf_spares.png)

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
| Sign-off, kudu_port | SIGNOFF PASS | SIGNOFF PASS, 27 checks | make signoff on a clean checkout of 8641f3f, runs/excerpts/kudu_port_signoff.txt | met |
| Sign-off, kudu_edf | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the 102 fault caught | make signoff on a clean checkout of 8641f3f, runs/excerpts/kudu_edf_signoff.txt | met |
| Release bars (`signoff run --release`) | SIGNOFF PASS at both levels | kudu_port SIGNOFF PASS, 28 checks; kudu_edf SIGNOFF PASS, 31 checks, record 19 of 19 | signoff run --release on the build of 8641f3f, each alone, runs/excerpts/kudu_port_release.txt, kudu_edf_release.txt | met |
| `release_gap` after every core reset | 101 in the RTL; locked testbench and model pass on RTL and netlists; 102 fails the bench | 101 at every output after every core reset, first releases at ceil(101 n / 16); `signoff lock` passes; a reset value of 102 fails the bench | sign-off lock, bench, gatesim, faults | met |
| Spare cells | kinds and counts of the plan in every island, about 1% of logic cells, at most 2% | partition 214 in 21 islands (1.53%, 23.8 um2); top 1,533 in 158 islands (1.55%, 156.8 um2); every island holds every gate kind and both ties, spare flops' clocks tied low | make spares-kudu_port, spares-kudu_edf, runs/excerpts/spares.txt | met |
| Distance to the nearest spare of each kind | at most 20 um in a partition, 30 um at the top | partition 15.7 to 17.3 um; top 24.0 to 25.6 um, flops 24.0 um (core_clk), 20.2 um (cfg_clk) | make spares-* on the routed levels | met |
| LEF outline and pins | equal to release 1.4's | both equal: the partition 101.196 x 58.86 um and 252 pins, the top 453.6 x 226.8 um and 1,371 pins | make lef-check, runs/core_reset_links.rst | met |
| Cells | 13,000 per partition, 67,000 at the top (1.5 times allowed) | 12,684 and 66,459 synthesized | sign-off size | met |
| Die area | at most 6,000 um2 partition, 103,000 um2 top | 5,956 um2, 102,876 um2 | sign-off placement | met |
| Setup and hold, both modes (SS, FF, 5% OCV) | no negative slack; top setup at least +25 ps | partition +81.3 ps setup, +5.8 ps hold; top +54.7 ps setup, +5.7 ps hold | sign-off slack | met |
| core_clk insertion, skew across both levels | at most 595 ps, 100 ps | 479.4 ps, 43.2 ps at SS | make targets | met |
| pipe_clk insertion, skew, every clock | at most 350 ps, 80 ps | 179.1 ps and 4.9 ps for pipe_clk_0, every clock within both | make targets | met |
| Partition clock pins | within 30 ps of the plan and of each other | 23.4 ps from the plan and 8.8 ps apart on the sign-off parasitics, 21.7 and 8.2 ps on the trunk report's | make targets, trunk-kudu_edf | met |
| Top core_clk regions against the partitions' registers | median within 20 ps | farthest 9.7 ps (free_0) | make trunk-kudu_edf | met |
| Flat timing, both modes, SS and FF | no negative slack; functional setup at least +20 ps | functional setup +53.2 ps, hold +5.7 ps at FF; shift hold +2.2 ps at SS, +5.2 ps at FF | make targets, runs/excerpts/targets.txt | met |
| Gated core_clk flops | at least 90%, spare flops as the plan says | 98.4% of both levels, the spare flops, whose clocks are tied, left out | make targets | met |
| SLVT share | at most 32% | 0% | make targets | met |
| Partition utilization, channels | 58%, at most 12 um, spares counted | 58.2% placed, channels 11.988 um | make layout-check-kudu_port, layout-check-kudu_edf | met |
| Scan shift, four-state reset | every chain, no unknown control output | 8 and 84 chains shift; four-state 4 and 25 control outputs known | make scan-shift-*, four-state-* | met |
| Hold cells | at most 10% more than release 1.4's (1,246 top, 215 partition) | 1,138 at the top, 197 in each partition | routed DEF count, runs/core_reset_links.rst | met |
| Cell area of both levels | grows only by the spares | partition 3,296.7 um2 (+27.1: spares +23.8, the reset change +3.8 at synthesis, other cells -0.5); top 14,317.0 um2 (+159.5: spares +156.8, the reset change +3.6 at synthesis, other cells -0.9) | sign-off placement, runs/core_reset_links.rst | met, with the reset change's cells stated |
| TT power | within 1% of release 1.4's 77.98 mW top, 3.171 mW partition | top 78.03 mW (+0.06%), partition 3.184 mW (+0.41%) | sign-off power, runs/core_reset_links.rst | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30/30 and 19/20, top 29/30 and 20/20, as in release 1.5 | sign-off mutants, runs/mutant_survivors.rst | met |
| Coverage | 90% of lines and branches | both levels pass | sign-off coverage | met |
| Static IR drop | 0.5% partition, 1.5% top | both levels pass | sign-off ir | met |
| Intake FIFO to calendar write, no contention | at most 10 core cycles | 10 | testbench, goal bench_max_intake_to_calendar_cycles | met, no margin |
| Enqueues, dequeues, admits per 1,000 cycles | 500, 500, 1,000 | 500, 500, 1,000 | +test=workload | met |
| Hand-off views | read back against the databases, spare list included | 31 of 31 checks pass | make views views-check on the build of 8641f3f | met |
| CI on a clean clone | about 20 minutes | 24.9 min on a clean clone of 8641f3f beside the release run (8.1 min alone for release 1.5) | .ci/run | met |

The SRAM has only a typical timing model, derated by 10% at SS and FF, so every slack through it is an
estimate, and its 3 mW per instance is assumed. The supply the chip must provide, with its feed points,
is in [doc/integration.rst](doc/integration.rst).

## Core reset change (96ab412, laid out again at 8641f3f)

Two tests written from the interface failed on release 1.5's RTL: with every link offering back to back,
a core reset of 8 cycles let the links take descriptors for about 3.5 ns after the core logic had entered
reset, and the reset dropped them without a count; and `axi_bvalid` and `axi_rvalid` stayed high for two
`cfg_clk` edges after `cfg_rst_n` fell. The partition's `core_reset` pin now closes its link at once, and
the core logic of both levels enters reset 6 cycles later and leaves it as before, which holds for every
`pipe_clk` at 0.6 times `core_clk` or faster; the response valids are gated by `cfg_rst_n` itself. The
interface, the specification, the integration notes and the review table (R1, X1 to X5) state the new
rules, and the interface states ten more rules exactly (filing and SRAM write edges, counter reads,
release order, releases after an expiry or an enable, AXI ready, `bucket_shift`, status). Laid out with
the flow of release 1.5 (96ab412), the change missed five of release 1.5's targets: the partition's
outline, its TT power, flat shift hold at FF, one region median and the top's area. The second layout
mends the causes in the flow: the partition's outline and pins are stated from release 1.4's LEF, its
clock tree leaves aim at a 45 ps slew, the top's hold trim keeps 10 ps more on input paths, whose input
delay each timer counts from its own reference register, and the top's chains end near their
`scan_out` ports. The record is [runs/core_reset_links.rst](runs/core_reset_links.rst).

## Release 1.5

Release 1.5 is commit f6ac834, the next base for metal-only changes. ECO 1 is in the source: the RTL,
the reference model and the testbench reset `release_gap` to 101, the testbench and model equal the
locked release 1.4 files, and a reset value of 102 is a fault of the top's sign-off. Both levels carry
spare cells, planned and derived in the specification's "Spare cells" section and reviewed (W1 to W12
in [doc/design_review.rst](doc/design_review.rst)): islands of INVx2, NAND2x1, NOR2x1, AO21x1, OA21x2,
XOR2x1, BUFx4, a tie-low and a tie-high on a 7 x 3 grid in each partition and a 21 x 9 grid at the top,
with a DFFHQNx1 for each clock in the islands nearest that clock's registers, its clock pin tied low
until a fix joins it to a leaf clock net, named `spare_r<row>c<column>_<kind>`, made by the place
stage, tied, left open and fixed in place. `make spares-kudu_port spares-kudu_edf` reports them; `make
views` lists them for later changes, and [doc/integration.rst](doc/integration.rst) says how a
metal-only change reaches them. The top's pins are placed from release 1.4's LEF, the top's shift-mode
hold repair sees the functional scenes, and the top's regions are built with an allowance for routing.
Two earlier release runs, of c5103dc and 43f4648, were not kept; their figures and causes are in
[runs/spare_cells.rst](runs/spare_cells.rst). The record is [runs/release_1.5.rst](runs/release_1.5.rst).

![Spare cells of the routed partition, 21 islands](runs/pictures/kudu_port_spares.png)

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

Nothing stands in signoff/pending. The five items that the first layout of the core reset change missed
(the partition's outline and pins, its TT power, flat shift hold at FF, one region median and the top's
area) are met on the layout of 8641f3f, with their causes and fixes in
[runs/core_reset_links.rst](runs/core_reset_links.rst). `signoff run --release` on this layout gave SIGNOFF PASS at both levels (`kudu_port` 28 checks, `kudu_edf` 31).

Other weaknesses:

- Thin margins: flat shift hold at SS +2.2 ps, on `scan_in[83]` into the first flop of the `cfg_clk`
  chain.
- The block tolerates `cfg_clk` at most 6.7 ps early and 8.8 ps late against `core_clk` at their ports
  (doc/integration.rst, Clocks).
- A core reset rests on a bound: every `pipe_clk_N` at 0.6 times `core_clk` or faster, and running through
  the reset. A core reset shorter than the 8-cycle minimum can close the links without resetting the logic.
- The equivalence checker gave no answer on release 1.4's ECO netlist against the patched RTL
  (runs/eco1.rst); the sign-off's equiv and rtl checks pass on release 1.5's top.
- The intake-to-calendar latency meets 10 cycles with none to spare, and only descriptors that meet nothing
  on their link or output while time steps once a cycle are measured.
- The top keeps 1,138 hold cells and each partition 197. The ingress inputs at both levels need theirs for
  the input budget's zero minimum delay, and the SRAM inputs for the memory's 50 ps hold time
  (runs/hold_trim.rst).
- The layout tool's timer reads the top's setup lower than the sign-off's on the same layout: 1.5 ps at
  the sign-off's worst endpoint and up to 4.3 ps over its worst 50 (make timing-compare on the build of
  8641f3f, runs/excerpts/timing_compare.txt).
- Each timer counts a port's delay from its own reference register near the mean clock arrival, so port
  paths read differently in the flow, the sign-off and flat timing: 8.3, 1.2 and -0.6 ps of hold on
  `time_now[8]` in the first layout, and +9.4 ps of setup on `scan_out[68]` in the flow against +41.1 ps
  in the sign-off in a working layout (runs/core_reset_links.rst). The top's trim keeps 10 ps more hold on
  input paths for it.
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
| `make lef-check` | both levels' LEF outline and pins against release 1.4's, from the pin lists that the floorplans place from (flow/kudu_port/pins.lef, flow/kudu_edf/pins.lef) |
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
