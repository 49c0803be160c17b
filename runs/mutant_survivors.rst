Mutant survivors of release 1.1
===============================

The sign-off's mutant check of release 1.1 (commit 994c7a9, its ``signoff run --release`` at both levels)
passed within the bars but left survivors: one of 30 and two of 20 control mutants at ``kudu_port``, one of
30 and four of 20 at ``kudu_edf``. Each now has a better test or a reason why no input reaches it. The RTL,
the mutant draw and the sign-off configuration are unchanged. The new checks are in the testbench, and the
rules that they hold are in doc/interface.rst.

Survivors
---------

The sign-off draws the partition's mutants in ``u_port_0`` of the top testbench, so every mutant is judged
by the top's ports: the ingress links, the egress outputs and the AXI4-Lite port. The place is the RTL line
that the sign-off names.

=====  =========  =========================================  ==========================================================
No.    Level      Place and change                           Effect at the top's ports
=====  =========  =========================================  ==========================================================
10     kudu_port  kudu_port.sv:155, the whole ``busy``       The partition's clock gate never closes. A descriptor sent
       (all)      expression stuck at 1                      to an idle partition becomes visible at the intake read side
                                                             at the 2nd ``core_clk`` edge instead of the 5th, so its
                                                             deadline in ``egr_desc_N`` is three ticks earlier and
                                                             ``egr_valid_N`` rises three cycles earlier.
93     kudu_port  kudu_sync.sv:19, ``stage[STAGES-1]`` with  The intake's reset acknowledge synchronizer has one stage
       (control)  bit 0 of the constant inverted, in         less. After a pipe reset ``ing_ready_N`` rises one
                  ``u_intake.u_reset.u_acked_sync``          ``pipe_clk_N`` cycle early.
95     kudu_port  kudu_intake_fifo.sv:127, ``empty`` stuck   The read side's not-empty term of the partition's ``busy``
       (control)  at 1 in ``read_pending = !empty |          is lost. No effect at any port (see below).
                  read_clear``
14     kudu_edf   kudu_config_bridge.sv:71, bit 16 of        None at any port (see below).
       (all)      column 2's write data register inverted
90     kudu_edf   kudu_gate_control.sv:49, ``reset_top[0]``  Output 1's calendar gate stays open outside reset. The
       (control)  inverted in the calendar gate enable       calendar's write and read phase then moves on edges that
                                                             the closed gate would have skipped, so the first
                                                             descriptor into the idle output is written one edge off
                                                             and ``egr_valid_1`` rises one cycle early or late.
95     kudu_edf   kudu_port.sv:155 in ``u_port_0``, the      ``busy`` is high except while a configuration request
       (control)  ``cfg_valid`` term inverted                arrives, so partition 0's gate stays open, with the effect
                                                             of No. 10 on link 0.
99     kudu_edf   kudu_slice_config.sv:160, output 1's       A clear of output 1's late drop counter no longer holds the
       (control)  counter step and late clear terms of       calendar busy for its cycle, so the calendar's phase does
                  ``busy`` stuck at 0                        not move, and the next descriptor from idle is written at
                                                             E9 instead of E10. ``egr_valid_1`` rises one cycle early.
110    kudu_edf   kudu_config_bridge.sv:52, column 0's       After an access to column 0 the addressed unit's gate hold
       (control)  ``hold_count[1]`` stuck at 1               never ends. With output 0 last addressed, its first
                                                             descriptor after a core reset is written at E10 instead
                                                             of E9, and ``egr_valid_0`` rises one cycle late.
=====  =========  =========================================  ==========================================================

Every effect that a port shows is on a valid output: the deadline field of a released descriptor, the cycle
in which ``egr_valid_N`` rises, or the cycle in which ``ing_ready_N`` rises. None of them changes an output
only while it is not valid.

Why the release 1.1 testbench missed them
-----------------------------------------

All six that a port shows make the design one or three cycles faster or slower at a point where the
interface gave only an upper bound: a descriptor became visible "at the 2nd or 3rd ``core_clk`` edge after
its transfer, later if the partition was gated", the calendar's SRAM write came "at E10 at the latest" from
idle, and ``ing_ready_N`` rose "within 16 ``pipe_clk_N`` cycles". The testbench checked those bounds
(``expect_released`` and the intake-to-calendar figure), and a faster or one-cycle-different result passed.

The uncertainty in those bounds comes from the ``pipe_clk`` to ``core_clk`` crossings, and from gating
states that the interface did not define. The testbench generates every clock, so it can place a transfer
or a reset release on a ``pipe_clk`` edge that lies at least 200 ps from every ``core_clk`` edge, where the
synchronizer's outcome is fixed, and it can date E0 exactly from a released deadline while the time bus
steps once a cycle. The interface now gives exact edges for those cases.

New checks
----------

================================  ===========  ===============================================================  ============
Check                             Run          Rule in doc/interface.rst                                        Catches
================================  ===========  ===============================================================  ============
``gated_intake``                  idle_gates   Intake edge table: E0 is the 5th ``core_clk`` edge for a gated   10, 95 (edf)
                                               partition and the 2nd for a running one, for a transfer at
                                               least 200 ps from every ``core_clk`` edge. Every link is tried.
``ready_after_pipe_reset``        resets       Resets table, ``pipe_rst_n_N`` rises alone: ``ing_ready_N``      93
                                               rises at the 3rd ``pipe_clk_N`` edge after C.
``calendar_start_phase``,         calendar     Filing: after a core reset an output's first descriptor is       90, 99, 110
``start_from_idle``                            written at E9, and each counter clear or applied
                                               ``bucket_shift`` ahead of it moves the write by one edge.
``counter_bit_sixteen``           registers    Counters: a write of 0 clears and other values are ignored,      none
                                               checked with ``0x00010000`` on all 32 drop counters.
================================  ===========  ===============================================================  ============

Each check was run on the release 1.1 mutated design (all mutants in one build, one chosen at run time) with
the new testbench. The lines with the mutant on::

    10  idle_gates  ERROR cycle 7830: gated partition 0: aff50105b800006d visible at the intake read side at core_clk edge 2 after its transfer, expected 5
    93  resets      ERROR cycle 13924: ing_ready_0 rose at pipe_clk edge 2 after the handshake's core edge, expected the 3rd
    90  calendar    ERROR cycle 13984: start after a late counter clear: 814ca9673c0001a0 written into output 1 at E9, E10 expected
    95  idle_gates  ERROR cycle 8005: gated partition 0: 47cf0113d100006d visible at the intake read side at core_clk edge 2 after its transfer, expected 5
    99  calendar    ERROR cycle 13984: start after a late counter clear: 814ca9673c0001a0 written into output 1 at E9, E10 expected
    110 calendar    ERROR cycle 13964: start after a core reset: 7564a84cc40001be written into output 0 at E10, E9 expected

With no mutant on, all 11 runs pass at both levels. Mutant 110 also fails ``idle_gates``, since the held gate
of partition 4 gives it the running partition's intake edge.

Survivors that no input reaches
-------------------------------

``kudu_port`` 95, the read side's not-empty term of ``busy``. While the read side holds an unread entry,
``wake`` has been high since that entry's transfer at ``pipe_clk`` edge P, and it falls only once the write
side sees the read pointer pass the entry, which is after the read. So the synchronized ``wake`` is high from
the 2nd ``core_clk`` edge after P and keeps the partition's gate open from the 4th edge on. The read side
sees the entry at the 2nd gated edge at the earliest, and the one read edge that ``wake`` does not cover is
enabled by a ``busy`` value from before the entry was visible, which the not-empty term cannot set either. A
pipe reset holds ``wake`` high, a core reset holds the gate open, and a stopped ``pipe_clk`` freezes ``wake``
high, so the gate enable is the same in every cycle. The new checks pass with it on. A trace of every
transfer, release and ready change, with and without the mutant, was compared on the idle_gates, resets,
incast and one random run at ``pipe_clk`` periods of 0.93, 1.07, 1.28 and 2.9 ns: all 16 pairs were equal.
The term is redundant as written, and the mutant stays a survivor.

``kudu_edf`` 14, bit 16 of column 2's write data register. The change inverts the register's output, which
in the netlist that the sign-off mutates also feeds the register's own hold path, so after a load the bit
toggles at every ``core_clk`` edge and shows the written value in every second cycle. Column 2 loads at most
once a ``cfg_clk`` cycle, and every unit that reads the bit (the counter clear compares of outputs 4 and 5,
and partitions 2 and 6) samples it exactly at the second edge after the load, in a cycle in which it is
correct, with the configuration hold keeping the unit's gate open for that edge. So bit 16 reaches every
unit correct, and no input can show the change. ``counter_bit_sixteen`` was written for it: it builds counts
on all 32 drop counters, writes ``0x00010000`` to each and expects the count kept, then clears each and
expects 0. It passes with the mutant on, and it stays in the registers run, since the earlier write checks
reached bit 16 only at each column's staging drop counter.

Both stay listed as known weaknesses in the README.

Catch counts and coverage
-------------------------

The figures before are those of release 1.1's ``signoff run --release``, and those after of release 1.2's
``make signoff`` and ``signoff run --release`` (``runs/release_1.2.rst``), which agree.

============================  ===================  ===================  ===================  ===================
Figure                        kudu_port 1.1        kudu_port 1.2        kudu_edf 1.1         kudu_edf 1.2
============================  ===================  ===================  ===================  ===================
mutants caught, all           29 of 30             30 of 30             29 of 30             29 of 30
mutants caught, control       18 of 20             19 of 20             16 of 20             20 of 20
line coverage                 98.9%                98.9%                100%                 100%
branch coverage               98.5%                98.5%                99.6%                99.6%
============================  ===================  ===================  ===================  ===================

Testbench build
---------------

``make bench`` built the testbench in about 40 minutes. The simulator writes the testbench's coroutines, with
every task that they call, as one C++ source of about 19 MB, and the compiler's default -Os spent nearly all
the time on that file. At -O1 it still took over 15 minutes. The sign-off tool's own build compiles that
function without optimization. ``make bench`` now does the same: the functions are split at 1,000
statements, the design is compiled at -O1, and scripts/bench_classes.py moves every generated source above
4 MB to the unoptimized class list. The runs' speed is set by the design's evaluation, which stays at -O1.

=============================================  ==================  ==================
make bench on release 1.1's testbench          before              after
=============================================  ==================  ==================
build                                          59 min 43 s         2 min 58 s
the 11 runs                                    27.7 s              23.5 s
=============================================  ==================  ==================

Both columns were measured with 4 compile jobs on the same checkout of the release 1.1 testbench, while a sign-off and two
testbench builds shared the machine (a load of about 16 on 15 cores), so they are slower than on an idle
machine: the first build of the new rule, with less beside it, took 2 min 23 s. The runs were timed back to
back. With the new checks the 11 runs take 32.2 s under the same load. In the sign-off's own bench check of the
partition's release runs they took 22.6 s in release 1.2 and 17.6 s in release 1.1, each beside other work.

ECO 1
-----

The ECO top's configuration (``signoff/kudu_edf_eco1.toml``) draws its mutants from the patched copy of the
RTL, which differs from release 1.3's in one reset value. In the release 1.4 run the draw was the top's
own, mutant by mutant, and so was the result: 29 of 30 and 20 of 20 control mutants caught, with mutant
104 judged equivalent by the sign-off as before. The one survivor is No. 14 above, bit 16 of column 2's
write data register, which no input reaches. No mutant of the draw touches the changed reset value.
A reset value of 102 in the RTL patch is planted as a fault of that configuration, and the testbench
catches it (sign-off ``faults``).

What was not done
-----------------

- The exact calendar start edge is checked only after a core reset. After ordinary traffic the calendar's
  phase depends on how long it stayed busy (the release gap, for example), which the interface does not
  define, so the testbench still accepts E9 or E10 from idle there.
- ``expect_released`` and the intake-to-calendar figure remain upper bounds elsewhere.
- The exact rules hold at the specified clocks, and the testbench runs only at those. At a ``pipe_clk``
  faster than ``core_clk`` the intake FIFO fills and ``ing_ready_N`` falls, as the interface now says, and at
  a much slower ``pipe_clk`` some of the testbench's limits, written for the specified clocks, no longer fit.
