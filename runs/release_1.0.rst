Release 1.0
===========

Release 1.0 of Kudu-EDF is commit **99ed414**. The commits after it add this record and the release's
report excerpts, and change no file that the build reads.

What was run
------------

All on one clean checkout of 99ed414 with ``build/`` empty, in this order, one sign-off at a time:

1. ``make signoff SIGNOFF_FLAGS=--record``, with eight sign-off jobs and four layout threads (the settings
   of the closing run). It built both levels from the RTL to GDS, ECOs included, ran the sign-off command on
   the partition and then on the top, and then every own check. It took 103.7 minutes (7 of them to build
   both levels) and exited 0.
2. ``make views``, ``make views-check`` and ``make views-check-fails`` on the databases of step 1, while the
   sign-off runs of step 1 were going on; they only read those databases.
3. ``signoff run signoff/kudu_port.toml --release`` and then ``signoff run signoff/kudu_edf.toml --release``
   on the same build, twelve jobs each, each with a folder of its own: 21 and 53 minutes. Each adds the
   ``record`` check, which found every main figure within 2% of ``runs/signoff.csv`` (19 of 19).
   Their figures equal those of step 1, the simulation time aside.
4. ``make hold-buffers-kudu_edf`` and ``make hold-buffers-fails`` on the same build.

A first attempt ran step 1 with ``SIGNOFF_FLAGS="--record --release"``. The sign-off command refuses that
pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so
that attempt built both levels and judged nothing. Its build folder was emptied and step 1 was run again as
above, with the release bars in runs of their own (step 3).

Before it, the top's release bars were also run on the closing run's build (commit cd23b05):
``signoff run signoff/kudu_edf.toml --release`` gave SIGNOFF PASS with 30 checks in 47 minutes, as the
partition's had in the closing run (28 checks).

Verdicts
--------

=================================================  ====================================  ====================================
Run on the build of 99ed414                        kudu_port                             kudu_edf
=================================================  ====================================  ====================================
``make signoff``, the sign-off command             SIGNOFF PASS, 27 checks               SIGNOFF PASS, 29 checks
``signoff run --release``                          SIGNOFF PASS, 28 checks               SIGNOFF PASS, 30 checks
own checks within ``make signoff``                 all pass                              all pass
=================================================  ====================================  ====================================

The views read-back passes 29 of 29 checks over both levels.

::

    SIGNOFF PASS kudu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kudu_edf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kudu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kudu_edf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan shift: 8 passed, 0 failed
    scan shift: 84 passed, 0 failed
    four-state: 4 passed, 0 failed
    four-state: 25 passed, 0 failed
    PASS core_clk insertion 474.0 ps, at most 595.0 ps (SS)
    PASS core_clk skew 54.1 ps, at most 100.0 ps (SS)
    PASS flat hold shift at FF: worst 10.3 ps, total 0.0 ps, at least 0.0 ps
    PASS partition clock pins, farthest pin from the plan 17.7 ps, at most 30.0 ps (SS)
    PASS partition clock pins, spread between pins 6.5 ps, at most 30.0 ps (SS)
    PASS gating: 98.5% of core_clk flops behind a clock gate, at least 90%
    PASS utilization: 57.6% of the rows, target 56.0 to 60.0%
    PASS channels: channels between neighbours in a row 11.988 to 11.988 um, limit 12.0
    PASS views: 29 of 29 checks pass

The check lines of both sign-off runs are in ``runs/excerpts/kudu_port_signoff.txt`` and
``kudu_edf_signoff.txt``, those of the release runs in ``kudu_port_release.txt`` and ``kudu_edf_release.txt``,
and the target and trunk lines in ``targets.txt``.

Against the README and the closing run
--------------------------------------

Every figure was compared with the README's targets table and with the closing run (clean checkout of
cd23b05):

- The sign-off reports of both levels give the same value for every figure (97 at the partition, 106 at
  the top) except the testbench's simulation time, and the same status for every check. The record
  (``runs/signoff.csv``) that ``--record`` wrote is byte for byte the committed one.
- Synthesis, layout and extraction repeat exactly: the synthesized netlists, the routed netlists, DEF,
  databases, SPEF and GDS of both levels and the partition's LEF equal those of the closing run byte for
  byte. So do the report files of the targets, the scan and four-state checks and the trunk report; only
  their logs' times and memory differ.
- Every figure in the README's targets table is therefore the release run's too. The table now names the
  release run, and ``runs/trunk_plan.rst`` holds for it unchanged.
- The layout pictures in ``runs/pictures/`` were made from the closing run's databases, which are the same
  files, and were not drawn again.

Views
-----

``make views`` wrote, for both levels, GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and the
constraints of both modes into ``build/views`` (not committed). ``make views-check`` read them back:

::

    PASS lef kudu_port: 252 pins against 252 terminals of build/kudu_port/final.odb, with layers, sides and shapes
    PASS gds kudu_port: 133 masters of the database present as cells, 37,515 instances as placed, 8 via cells of the database
    PASS lef kudu_edf: 1371 pins against 1371 terminals of build/kudu_edf/final.odb, with layers, sides and shapes
    PASS gds kudu_edf: 191 masters of the database present as cells, 311,573 instances as placed, 24 via cells of the database, empty by design: fakeram_256x64
    PASS gds kudu_edf: layers M1 M2 M3 M3.PIN M4 M4.PIN M5 M5.PIN M6 M6.PIN M7 M7.PIN V1 V2 V3 V4 V5 V6 present
    PASS gds kudu_edf: cell kudu_port places 219,929 instances of 141 cells, kudu_port.gds 219,929 of 141
    PASS timing registers setup at SS: view 11.5 ps, flat 11.5 ps, difference +0.0 ps, at most 10.0 ps
    PASS timing registers hold at SS: view 28.5 ps, flat 28.5 ps, difference +0.0 ps, at most 10.0 ps
    PASS timing registers setup at FF: view 422.9 ps, flat 420.1 ps, difference +2.8 ps, at most 10.0 ps
    PASS timing registers hold at FF: view 10.5 ps, flat 10.5 ps, difference +0.0 ps, at most 10.0 ps
    REPORTED timing ports setup at SS: view 36.5 ps, flat 29.6 ps, difference +6.9 ps
    REPORTED timing ports hold at SS: view 91.3 ps, flat 80.0 ps, difference +11.3 ps
    PASS views: 29 of 29 checks pass

The top timed through the partition's timing view agrees with flat timing on SPEF within 2.8 ps at the
top's registers. At the top's ports the view reads up to 11.3 ps more slack than flat timing at SS and
10.0 ps less at FF, because the view gives each partition's clock-to-output as one arc; these are
reported, not held to a bar. ``make views-check-fails`` saw the read-back fail on a partition LEF with its
``pipe_clk`` pin moved to the south edge.

Read back: LEF size, pins, directions, layers, sides and shapes; GDS top cell, cells, instance counts,
layers and extent; every corner's Liberty parsed, with its ports; netlist ports and instances; the
partition's cell in the top's GDS; SPEF design name and annotation; the constraints of both modes at both
levels against the checkout; the top's timing with the partition's view against flat timing at SS and FF.
Not read back: GDS shapes against the database (no XOR), LEF obstructions, Liberty arcs and the TT corner
beyond parsing, shift-mode timing through the partition's view (written in functional mode), and SPEF
values beyond the timing sessions.

What was not run
----------------

- No ``make bench`` run; the sign-off's bench and coverage checks ran the testbench at both levels.
- The sign-off's LVS check traces the GDS's metal and vias to the cells' pins and extracts no device, since
  the kit has no LVS deck; no other LVS was run.
- The layout pictures were not drawn again (see above).
- No timing at chip level: an offset that the chip leaves between ``cfg_clk`` and ``core_clk`` at the
  ports is for the chip to time with the views (``doc/integration.rst``).

Open items
----------

None stands open in the sign-off of either level, and signoff/pending is empty. Known weaknesses, each
with its figure from this run:

- Intake FIFO to calendar write: 10 core cycles against at most 10, with none to spare, measured on the
  377 descriptors that meet no contention.
- The calendar SRAM has only a typical model, derated by 10% at SS and FF, so every slack through it is an
  estimate, and its 3 mW per instance is assumed.
- The calendar 5 tree ends about 20 ps after the other calendars' and is the latest group in the core_clk
  skew of 54.1 ps at SS.
- The top holds 10,563 hold buffers, 7,811 of them on scan hops between flops behind different clock gates
  (``runs/kudu_edf_hold_buffers.rst``). Stitching the chains within each gate's flops first would remove
  most of them; that is left for a later release.
- The mutants leave survivors within the bars: one of 30 and two of 20 control mutants at the partition,
  one of 30 and four of 20 at the top.
- ``make bench`` builds the testbench as one large C++ file and takes about 40 minutes.
