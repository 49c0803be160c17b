ECO 1: release_gap resets to 101
================================

ECO 1 makes every output come out of a core reset paced for its 100G port. The ``release_gap``
register of each of the eight output slices resets to 101 in place of 32, and nothing else changes
(doc/specification.rst, ECO 1). The change is made on the routed top of release 1.3 by the stage
``flow/kudu_edf/eco1.tcl`` (``make eco1``), whose start is ``build/kudu_edf/final.odb`` as ``make``
rebuilds it from the release 1.3 scripts. The partition and its views are those of release 1.3.

What changed, cell by cell
--------------------------

32 and 101 differ in bits 0, 2 and 6, each from 0 to 1, so 24 flops change. Synthesis gave each pair of
slices one gate per bit, an AND2 of the column's write data bit and the active-low slice reset. The
stage found the 24 flops by name, their 12 gates from the D pins, and each gate's reset input by tracing
it back to ``u_reset_pipe.reset_top[0]`` through buffers and inverters. Every AND2 reset input was an odd
number of inversions from the register's state, and every bit-5 OR2 input an even number, as the stage
requires. The stage report (``build/kudu_edf_eco1/eco1_cells.rpt``) gives:

========================  ==================  ===========================  =====================  ==================
Cell                      Release 1.3         ECO 1                        Reset input            Feeds
========================  ==================  ===========================  =====================  ==================
``_094197_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``_022341_``           bit 2, slices 0, 1
``_094200_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``_022341_``           bit 6, slices 0, 1
``_090910_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``net9517``            bit 2, slices 2, 3
``_090913_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``net9517``            bit 6, slices 2, 3
``_094207_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``_028056_``           bit 2, slices 4, 5
``_094210_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``_028056_``           bit 6, slices 4, 5
``_090920_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``net21107``           bit 2, slices 6, 7
``_090923_``              AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R in place   ``net21107``           bit 6, slices 6, 7
``eco1_u_slice_0_...``    none                OR2x2_ASAP7_75t_R at         ``net26009``           bit 0, slices 0, 1
                                              (65.610, 135.270)
``eco1_u_slice_2_...``    none                OR2x2_ASAP7_75t_R at         ``net9517``            bit 0, slices 2, 3
                                              (131.112, 122.040)
``eco1_u_slice_4_...``    none                OR2x2_ASAP7_75t_R at         ``_028056_``           bit 0, slices 4, 5
                                              (257.688, 152.820)
``eco1_u_slice_6_...``    none                OR2x2_ASAP7_75t_R at         ``net21107``           bit 0, slices 6, 7
                                              (364.554, 139.050)
========================  ==================  ===========================  =====================  ==================

The bit-0 gates (``_094174_``, ``_090736_``, ``_094175_``, ``_090746_``) also feed other logic of their
pair, so they stay, and each new OR2 (full names ``eco1_u_slice_N_u_calendar_u_config_release_gap_0``)
takes over the two bit-0 D pins with a new net of its own name and ``_d``. The new cells took the places
of 7 fill cells, and 12 fill cells closed the rest of those gaps. Every net on a pin of a changed or new
cell was routed again, 38 in all, 4 of them new: per pair, the data bits 0, 2 and 6, the outputs of the
swapped gates and of the bit-0 AND2 that lost two loads, the active-low reset nets that lost the swapped
gates and the active-high reset nets that gained three loads. The report lists each net with its purpose.

Frozen figures
--------------

The ECO's sign-off configuration (``signoff/kudu_edf_eco1.toml``) compares the final layout with
``build/kudu_edf/final.def`` of the same build and keeps ports, pins, pin order, outline, clock tree and
placement, each passing with 0 changes. Its goals bound the figures to what the change derives:

==================  =====  ====  ==================================================================
Figure              Value  Goal  Derived from
==================  =====  ====  ==================================================================
``cells_moved``     0      0     no start cell moves
``cells_removed``   0      0     the change replaces no cell, and fill is not counted
``cells_resized``   8      8     the 8 AND2 that become OR2 in place
``cells_added``     4      4     one OR2 for bit 0 in each pair
``nets_rerouted``   34     34    38 nets routed again, of which 4 are new and not in the start
==================  =====  ====  ==================================================================

Trials
------

The first run of the stage stopped at once: no instance matched ``release_gap[0]``, because the
database keeps the escaped names (``release_gap\[0\]``), so the pattern now holds the backslashes. The
second run passed in 53 s on 4 threads and routed 39 nets again, its DEF the same file in a third run.
Its sign-off passed with ``nets_rerouted`` 35, and showed that one of those nets, the active-low reset
of a bit-0 AND2 that stays as it was, had been routed again for nothing. The stage now routes again only
the nets whose pins changed, 38, and lists the purpose of each. The sense
check was seen to fail once, on a copy of the stage told to cross-check bit 1 in place of bit 5 (a bit
that resets to 0): ``_093695_ of u_slice_0...release_gap\[1\]$_DFFE_PP_ does not read an active-high
reset``.

The in-place swap was chosen over a new OR2 per bit because it moves nothing and adds nothing where the
gate serves only the changed flops: 8 swaps and 4 new cells, against 12 new cells and 8 dead AND2 to
remove. AND2x2 and OR2x2 have the same width (0.324 um), and the stage checks that before each swap.

Timing before and after
-----------------------

The stage timed the 24 changed flops on the sign-off's extraction (``eco1_timing.rpt``): setup at SS
597.5 to 785.6 ps, hold at FF 33.3 to 93.4 ps, all above the flow's 25 ps and 5 ps margins, so no
repair was needed. The whole top's worst setup at SS stayed at 60.11 ps and its worst hold at FF at
5.41 ps on the same extraction.

Area and power
--------------

The sign-off puts the ECO top's cell area at 14,157.5 um2 against 14,157.2 um2 for release 1.3's top, the
4 new OR2 cells (0.087 um2 each), and its power at TT on the workload run at 77.98 mW against 77.75 mW
(+0.22 mW, +0.29%). The 12 cells of the change draw 0.02 uW of that. The rest is the workload run itself:
the patched testbench reads back ``release_gap`` on every output before the dequeue window, so its release
phase runs 112 cycles longer with the traffic still on, and it carries 21,574 transfers and 12,985
releases against 20,680 and 12,444. The calendar SRAMs account for 0.10 mW of the difference and the
logic and buffers around them for the other 0.12 mW (``instances.tsv`` of both sign-off runs, instance by
instance).

Equivalence
-----------

The equivalence checker proves the ECO netlist equal to the synthesis of the patched sources
(``build/kudu_edf_eco1/synth.v``), register by register, with scan held off and the partitions and SRAMs
compared at their pins (``make equivalence-eco1-synth``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by
    register, assuming inputs held at constants: scan_en=0, scan_mode=0; ...

The same comparison against release 1.3's synthesis, whose ``release_gap`` resets to 32, must find a
difference (``make equivalence-eco1-synth-fails``). It does, and the 16 differences that it reports (it
stops there) are all D inputs of ``release_gap`` bits 0, 2 and 6.

The checker gave no answer (exit 2) on the ECO netlist against the patched RTL itself
(``make equivalence-eco1``), in five jobs: the placed partition's job with the top's clocks, scan and
partitions (no relation between the registers found, 12 minutes); with the ten reset inputs named and
held for 24 cycles (the same, budget of 2,400 s used up); registers paired by name (12,679 without a
partner, since the reference names registers by their cells); mode ``settled`` (no relation found, 12
minutes); and the resets named with crossings searched at best effort (budget used up). The first job
gives the same on release 1.3's own synthesized top against its RTL, and on the patched synthesis
against the patched RTL with that synthesis's hints, so the limit lies in the checker's search on this
top, with its ten clocks and 15,723 registers, and not in the change. The sign-off's ``equiv`` (final netlist against the patched synthesis)
and ``rtl`` (final netlist against the patched RTL) checks pass on the ECO top. This item stays open.

What was not run
----------------

The stage does not rerun timing repair, so a path that the change slowed outside the changed flops
would only show in the sign-off. No such path appeared.

