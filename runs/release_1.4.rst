Release 1.4
===========

Release 1.4 of Kudu-EDF is commit **2bd354e**. Its top is the ECO 1 top: release 1.3's routed top with
the ``release_gap`` register of every output resetting to 101, the pacing of its 100G port, in place of
32 (``runs/eco1.rst``). The partition and the frozen top are release 1.3's, rebuilt unchanged:

- the specification and the interface state the new reset value and every rule that it moves, and
  ``doc/design_review.rst`` holds the review of the change (V1 to V11);
- ``eco/`` holds the change to the RTL, the reference model and the testbench as patches, which ``make``
  applies to a copy under ``build/eco1/src``;
- ``flow/kudu_edf/eco1.tcl`` makes the change on the routed top database, and ``signoff/kudu_edf_eco1.toml``
  signs the result off with the top's limits, a frozen table and goals on the frozen figures;
- ``make signoff`` builds and signs off the ECO after the frozen design and runs the top's own checks on
  the ECO top too, and CI runs the ECO's testbench on the patched copy.

Release 1.3 is rebuilt from commit 5a63f9b, release 1.2 from d1b2f35, release 1.1 from 994c7a9 and release
1.0 from 99ed414.

What was run
------------

1. A clean checkout of cbd0257 with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--record
   SIGNOFF_JOBS=11``, with four layout threads. It built both levels from the RTL to GDS and ECO 1 on the
   routed top, ran the sign-off command on the partition, the top and the ECO top, and every own check
   on both tops. It took 121.3 minutes and exited 2: ``kudu_port`` and ``kudu_edf`` gave SIGNOFF PASS and
   every own check passed, but ``kudu_edf_eco1`` failed one goal, ``nets_rerouted`` 35 against a bound of
   34, with every other check passing. The bound had left out the 4 nets that the ECO creates, which the
   sign-off counts as rerouted (``runs/eco1.rst``, Frozen figures). The run renewed ``runs/signoff.csv``.
2. Commit 2bd354e bounds ``nets_rerouted`` by the 38 nets that the stage routes again, and changes no
   file that the build or the other two configurations read. The checkout was moved to it, and the ECO
   top's sign-off of ``make signoff`` ran again on the same build: ``signoff run
   signoff/kudu_edf_eco1.toml -j 12 --record``.
3. ``signoff run --release`` on each of the three configurations, one at a time, each in a folder of its
   own: ``kudu_port`` with 6 jobs beside the CI run (27.2 minutes), ``kudu_edf`` with 12 (30.1 minutes)
   and ``kudu_edf_eco1`` with 12 (34.8 minutes). Each adds the ``record`` check against the renewed
   ``runs/signoff.csv``.
4. Beside the release runs, on the databases of step 1: ``make views views-check views-check-fails``,
   ``make eco1-lef-check eco1-lef-check-fails``, ``make pictures``, ``make hold-buffers-kudu_edf``,
   ``make equivalence-eco1-synth equivalence-eco1-synth-fails``, ``make scan-wire``, and ``.ci/run`` on
   another clean clone of 2bd354e with an empty home folder, which passed in 543 s beside the partition's
   release run.

No target was forced (``make -B``) in this build. One target was rebuilt by mistake while the first run
of step 2 read the build: ``make views`` with ``FLOW_THREADS=2``, whose stamps hold the thread count,
started the partition's flow and the top's first stages again. It was stopped at the top's clock stage.
Every file that it had written (the partition's database, DEF, GDS, netlist and views, the top's
synthesis, floorplan and placement) equals the release 1.3 build byte for byte, the stamps were put back
to their four-thread contents, ``make`` then found every stage up to date, and the ECO top's sign-off of
step 2 was started again from the beginning.

The routed DEF, GDS and netlist of both levels equal those of the release 1.3 build of 5a63f9b byte for
byte, and their SPEF differs in its date line only.

Verdicts
--------

==============================================  ======================  ======================  ==========================
Run on the release build                        kudu_port               kudu_edf                kudu_edf_eco1
==============================================  ======================  ======================  ==========================
``make signoff`` at cbd0257                     SIGNOFF PASS, 27        SIGNOFF PASS, 29        SIGNOFF FAIL, 30 passed,
                                                checks                  checks                  goals failed
the ECO top's sign-off again at 2bd354e         not run                 not run                 SIGNOFF PASS, 31 checks
``signoff run --release`` at 2bd354e            SIGNOFF PASS, 28        SIGNOFF PASS, 30        SIGNOFF PASS, 32 checks
                                                checks                  checks
own checks within ``make signoff``              all pass                all pass                all pass
==============================================  ======================  ======================  ==========================

::

    SIGNOFF PASS kudu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kudu_edf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 35 (at most 34)
    SIGNOFF FAIL kudu_edf_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, record
    SIGNOFF PASS kudu_edf_eco1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS kudu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kudu_edf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kudu_edf_eco1: 32 passed; not applicable: antenna, rebuilt
    PASS views: 29 of 29 checks pass
    PASS lef kudu_edf: outline (size 453.6 BY 226.8, origin None) and 1371 pins equal to build/kudu_edf/kudu_edf.lef

The check lines of the sign-off runs are in ``runs/excerpts/kudu_port_signoff.txt``,
``kudu_edf_signoff.txt``, ``kudu_edf_eco1_signoff_cbd0257.txt`` and ``kudu_edf_eco1_signoff.txt``, those of
the release runs in ``kudu_port_release.txt``, ``kudu_edf_release.txt`` and ``kudu_edf_eco1_release.txt``,
and the own checks of both tops in ``targets.txt``.

Targets of this job
-------------------

==============================================  ===================  ===================  ===================================
Figure                                          Release 1.3          Target               Release 1.4 (ECO top)
==============================================  ===================  ===================  ===================================
``kudu_edf_eco1`` sign-off                      none                 SIGNOFF PASS, from   SIGNOFF PASS after the goal fix
                                                                     make signoff and     (FAIL on that goal at cbd0257);
                                                                     --release            SIGNOFF PASS, 32 with --release
``kudu_port``, ``kudu_edf`` sign-off            SIGNOFF PASS         SIGNOFF PASS, DEF    SIGNOFF PASS at both levels;
                                                                     and GDS equal to     DEF, GDS and netlist equal byte
                                                                     release 1.3's        for byte
``[frozen]`` keep                               none                 six keys, each       0 changes in each
                                                                     passing
frozen figures                                  none                 cells_moved 0;       cells_moved 0, cells_removed 0,
                                                                     added at most 100,   cells_resized 8, cells_added 4,
                                                                     nets at most 200     nets_rerouted 35; each listed in
                                                                                          eco1_cells.rpt
``release_gap`` after every core reset          32                   101, read back and   101 at every output after every
                                                                     in the first         core reset, first releases at
                                                                     releases' spacing    ceil(101 n / 16); sign-off bench
                                                                                          on RTL, gatesim on the patched
                                                                                          synthesis and the ECO netlist
top sign-off setup at SS, both modes            +63.5 ps             at least +25 ps      +63.5 ps func, +727.3 ps shift
top hold at FF and SS, both modes               +5.4 ps              no negative slack    +5.4 ps (FF), +26.4 and +27.9 ps
                                                                                          (SS)
flat functional setup at SS                     +60.1 ps             at least +20 ps,     +60.1 ps; hold +5.4 ps at FF in
                                                                     hold not negative    both modes
cell area and TT power of the top               14,157 um2,          within 0.5%, the     14,157.5 um2 (+0.35 um2, the 4
                                                77.75 mW             difference           OR2), 77.98 mW (+0.29%, the
                                                                     explained            workload run's activity)
mutants and coverage of the ECO configuration   none                 the top's bars       29/30 and 20/20, survivor 14 as
                                                                                          before; lines 100%, branches
                                                                                          99.6%
==============================================  ===================  ===================  ===================================

Every other target holds on the ECO top with the release 1.3 partitions (``targets.txt``): ``core_clk``
insertion 474.1 ps and skew 49.1 ps across both levels, every ``pipe_clk`` at 177.6 to 177.8 ps with 6.1
ps of skew, partition clock pins 26.2 ps from the plan and 7.9 ps apart on the sign-off parasitics (23.7
and 7.1 ps in the trunk report), region medians from -18.1 ps (free_0) to +9.2 ps (gates_2) against the
20 ps verdict, 98.5% of ``core_clk`` flops gated, 0% SLVT, static drop 0.78% of 0.7 V, scan shift of all
84 chains and 25 control outputs known after reset. The trunk report was made from the ECO database with
routed arrivals at every tap and gate. The ECO top keeps release 1.3's 1,246 hold cells and adds none
(``make hold-buffers-kudu_edf`` on its sign-off netlist), with 0 on crosspoint heads into merge registers
and 188 shift-only.

Hand-off
--------

``make views`` writes the partition's views and the ECO top's: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the constraints of both modes, and ``make views-check`` reads them back, 29 of 29. The
ECO top's LEF has release 1.3's outline and all 1,371 pins unchanged (``make eco1-lef-check``), and the
same comparison fails on a copy with one pin moved. The routed picture in the README is the ECO top's.

What was not run
----------------

- ``make equivalence-eco1``, the ECO netlist against the patched RTL, was not run on this build; on the
  development build it ended without an answer in each of five jobs (``runs/eco1.rst``). The netlist
  against the patched synthesis was proved equal on this build.
- ``make timing-compare`` was not run again: the frozen databases equal release 1.3's, and the ECO top's
  worst paths are those of release 1.3 (``runs/release_1.3.rst``).
- The SRAM has only a typical model, so every figure through it is an estimate.

Open items
----------

- The equivalence of the ECO netlist with the patched RTL, as above.
- Those of release 1.3, unchanged: region trees balanced on placement estimates, a delay buffer step of 15
  to 30 ps, the 3.4 ps timer difference at the top, the top's hold margin of 5.4 ps, two mutants that no
  input reaches, the calendar start edge checked exactly only after a core reset, intake-to-calendar at
  10 of 10 cycles, and the typical-only SRAM model.
