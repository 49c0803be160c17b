Release 1.5
===========

Release 1.5 of Kudu-EDF is commit **f6ac834**, the next base for metal-only changes:

- ECO 1's change is in the source: ``release_gap`` resets to 101 in the RTL, the reference model and the
  testbench, which equal the locked release 1.4 files. The ECO 1 stage, configuration, design file and
  patches left main, and a reset value of 102 is a fault of the top's sign-off that the testbench must
  catch.
- Both levels carry spare cells, planned in the specification's "Spare cells" section, reviewed
  (W1 to W12 in ``doc/design_review.rst``), made by the place stage and fixed in place
  (``runs/spare_cells.rst``). Spare flops have their clock pin tied low until a fix uses them.
- The top's pins are those of release 1.4, placed by the floorplan from ``flow/kudu_edf/pins.lef``, and
  the partition's pins follow from its unchanged netlist, so both levels' LEF outline and pins equal
  release 1.4's.
- The top's shift-mode hold repair sees the functional scenes, so it no longer spends functional setup.
  The stitcher follows every buffer when it keeps a chain from ending on a synchronizer's first stage,
  and the top's clock regions are built to 6 ps past the partitions' estimated register arrival.

Release 1.4 is rebuilt from commit 2bd354e, release 1.3 from 5a63f9b, release 1.2 from d1b2f35, release
1.1 from 994c7a9 and release 1.0 from 99ed414.

What was run
------------

1. A clean checkout of f6ac834 with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--record``, with four
   layout threads and 8 sign-off jobs. It built both levels from the RTL to GDS, ran the sign-off command
   on both levels and every own check, and renewed ``runs/signoff.csv``. It took 83.5 minutes and exited
   2: both levels gave SIGNOFF PASS, and every own check passed except flat hold in shift mode at FF
   (-1.2 ps, open items).
2. On the same build, once the layout was done: ``make views views-check lef-check lef-check-fails`` and
   ``make pictures``.
3. On the same build, after step 1, one after the other: ``signoff run signoff/kudu_port.toml --release
   -j 12`` and ``signoff run signoff/kudu_edf.toml --release -j 12``, each with its own ``--out``: SIGNOFF
   PASS with 28 checks in 13.9 minutes and with 31 in 36.2 minutes (``runs/excerpts/kudu_port_release_release_1.5.txt``,
   ``kudu_edf_release.txt``).
4. After step 3, on the same build: ``make hold-buffers-kudu_port hold-buffers-kudu_edf scan-wire``
   (``runs/excerpts/hold_buffers_release_1.5.txt``) and ``make timing-compare``
   (``runs/excerpts/timing_compare_release_1.5.txt``: at the sign-off's worst endpoint the flow's final slack is within
   1.2 ps for setup and 0.6 ps for hold at both levels). The top has 18 hold buffers from ``scan_in`` to
   partition scan inputs and 503 from the ingress ports to partition inputs; scan wire is 7.4 mm in the
   partition and 59.2 mm at the top.
5. ``.ci/run`` on another clean clone of f6ac834 with an empty home folder, beside step 1: it passed in
   487 s.

Two earlier release runs were not kept, and their figures are in ``runs/spare_cells.rst``: c5103dc (TT
power +1.5% and +2.8%, the top's scan shift check stopped at chain 64) and 43f4648 (the gating check and
trunk report stopped at the spare flops' tie cells, and the free_0 region was 20.6 ps early). No target was forced
(``make -B``) in the release build.

Verdicts
--------

==============================================  ======================  ======================
Run on the release build of f6ac834             kudu_port               kudu_edf
==============================================  ======================  ======================
``make signoff SIGNOFF_FLAGS=--record``         SIGNOFF PASS, 27        SIGNOFF PASS, 30
``signoff run --release``                       SIGNOFF PASS, 28        SIGNOFF PASS, 31
scan shift, four-state                          8 chains, 4 outputs     84 chains, 25 outputs
make targets, over both levels                  flat shift hold at FF   -1.2 ps, the rest pass
trunk report, layout, spares                    pass                    pass
views-check (31 checks), lef-check              pass                    pass
==============================================  ======================  ======================

Excerpts: ``runs/excerpts/kudu_port_signoff_release_1.5.txt``, ``kudu_edf_signoff.txt``, ``targets.txt``,
``spares.txt``, ``flat_shift_hold_ff.txt`` and the two ``*_release.txt``.

Targets of this release
-----------------------

======================================  =======================  ========================================
Figure                                  Release 1.4              Release 1.5 (this run)
======================================  =======================  ========================================
Sign-off, both levels                   SIGNOFF PASS             SIGNOFF PASS (27, 30); --release PASS (28, 31)
``release_gap`` after core reset        101 by the ECO patch     101 in the RTL; locked bench and model
                                                                 pass; 102 fails the bench (faults)
Spare cells                             none                     partition 215 in 21 islands (1.54%),
                                                                 top 1,585 in 164 islands (1.58%)
Farthest logic cell from a spare kind   none                     partition 17.4 um, top 28.6 um
LEF outline and pins                    release 1.4              equal at both levels
Top setup at SS                         +63.5 ps                 +39.5 ps
Hold, both levels                       +5.4 top, +9.6 part.     +3.4 ps top, +6.7 ps partition
Flat functional setup, hold             +60.1, +5.4 ps           +38.4 ps, +1.0 ps at FF; shift hold
                                                                 -1.2 ps at FF (missed)
Hold cells                              1,246 top, 215 part.     979 top, 210 partition
Cell area                               14,157.5, 3,269.6 um2    14,446.0 um2 (+288.5: spares +160.9,
                                                                 repair buffers +187.1, the rest -59.5);
                                                                 3,287.6 um2 (+18.0: spares +24.1)
TT power                                77.98, 3.171 mW          78.23 mW (+0.32%), 3.186 mW (+0.47%)
Partition utilization, channels         57.6%, 11.988 um         58.0%, 11.988 um
Mutants                                 29/30 20/20 top,         the same draws and survivors
                                        30/30 19/20 partition
Coverage, IR, SLVT                      pass                     pass, 0% SLVT
core_clk insertion, skew                474.1, 49.1 ps           487.3, 52.6 ps
Partition clock pins                    26.2, 7.9 ps             26.7, 11.0 ps (sign-off parasitics)
Top regions, farthest median            18.1 ps                  14.4 ps (free_2)
Gated core_clk flops                    98.5%                    98.5%, 317 spare flops left out
CI                                      543 s                    487 s on a clean clone of f6ac834
======================================  =======================  ========================================

Power. The spares add their leakage only (0.028 uW in a partition, 0.197 uW at the top), since no clock
reaches a spare flop. The clock trees have 89 buffers in the partition and 1,962 clock cells at the top
(85 and 1,951 in release 1.4). The partition's power is 0.015 mW over release 1.4's and the top's 0.25
mW, of which the eight partitions give 0.12 mW. These figures are the sign-off's power at TT on its
workload.

Area. The partition grew by its spares and lost 6.1 um2 of other cells. The top grew by 160.9 um2 of
spares and by 187.1 um2 of timing repair buffers (29,354 against 27,086), and lost 48.9 um2 of sized
logic, 19.6 um2 of hold cells and 3.6 um2 of port buffers (cell classes by instance name in the routed
DEF against release 1.4's ECO top). The target that the area grows only by the spares is met in the
partition and missed at the top by 127.6 um2 (0.9%), the net of the repair buffers.

Open items
----------

- Flat hold in shift mode at FF misses by 1.2 ps on three endpoints: the first scan flop of chains 52,
  53 and 20 inside partitions 6 and 2, reached from ``scan_in`` through the top's and the partition's
  input buffers (``runs/excerpts/flat_shift_hold_ff.txt``). Each level alone has positive hold (sign-off
  slack), and the top repairs shift-mode hold against the partition's timing view, which reads hold at
  those pins 3.2 ps better at FF than flat timing (views-check). The 43f4648 layout had +0.2 ps there. A
  hold margin at the top's inputs into the partitions that covers the view's difference is the next
  attempt (one made).
- The top's cell area grew by 127.6 um2 beyond its spares, in timing repair buffers (one attempt).
- Thin margins: flat functional hold at FF +1.0 ps, the top's hold at sign-off +3.4 ps.
- From earlier releases: regions balanced on placement estimates (now with a 6 ps allowance for
  routing), the delay-buffer step, two unreachable mutants, the calendar start edge exact only after core
  reset, intake-to-calendar 10/10, the SRAM's typical-only model.
