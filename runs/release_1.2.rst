Release 1.2
===========

Release 1.2 of Kudu-EDF is commit **d1b2f35**. It changes the testbench, the rules of doc/interface.rst that
the testbench checks, and the build of the testbench in ``make bench``, not the RTL or the layout scripts:
every mutant that survived release 1.1 has a better test or a reason why no input reaches it
(``runs/mutant_survivors.rst``). The commits after it add this record, the survivors' record, the report
excerpts and figures and wording in the documents, among them one sentence of doc/interface.rst. None of
them changes a file that the build reads. Release 1.1 is rebuilt from commit 994c7a9 and release 1.0 from
commit 99ed414.

What was run
------------

All on one clean checkout of d1b2f35 with ``build/`` empty, in this order, one sign-off at a time:

1. ``make signoff SIGNOFF_FLAGS=--record``, with eight sign-off jobs and four layout threads. It built both
   levels from the RTL to GDS, ECOs included, ran the sign-off command on the partition and then on the top,
   and then every own check. It took 120.6 minutes and exited 0, and renewed ``runs/signoff.csv``. A
   gate-level simulation of the new testbench on release 1.1's netlists, at both levels, shared the machine
   for its first 45 minutes (a load of about 16 on 15 cores).
2. ``signoff run signoff/kudu_port.toml --release`` and then ``signoff run signoff/kudu_edf.toml --release``
   on the same build, twelve jobs each, each with a folder of its own: 19.7 and 50.1
   minutes. Each adds the ``record`` check, which compared every main figure with the renewed
   ``runs/signoff.csv``: 19 of 19 at each level.
3. ``make views``, ``make views-check`` and ``make views-check-fails`` on the databases of step 1, while the
   partition's release run of step 2 went on and before the top's began. They only read those databases and
   wrote the top's timing views and LEF, which the partition's sign-off does not read. The read-back gave 29 of 29 (the timing through the partition's
   view agrees with flat timing within 6.9 ps, as in release 1.1), and ``make views-check-fails`` saw it
   fail on a partition LEF with its ``pipe_clk`` pin moved.

No target was forced (``make -B``) in this build. Afterwards ``.ci/run`` ran on another clean clone of d1b2f35,
with an empty home folder and nothing else on the machine, and passed in 11.1 minutes (666 s). The landing
CI of release 1.1's records took 811 s.

Verdicts
--------

=================================================  ====================================  ====================================
Run on the build of d1b2f35                        kudu_port                             kudu_edf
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
    PASS scan/stitched: 15575 of 15575 scan flops on a chain
    PASS views: 29 of 29 checks pass

The check lines of both sign-off runs are in ``runs/excerpts/kudu_port_signoff.txt`` and
``kudu_edf_signoff.txt``, those of the release runs in ``kudu_port_release.txt`` and ``kudu_edf_release.txt``,
and the target, trunk and layout lines in ``targets.txt``.

Same layouts as release 1.1
---------------------------

Release 1.1's build (its clean checkout of 994c7a9) was still at hand. These files of the two builds were
compared with ``cmp`` and are equal byte for byte:

===========  ===========================================================================================
Level        Files
===========  ===========================================================================================
kudu_port    final.def, final.gds, final.v, final.spef, synth.v, kudu_port.lef, kudu_port_ss.lib, _tt.lib, _ff.lib
kudu_edf     final.def, final.gds, final.v, final.spef, synth.v, kudu_edf.lef, kudu_edf_ss.lib, _tt.lib, _ff.lib
===========  ===========================================================================================

The MD5 sums of the routed layouts begin ``c6789912e1c8`` (partition DEF), ``8b0cb317bcaa`` (partition
GDS), ``690438dc9d0d`` (top DEF) and ``6fdff10ad690`` (top GDS). Every layout figure of the sign-off and of
the own checks therefore equals release 1.1's, and the hold buffer report of ``runs/release_1.1.rst`` holds
for this build too; it was not run again.

Testbench figures
-----------------

=====================================  ====================  ====================  ==================  ==================
Figure                                 kudu_port 1.1         kudu_port 1.2         kudu_edf 1.1        kudu_edf 1.2
=====================================  ====================  ====================  ==================  ==================
mutants caught, all                    29 of 30              30 of 30              29 of 30            29 of 30
mutants caught, control                18 of 20              19 of 20              16 of 20            20 of 20
line coverage                          98.9%                 98.9%                 100%                100%
branch coverage                        98.5%                 98.5%                 99.6%               99.6%
bench runs, sign-off's own (s)         17.6                  22.6                  16.7                21.9
=====================================  ====================  ====================  ==================  ==================

The figures are those of the release runs at each level. The survivors left are ``kudu_port`` 95 (the read side's
not-empty term of the partition's gate enable) and ``kudu_edf`` 14 (bit 16 of column 2's configuration write
data), which no input reaches (``runs/mutant_survivors.rst``). The figure ``bench_intake_to_calendar_cycles``
reads 10 where release 1.1's read 9, because the sign-off takes it from the first run that prints it, and the
calendar run, which comes before the incast run, now prints one: 10 cycles at most over 381 measured
descriptors, against at most 10.

What was not run
----------------

- No ``make bench`` run on this build; the sign-off's bench, coverage, mutant and gate-level checks ran the
  testbench at both levels.
- The hold buffer report was not run again, since the netlists equal release 1.1's.
- The sign-off's LVS check traces the GDS's metal and vias to the cells' pins and extracts no device, since
  the kit has no LVS deck; no other LVS was run.
- No timing at chip level.

Open items
----------

None stands open in the sign-off of either level, and signoff/pending is empty. Known weaknesses, each with
its figure from this run:

- Two mutants survive that no input reaches (above).
- The calendar's first SRAM write from idle is checked to the exact edge only after a core reset.
- Intake FIFO to calendar write: 10 core cycles against at most 10, with none to spare.
- The calendar SRAM has only a typical model, derated by 10% at SS and FF, so every slack through it is an
  estimate, and its 3 mW per instance is assumed.
- The calendar region trees are built without a bound on their depth. Slice 3's crosspoint and calendar
  gates on different trunk branches set the top's setup slack (+11.7 ps) and about 700 of its hold cells.
- The remaining hold cells: ingress inputs at both levels for the input budget's zero minimum delay, SRAM
  inputs for the memory's 50 ps hold time, and cells added at global route that extracted wires no longer
  need, which no stage removes.
- Scan wire at the top is 60.3 mm between consecutive flops against 36.7 mm in release 1.0.
