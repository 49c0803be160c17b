Release 1.3
===========

Release 1.3 of Kudu-EDF is commit **5a63f9b**. It reworks the top's ``core_clk`` region trees and the
stages after routing, with the RTL and the testbench of release 1.2 unchanged:

- every region of the top's ``core_clk`` is built to one target leaf arrival, each in a call of its own
  with a depth bound, and the crosspoint gates hang on the branch of their slice's calendar gate
  (``runs/region_trees.rst``);
- repair after the clock tree aims at 25 ps of setup slack at the top;
- a trim stage at both levels removes hold cells that no longer serve, timed on the sign-off's extraction
  (``runs/hold_trim.rst``);
- the final timing of both levels reads OpenROAD's extraction, as the sign-off does
  (``runs/flow_signoff_timing.rst``);
- the router's own commands stand behind hooks in ``tools/layout_hooks.tcl``;
- the top's scan chains are shortened within each gate's flops.

The commits after it add this record, the report excerpts and pictures, and figures and wording in the
documents; none of them changes a file that the build reads. Release 1.2 is rebuilt from commit d1b2f35,
release 1.1 from 994c7a9 and release 1.0 from 99ed414.

What was run
------------

All on one clean checkout of 5a63f9b with ``build/`` empty, in this order, one sign-off at a time:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, with four layout threads. It built both levels
   from the RTL to GDS, ran the sign-off command on the partition and then on the top, and then every own
   check. It took 71.9 minutes on an otherwise idle machine, exited 0, and renewed ``runs/signoff.csv``.
2. ``signoff run signoff/kudu_port.toml --release`` and then ``signoff run signoff/kudu_edf.toml
   --release`` on the same build, twelve jobs each, each with a folder of its own: 17.7 and 35.2
   minutes. Each adds the ``record`` check, which compared every main figure with the renewed
   ``runs/signoff.csv``: 19 of 19 at each level. ``.ci/run`` ran on another clean clone of 5a63f9b, with
   an empty home folder, beside the partition's release run, and passed in 705 s.
3. ``make views views-check views-check-fails``, ``make pictures``, ``make hold-buffers-kudu_edf
   hold-buffers-kudu_port hold-buffers-crosspoint``, ``make scan-wire`` and ``make timing-compare`` on the
   databases of step 1, during the two release runs. They only read those databases and the sign-off
   folders, and wrote the top's timing views and LEF, which the top's sign-off does not read.

No target was forced (``make -B``) in this build. Its routed DEF of both levels equals byte for byte that
of the development build from which the figures of ``runs/region_trees.rst`` trial M were read.

Verdicts
--------

=================================================  ====================================  ====================================
Run on the build of 5a63f9b                        kudu_port                             kudu_edf
=================================================  ====================================  ====================================
``make signoff``, the sign-off command             SIGNOFF PASS, 27 checks               SIGNOFF PASS, 29 checks
``signoff run --release``                          SIGNOFF PASS, 28 checks               SIGNOFF PASS, 30 checks
own checks within ``make signoff``                 all pass                              all pass
=================================================  ====================================  ====================================

::

    SIGNOFF PASS kudu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kudu_edf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kudu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kudu_edf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan shift: 8 passed, 0 failed
    scan shift: 84 passed, 0 failed
    four-state: 4 passed, 0 failed
    four-state: 25 passed, 0 failed
    PASS core_clk insertion 474.1 ps, at most 595.0 ps (SS)
    PASS core_clk skew 49.1 ps, at most 100.0 ps (SS)
    PASS flat setup func at SS: worst 60.1 ps, total 0.0 ps, at least 0.0 ps
    PASS flat hold func at FF: worst 5.4 ps, total 0.0 ps, at least 0.0 ps
    PASS partition clock pins, farthest pin from the plan 26.2 ps, at most 30.0 ps (SS)
    PASS partition clock pins, spread between pins 7.9 ps, at most 30.0 ps (SS)
    PASS top regions, farthest median from the target (free_0) 18.1 ps, at most 20.0 ps (SS)
    PASS gating: 98.5% of core_clk flops behind a clock gate, at least 90%
    PASS scan/stitched: 15575 of 15575 scan flops on a chain
    PASS views: 29 of 29 checks pass

The check lines of both sign-off runs are in ``runs/excerpts/kudu_port_signoff.txt`` and
``kudu_edf_signoff.txt``, those of the release runs in ``kudu_port_release.txt`` and ``kudu_edf_release.txt``,
the target, trunk and layout lines in ``targets.txt``, and the flow against the sign-off in
``timing_compare_release_1.3.txt``.

Targets of this job
-------------------

===============================================  ===============  ===============  ====================================
Figure                                           Release 1.2      Target           Release 1.3
===============================================  ===============  ===============  ====================================
top sign-off setup slack at SS, both modes       +11.7 ps         at least +25 ps  +63.5 ps (func), +727.3 ps (shift)
flat functional setup slack at SS                +6.6 ps          at least +20 ps  +60.1 ps
top hold cells (make hold-buffers-kudu_edf)      3,148            at most 2,400    1,246
crosspoint heads to merge registers, hold cells  696 (693 by      at most 100      0
                                                 make hold-
                                                 buffers-
                                                 crosspoint)
partition hold cells                             369              at most 300      215
flow against sign-off, worst path                10.4 ps top,     within 3 ps, or  top 3.4 ps, cause stated below;
                                                 12.4 ps          the cause        partition 1.1 ps on its worst
                                                 partition                         register path
shift-only hold cells at the top                 552              at most 552      188
top scan wire                                    60.3 mm (60.8    at most 60.3 mm  58.8 mm
                                                 by make
                                                 scan-wire)
===============================================  ===============  ===============  ====================================

The shift-only hold cells are those on scan hops between top flops (137), on ``scan_in`` ports into the
partitions (28) and into top flops (23), and on ``scan_out`` ports (none). Scan wire is the Manhattan
distance between consecutive scan flops of every chain on the placed top (``make scan-wire``), which
reads release 1.2's placement as 60.8 mm where its record gave 60.3 mm.

Flow against sign-off. On the same routed top, the flow's final timing reads the sign-off's own SPEF
body (equal line for line but for the date), the same Liberty files and the same constraints. The
required time at the worst endpoint, ``u_slice_0.u_merge_arbiter.merged_desc[33]`` D, is 1,410.5 ps in
both, and the layout tool's timer finds the latest arrival 3.4 ps later (1,350.4 against 1,347.0 ps), from
crosspoint 6's head where the sign-off's timer finds crosspoint 2's. Over the 50 worst setup endpoints the
flow reads -6.4 to +0.1 ps against the sign-off (mean -2.3 ps), always the more pessimistic, and hold
within 0.3 ps. The remaining difference is the two timers' stage delays on identical inputs, not
extraction, corners or derates. In the partition the flow's worst setup endpoint is the output port
``xbar_desc``, which the layout tool credits differently through its ``-reference_pin`` budget
(``runs/flow_signoff_timing.rst``); its worst register path reads 91.5 against 92.7 ps.

Other targets on the same database
----------------------------------

==============================================  ==============================  ==============================
Target                                          Release 1.2                     Release 1.3
==============================================  ==============================  ==============================
core_clk insertion, skew (SS, both levels)      472.1 ps, 47.9 ps               474.1 ps, 49.1 ps
pipe_clk insertion, skew (SS)                   177.7 ps, 6.1 ps                177.8 ps, 6.1 ps
partition clock pins, from plan and apart       23.4 ps, 7.9 ps                 26.2 ps, 7.9 ps
gated core_clk flops                            98.5%                           98.5%
SLVT share                                      0%                              0%
cell area, partition and top                    3,278.5 um2, 14,371 um2         3,269.6 um2, 14,157 um2
power at TT, partition and top                  3.18 mW, 78.0 mW                3.171 mW, 77.75 mW
static IR drop, partition and top               0.23%, 0.74%                    0.23%, 0.78%
hold at FF, partition and top (sign-off)        +12.2 ps, +10.1 ps              +9.6 ps, +5.4 ps
mutants, partition and top (all, control)       30/30, 19/20; 29/30, 20/20      30/30, 19/20; 29/30, 20/20
coverage, partition and top (lines, branches)   98.9%, 98.5%; 100%, 99.6%       98.9%, 98.5%; 100%, 99.6%
==============================================  ==============================  ==============================

The figures on both sides are those of each release's run at that level. The top's hold margin fell from
10.1 to 5.4 ps at FF, as the trim stage removes what the 5 ps margin no longer needs. The top's core_clk
insertion figure includes the partitions' trees, and the partition pins sit 2.8 ps further from the plan
than in release 1.2, 3.8 ps inside the 30 ps window.

Hold cells removed per class
----------------------------

The trim stage on this build, from ``trim_cells.rpt`` of each level and the classes of
``scripts/hold_buffers.py --cells`` on a netlist of the stage's input. Every cell kept was kept for hold:
with it removed, a path through it would end under the 5 ps margin and a 2 ps guard at FF or in shift
mode. None was kept for setup, since no path came within the setup guard.

=========================================  =====  =======  =========  ====
Class (top)                                Input  Removed  Put back   Stay
=========================================  =====  =======  =========  ====
input port ing_desc to partition input     678    49       0          629
top flop to top flop SI                    408    272      0          136
top logic to top flop D                    282    221      30         61
top flop to several                        264    145      13         119
top flop to SRAM input wd_in               187    108      8          79
top flop to output port egr_desc           148    148      0          0
top flop to top logic                      146    128      14         18
top flop to top flop D                     136    124      0          12
top flop to SRAM input addr_in             85     48       0          37
input port scan_in to partition input      60     32       0          28
input port axi_wdata to top flop D         43     6        0          37
input port scan_in to top flop SI          41     18       0          23
other (16 classes)                         141    74       2          67
total                                      2,619  1,373    67         1,246
=========================================  =====  =======  =========  ====

=========================================  =====  =======  =========  ====
Class (partition)                          Input  Removed  Put back   Stay
=========================================  =====  =======  =========  ====
input port ing_desc to flop D              157    62       2          95
flop to flop SI                            87     55       0          32
input port cfg_wdata to flop D             34     2        0          32
input port time_now to flop D              30     14       0          16
flop to synchronizer first stage D         19     6        0          13
logic to flop D                            17     8        0          9
other (8 classes)                          25     7        0          18
total                                      369    154      2          215
=========================================  =====  =======  =========  ====

"Put back" counts cells whose path missed hold once rerouted and that the stage restored. The classes
that stay are those that ``runs/hold_recovery.rst`` found inevitable: the ingress inputs at both levels
for the input budget's zero minimum delay, the partition's core-side inputs, the SRAM's 50 ps hold time
and scan hops between different gates (121 of the top's 137). The egress outputs, added at global route
on estimated wires, all went.

What was not run
----------------

- No ``make bench`` run on this build; the sign-off's bench, coverage, mutant and gate-level checks ran the
  testbench at both levels.
- The sign-off's LVS check traces the GDS's metal and vias to the cells' pins and extracts no device, since
  the kit has no LVS deck; no other LVS was run.
- No timing at chip level. The timing comparison covers the 50 worst endpoints of setup at SS and of hold
  at FF in each mode, not TT, input ports or hold at SS.

Open items
----------

None stands open in the sign-off of either level, and signoff/pending is empty. Known weaknesses, each with
its figure from this run:

- The top's regions are balanced on placement estimates and not again on the routed database, and a delay
  buffer moves a region by 15 to 30 ps, so the medians lie from -18.1 ps (free_0) to +9.2 ps (gates_2)
  about the target.
- The layout tool's timer reads the top's worst setup path 3.4 ps worse than the sign-off's on the same
  parasitics.
- Two mutants survive that no input reaches (``runs/mutant_survivors.rst``).
- The calendar's first SRAM write from idle is checked to the exact edge only after a core reset.
- Intake FIFO to calendar write: 10 core cycles against at most 10, with none to spare.
- The calendar SRAM has only a typical model, derated by 10% at SS and FF, so every slack through it is an
  estimate, and its 3 mW per instance is assumed.
