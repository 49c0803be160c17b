Release 1.5
===========

Release 1.5 of Kudu-EDF is commit **c5103dc**, the next base for metal-only changes:

- ECO 1's change is in the source: ``release_gap`` resets to 101 in the RTL, the reference model and the
  testbench, which equal the locked release 1.4 files. The ECO 1 stage, configuration, design file and
  patches left main, and a reset value of 102 is a fault of the top's sign-off that the testbench must
  catch.
- Both levels carry spare cells, planned in the specification's "Spare cells" section, reviewed
  (W1 to W12 in ``doc/design_review.rst``), made by the place stage and fixed in place
  (``runs/spare_cells.rst``).
- The top's pins are those of release 1.4, placed by the floorplan from ``flow/kudu_edf/pins.lef``, and
  the partition's pins follow from its unchanged netlist, so both levels' LEF outline and pins equal
  release 1.4's.
- The top's shift-mode hold repair sees the functional scenes, so it no longer spends functional setup.

Release 1.4 is rebuilt from commit 2bd354e, release 1.3 from 5a63f9b, release 1.2 from d1b2f35, release
1.1 from 994c7a9 and release 1.0 from 99ed414.

What was run
------------

1. A clean checkout of c5103dc with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--record``, with four
   layout threads and 8 sign-off jobs. It built both levels from the RTL to GDS, ran the sign-off command
   on both levels and every own check, and renewed ``runs/signoff.csv``. It took 88.4 minutes and exited 2: both levels gave
   SIGNOFF PASS, and every own check passed except the top's scan shift check (open items).
2. Beside it, on the same build once the layout was done: ``make views views-check lef-check
   lef-check-fails``, and the pictures of both levels with ``flow/picture.tcl`` and
   ``flow/picture_spares.tcl`` (the ``pictures`` rule of c5103dc had lost its list of pictures with
   ECO 1's picture; 3f5140d gives it back).
3. ``.ci/run`` on another clean clone of c5103dc with an empty home folder, beside step 1: it passed in
   460 s.

Not run: ``signoff run --release`` on either level, for lack of time in this session; ``make
hold-buffers-*``, ``make timing-compare`` and ``make scan-wire`` on this build. An earlier release run of
efb3d93 was stopped during the partition's sign-off once its views showed 695 of the top's 1,371 pins in
new places; c5103dc fixes the pins, and that run's figures are not used. No target was forced
(``make -B``) in the release build.

Verdicts
--------

==============================================  ======================  ======================
Run on the release build of c5103dc             kudu_port               kudu_edf
==============================================  ======================  ======================
``make signoff SIGNOFF_FLAGS=--record``         SIGNOFF PASS, 27        SIGNOFF PASS, 30
``signoff run --release``                       not run                 not run
scan shift, four-state                          8 chains, 4 outputs     stopped on chain 64; 25 outputs
make targets, trunk, layout, spares             pass                    pass
views-check (31 checks), lef-check              pass                    pass
==============================================  ======================  ======================

Excerpts: ``runs/excerpts/kudu_port_signoff.txt``, ``kudu_edf_signoff.txt``, ``targets.txt`` and
``spares.txt``.

Targets of this release
-----------------------

======================================  =======================  ========================================
Figure                                  Release 1.4              Release 1.5 (this run)
======================================  =======================  ========================================
Sign-off, both levels                   SIGNOFF PASS             SIGNOFF PASS (27, 30); --release not run
``release_gap`` after core reset        101 by the ECO patch     101 in the RTL; locked bench and model
                                                                 pass; 102 fails the bench (faults)
Spare cells                             none                     partition 215 in 21 islands (1.54%),
                                                                 top 1,568 in 162 islands (1.58%)
Farthest logic cell from a spare kind   none                     partition 17.4 um, top 29.9 um
LEF outline and pins                    release 1.4              equal at both levels
Top setup at SS                         +63.5 ps                 +39.8 ps
Hold, both levels                       +5.4 top, +9.6 part.     +4.4 ps top, +5.7 ps partition
Flat functional setup, hold             +60.1, +5.4 ps           +38.2, +5.0 ps
Hold cells                              1,246 top, 215 part.     1,184 top, 203 partition
Cell area                               14,157.5, 3,269.6 um2    14,346.5 (+159.6 spares), 3,286.2 um2
                                                                 (+24.1 spares)
TT power                                77.98, 3.171 mW          79.18 mW (+1.5%), 3.259 mW (+2.8%)
Partition utilization, channels         57.6%, 11.988 um         58.0%, 11.988 um
Mutants                                 29/30 20/20, 30/30 19/20 the same draws and survivors
Coverage, IR, SLVT                      pass                     pass, 0% SLVT
core_clk insertion, skew                474.1, 49.1 ps           489.5, 51.4 ps
Partition clock pins                    26.2, 7.9 ps             29.9, 8.3 ps
Gated core_clk flops                    98.5%                    98.2%, spare flops counted as ungated
CI                                      543 s                    460 s on a clean clone of c5103dc
======================================  =======================  ========================================

The partition's power rose by 0.088 mW. Its spares draw 0.023 mW; its clock buffers draw 0.090 mW more
than in release 1.4 (1.451 against 1.360 mW), from a heavier tree, since trial 1 of the spares kept the
partition within 0.01% with the same kinds. At the top the spares draw 0.121 mW, the clock buffers 0.334
mW more (the 105 spare core_clk flops hang on the columns' free trees across the band, channels and
margins), and the eight partitions add 0.70 mW. These are from the sign-off's instance power at TT on
its workload, grouped by cell name.

Open items
----------

- ``signoff run --release`` on both levels, not run.
- The top's scan shift check stopped on chain 64, whose last flop (``u_slice_0.g_crosspoint[0].
  u_crosspoint.second_desc[29]``) is fed straight from a partition output, which the check's rule takes
  for a synchronizer's first stage. The top's chains were not shifted in this run.
- TT power beyond 1% at both levels, with its cause above; spare flops behind a held-off clock gate are
  the next attempt.
- Two bounds are met with little to spare: the top's ``xor2`` reach (29.9 against 30 um) and the
  partition clock pins (29.9 against 30 ps).
- The flop kinds' reach is measured from the registers that the report's trace reaches, fewer than all.
- From earlier releases: regions balanced on placement estimates, the delay-buffer step, two
  unreachable mutants, the calendar start edge exact only after core reset, intake-to-calendar 10/10,
  the SRAM's typical-only model.
