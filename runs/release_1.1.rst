Release 1.1
===========

Release 1.1 of Kudu-EDF is commit **994c7a9**. It changes the layout scripts and the documents of release
1.0 (commit 99ed414), not the RTL or the testbench: hold repair takes the kit's hold cells with one 5 ps
margin at every stage, and the scan chains are stitched by clock gate (``runs/hold_recovery.rst``). The
commits after it add this record, the release's report excerpts and pictures, and figures and wording in
the documents. Of the files that the build reads they change only doc/specification.rst, in a paragraph
outside the port table that the four-state check reads. Release 1.0 is rebuilt from commit 99ed414.

What was run
------------

All on one clean checkout of 994c7a9 with ``build/`` empty, in this order, one sign-off at a time:

1. ``make signoff SIGNOFF_FLAGS=--record``, with eight sign-off jobs and four layout threads. It built both
   levels from the RTL to GDS, ECOs included, ran the sign-off command on the partition and then on the top,
   and then every own check. It took 94.6 minutes and exited 0, and renewed ``runs/signoff.csv``.
2. ``make views``, ``make views-check`` and ``make views-check-fails`` on the databases of step 1, while the
   top's sign-off of step 1 was going on; they only read those databases.
3. ``make hold-buffers-kudu_port``, ``make hold-buffers-kudu_edf`` and ``make hold-buffers-fails`` on the
   sign-off netlists of step 1.
4. ``signoff run signoff/kudu_port.toml --release`` and then ``signoff run signoff/kudu_edf.toml --release``
   on the same build, twelve jobs each, each with a folder of its own: 15 and 44
   minutes. Each adds the ``record`` check, which found every main figure within 2% of the renewed
   ``runs/signoff.csv`` (19 of 19).

The layouts of step 1 equal, byte for byte, those of the last trial in ``runs/hold_recovery.rst``.

The routed pictures in ``runs/pictures/`` were drawn from this build. Drawing the partition's again at
another width with ``make -B`` also remade its layout stages in this build, while step 4 ran on the top;
the remade DEF, GDS, netlist, SPEF and views equal the earlier files byte for byte (``cmp``). Whether a
check of step 4 read a partition file during the 30 seconds of rewriting was not established.

Verdicts
--------

=================================================  ====================================  ====================================
Run on the build of 994c7a9                        kudu_port                             kudu_edf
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
    PASS core_clk insertion 472.1 ps, at most 595.0 ps (SS)
    PASS core_clk skew 47.9 ps, at most 100.0 ps (SS)
    PASS flat setup func at SS: worst 6.6 ps, total 0.0 ps, at least 0.0 ps
    PASS flat hold shift at FF: worst 10.1 ps, total 0.0 ps, at least 0.0 ps
    PASS partition clock pins, farthest pin from the plan 20.3 ps, at most 30.0 ps (SS)
    PASS partition clock pins, spread between pins 7.3 ps, at most 30.0 ps (SS)
    PASS gating: 98.5% of core_clk flops behind a clock gate, at least 90%
    PASS utilization: 57.6% of the rows, target 56.0 to 60.0%
    PASS channels: channels between neighbours in a row 11.988 to 11.988 um, limit 12.0
    PASS scan/stitched: 15575 of 15575 scan flops on a chain
    PASS views: 29 of 29 checks pass

The check lines of both sign-off runs are in ``runs/excerpts/kudu_port_signoff.txt`` and
``kudu_edf_signoff.txt``, those of the release runs in ``kudu_port_release.txt`` and ``kudu_edf_release.txt``,
and the target, trunk and layout lines in ``targets.txt``.

Before and after
----------------

Release 1.0's figures are those of its release run (``runs/release_1.0.rst``), release 1.1's those of step 1.

=====================================  ====================  ====================  ==================  ==================
Figure                                 kudu_port 1.0         kudu_port 1.1         kudu_edf 1.0        kudu_edf 1.1
=====================================  ====================  ====================  ==================  ==================
hold buffers                           3,488                 369                   10,563              3,148
hold buffers, shift only               3,073                 99                    7,811               552
cell area at TT (um2)                  3,517.7               3,278.5               15,173              14,371
power at TT (mW)                       3.216                 3.177                 79.36               78.01
wire length (mm)                       86.6                  85.2                  968.9               961.2
setup slack, sign-off (ps)             +71.6                 +92.5                 +21.5               +11.7
hold slack, sign-off (ps)              +19.0                 +12.2                 +10.2               +10.1
core_clk skew across both levels (ps)  54.1                                                            47.9
=====================================  ====================  ====================  ==================  ==================

Both levels with eight partitions hold 6,100 hold buffers against 38,467 in release 1.0 and at most 19,000
asked for. The partition's shift-only figure counts the buffers on scan hops and from its chain inputs.

The hold buffer report on the release netlists (step 3)::

    hold buffers: 369 in 262 chains
         157      82  input port ing_desc -> flop D
          87      85  flop -> flop SI
          34      33  input port cfg_wdata -> flop D
          30      16  input port time_now -> flop D
    hold buffers: 3148 in 2158 chains
         854     495  top logic -> top flop D
         461     384  input port ing_desc -> partition input ing_desc
         459     294  top flop -> top flop SI
         239     161  top flop -> several
         238     207  top flop -> top logic
         224     183  top flop -> top flop D
         192     131  top flop -> output port egr_desc
    scan hops from a top flop to a top flop's SI, by where their clocks part
       12743       0  one leaf net
        1724      74  one clock gate
        1088     225  different gates

Every class, with its cause and an example path, is in ``runs/hold_recovery.rst``.

The top's setup slack fell from +21.5 to +11.7 ps. The worst path runs from a crosspoint of slice 3 into its
merge register, whose D pin carries hold cells for a shorter path into the same register, and slice 3's
crosspoint gates hang on the other trunk branch from its calendar gate (``runs/hold_recovery.rst``). The
partition's hold slack fell from +19.0 to +12.2 ps, since its shift ECO no longer keeps 20 ps in hand.

Views
-----

``make views`` wrote both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of
both modes into ``build/views`` (not committed). ``make views-check`` read them back with 29 of 29 checks
passing, the same read-back as in release 1.0. The top timed through the partition's view agrees with flat
timing within 6.9 ps at the top's registers (setup at FF; 0.0 ps in the other three)::

    PASS timing registers setup at SS: view 1.3 ps, flat 1.3 ps, difference +0.0 ps, at most 10.0 ps
    PASS timing registers hold at SS: view 30.9 ps, flat 30.9 ps, difference +0.0 ps, at most 10.0 ps
    PASS timing registers setup at FF: view 423.2 ps, flat 416.3 ps, difference +6.9 ps, at most 10.0 ps
    PASS timing registers hold at FF: view 10.1 ps, flat 10.1 ps, difference +0.0 ps, at most 10.0 ps

These timing sessions read the flow's own extraction; their setup figure at SS (+1.3 ps) is the flow's, and
the sign-off's extraction gives +11.7 ps on the same layout. ``make views-check-fails`` saw the read-back
fail on a partition LEF with its ``pipe_clk`` pin moved to the south edge.

What was not run
----------------

- No ``make bench`` run; the sign-off's bench and coverage checks ran the testbench at both levels.
- The sign-off's LVS check traces the GDS's metal and vias to the cells' pins and extracts no device, since
  the kit has no LVS deck; no other LVS was run.
- No timing at chip level.

Open items
----------

None stands open in the sign-off of either level, and signoff/pending is empty. Known weaknesses, each with
its figure from this run:

- Intake FIFO to calendar write: 10 core cycles against at most 10, with none to spare.
- The calendar SRAM has only a typical model, derated by 10% at SS and FF, so every slack through it is an
  estimate, and its 3 mW per instance is assumed.
- The calendar region trees are built without a bound on their depth, and which one ends late changes with
  small changes upstream. Slice 3's crosspoint and calendar gates on different trunk branches set the top's
  setup slack and about 700 of its hold cells. A trial that moved the crosspoint gates to their calendar's
  column left other trees late and missed setup by 1.0 ps, and was not kept.
- The remaining hold cells: ingress inputs at both levels for the input budget's zero minimum delay, SRAM
  inputs for the memory's 50 ps hold time, and cells added at global route that extracted wires no longer
  need, which no stage removes.
- Scan wire at the top is 60.3 mm between consecutive flops against 36.7 mm in release 1.0, because many of
  the top's gate groups span a slice; the top's total wire length still fell.
- The mutants leave survivors within the bars: one of 30 and two of 20 control mutants at the partition,
  one of 30 and four of 20 at the top.
- ``make bench`` takes about 40 minutes.
