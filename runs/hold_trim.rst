Hold cells taken out after routing
==================================

Hold repair at global route pads paths on estimated wires, and the routed repair and the shift ECO only
add cells. On release 1.2 many of the hold cells added that way no longer served on extracted wires
(``runs/hold_recovery.rst``, Remaining classes), the egress outputs and most scan hops among them.

The trim stage
--------------

A stage named ``trim`` now runs at both levels on ``eco.odb``, after the last hold repair and before fill
and the final stage, which reads ``trim.odb`` (``flow/hold_trim.tcl``, ``flow/kudu_port/trim.tcl``,
``flow/kudu_edf/trim.tcl``). It loads both modes, each at SS and FF, as scenes of one session: functional
mode from ``constraints/LEVEL.func.sdc`` and shift mode from ``constraints/LEVEL.shift.sdc``. The partition
has a third mode, shift with ``pipe_clk`` 40 ps late, for the far end of the shift ECO's window. All scenes
are timed on the wires of one extraction, OpenROAD's of the stage's own layout, as the sign-off extracts it
(see Extraction below).

For each hold cell (an instance named ``hold<N>`` whose cell is a buffer) and each scene, the stage takes
the worst hold slack through the cell's output (S) and the delay from the driver ahead of its input wire
to its output (D), which its removal takes off that path. A cell is removed when, in every scene, every
hold cell at or behind it keeps S minus the D of all cells removed on its way above the 5 ps margin and a
2 ps guard. Cells of least delay are judged first. A cell is kept when its driver has less than 15 ps of
setup slack, because the driver takes on the cell's output wire, and when its nets pass within 1 um of a
net on a setup path within 6 ps of the period, because a rerouted wire loads its neighbours.

The removed cells go by ``remove_buffers`` with their names, since an empty list would strip every buffer.
Their nets are rerouted incrementally (``global_route -start_incremental``, ``odb::dbWire_destroy`` on each
net that kept the loads, ``global_route -end_incremental``, ``detailed_route``) and extracted again. Every
end under the hold margin in any scene, and every setup end under the margin that is worse than at the
stage's input, then gets back the removed cells of each chain that its path passes, or, where it passes
none, the cells removed near it. They go back under their own names, cells and places, and are routed the
same way. After two such rounds the stage fails (``FLOW-FAIL``) on any end left. It also fails on a routing
violation and on a cell that ``remove_buffers`` left in place.

``trim_cells.rpt`` gives every cell's decision with S, D and the reason, and ``trim_slack.rpt`` the worst
slack of each scene at the stage's input and output.

What was run
------------

The stage ran first on release 1.2's own ``eco.odb`` of both levels. It removed 163 of the partition's
369 hold cells and 1,875 of the top's 3,148, after putting back 2 and 40 of those it had taken out. Then ``make
final-kudu_port abstract-kudu_port`` and ``make build/kudu_edf/final.odb`` built both levels with the stage
(4.1 minutes). The partition's new timing views start the top from its floorplan again, so the top figures
below are those of a new top layout, whose ``eco.odb`` held 3,659 hold cells. ``make hold-buffers-kudu_edf
hold-buffers-kudu_port`` and ``signoff run ... --only slack`` ran on the release build and on the new one.

::

    trim: 369 hold cells, 165 to remove
    trim: 1 ends miss hold or lose setup in round 1
    trim: 163 hold cells removed, 2 put back
    trim: 3659 hold cells, 1403 to remove
    trim: 13 ends miss hold or lose setup in round 1
    trim: 1384 hold cells removed, 19 put back

Partition classes
-----------------

Cells at the stage's input, by the class of ``scripts/hold_buffers.py --cells`` on the netlist of
``eco.odb``. S and D are in ps, from the scene that binds, with the cell in place. Every cell kept in the
partition is kept for hold.

==========================================  =====  =======  =====  ==============================================
Class (partition)                           Input  Removed  Stay   Why the rest stay, example (scene, S, D)
==========================================  =====  =======  =====  ==============================================
input port ing_desc to flop D               157    65       92     zero minimum input delay, hold1615 (shift
                                                                   with late pipe_clk, FF): 38.9, 49.8; 2 put
                                                                   back after routing
flop to flop SI                             87     60       27     joins between gates, hold1415 (FF): 17.8,
                                                                   15.3
input port cfg_wdata to flop D              34     2        32     hold1354 (FF): 22.9, 41.5
input port time_now to flop D               30     14       16     hold1345 (FF): 22.7, 42.6
flop to synchronizer first stage D          19     6        13     shift-mode crossings, hold1657 (shift with
                                                                   late pipe_clk, FF): 18.6, 13.3
logic to flop D                             17     8        9      hold1432 (FF): 20.6, 20.8
input port scan_in to flop SI               9      1        8      hold1385 (FF): 19.1, 42.2
other (6 classes)                           16     7        9      hold1344, cfg_addr (FF): 21.2, 41.7
total                                       369    163      206
==========================================  =====  =======  =====  ==============================================

Top classes
-----------

The top keeps 983 cells for hold, 1,012 near a setup path within the margin and 261 behind a driver
under 15 ps of setup. The new top misses setup by 8.7 ps in the flow at SS, so many paths lie within the
margin and their neighbours keep their cells.

==========================================  =====  =======  =====  ==============================================
Class (top)                                 Input  Removed  Stay   Why the rest stay, example (scene, S, D)
==========================================  =====  =======  =====  ==============================================
top logic to top flop D                     850    350      500    44 hold, 225 near setup, 218 driver setup,
                                                                   13 put back; hold32906 (FF): 12.1, 22.6
input port ing_desc to partition input      739    97       642    all hold: zero minimum input delay against
                                                                   the view's hold, hold33349 (FF): 19.5, 45.0
top flop to top flop SI                     477    229      248    75 hold, 173 near setup; hold32659 (FF):
                                                                   26.4, 27.0
top flop to top logic                       404    7        397    395 near setup, 2 put back
top flop to top flop D                      239    193      46     19 hold, 26 near setup, 1 put back;
                                                                   hold32212 (FF): 39.3, 35.4
top flop to several                         211    98       113    28 hold, 83 near setup, 2 put back;
                                                                   hold32385 (FF): 29.0, 26.8
top flop to output port egr_desc            194    194      0
top flop to SRAM input wd_in                128    53       75     11 hold, 64 near setup; hold32222 (shift,
                                                                   FF): 35.2, 33.9
top logic to top logic                      78     1        77     43 driver setup, 33 near setup
top flop to SRAM input addr_in              70     41       29     the SRAM's 50 ps hold, hold32629 (FF): 23.9,
                                                                   35.6
input port scan_in to partition input       55     28       27     hold33429 (FF): 16.7, 41.8
input port axi_wdata to top flop D          51     17       34     hold32899 (SS): 44.7, 76.1
input port time_now to top flop D           43     15       28     shift mode, hold32375 (FF): 25.7, 32.2
input port scan_in to top flop SI           35     15       20     10 hold, 10 near setup
other (14 classes)                          85     46       39     hold at FF or in shift mode, for example
                                                                   hold32956 (ing_valid, FF): 20.2, 26.7
total                                       3,659  1,384    2,275
==========================================  =====  =======  =====  ==============================================

The report over the sign-off netlists gives the same totals: 369 before and 206 after in the partition,
3,148 on the release top and 2,275 on the new one. Scan hops that carry hold cells fell from 88 to 28 in
the partition and from 299 to 193 at the top.

Sign-off slack
--------------

``signoff run --only slack`` of each level, in ns as the report gives them.

=================================  ==============  ==============  ==============  ==============
Figure                             kudu_port       kudu_port       kudu_edf        kudu_edf
                                   release 1.2     with trim       release 1.2     with trim
=================================  ==============  ==============  ==============  ==============
setup, func SS                     0.0925          0.0927          0.0117          0.0007
hold, func FF                      0.0122          0.0093          0.0101          0.0029
hold, shift FF                     0.0122          0.0093          0.0101          0.0029
hold, func SS                      0.0395          0.0381          0.0307          0.0267
verdict of the slack check         PASS            PASS            PASS            PASS
=================================  ==============  ==============  ==============  ==============

::

    figures: period_ns=1.0667 setup_slack_ns=0.092658 hold_slack_ns=0.009299
    figures: period_ns=1.0667 setup_slack_ns=0.000735 hold_slack_ns=0.002857

The partition's setup is unchanged and its hold comes closer to the margin, as intended. The top's figures
belong to a new layout, and its setup loss is not the trim's: the new top already missed by 27.7 ps at
route and by 8.7 ps in the flow at the trim's input, on crosspoint heads to merge registers of slices 0 and
6, and the stage kept that slack (``trim_slack.rpt``, setup in and out at SS both -8.71 ps). Sign-off reads
that top 9 ps better than the flow, as it read the release 10 ps better.

Extraction
----------

The tables above come from the stage's first version, which timed on the layout tool's own extraction.
On it the top's worst hold at sign-off, 2.9 ps at FF, ran from ``u_regfile.req_wdata[9]`` to
``u_config_bridge.column_wdata[9]`` (``cfg_clk`` to ``core_clk``), where the stage had read at least
5.0 ps. The same happened on the layout of ``runs/region_trees.rst`` trial K. Timed alone at FF, with
every other input the same, its two worst hold ends read:

==============================================  ==================  ==================  ==========
End at FF (ps)                                  layout tool's       OpenROAD's          sign-off
                                                extraction          extraction
==============================================  ==================  ==================  ==========
``u_config_bridge.column_wdata[30]`` D          6.92                2.54                2.71
``u_slice_4.u_merge_arbiter.merged_desc[1]`` D  5.80                4.23                4.3
==============================================  ==================  ==================  ==========

The difference is the extraction's, as for setup in ``runs/flow_signoff_timing.rst``, and not the
session's several scenes. The stage now writes its layout as DEF, extracts it with ``flow/extract.tcl`` in
OpenROAD, as the final stage does, and reads that SPEF, both at its input and after each round of rerouting.
With it the trim of the release 1.3 layout kept the 5 ps margin at sign-off (``runs/release_1.3.rst``).

What was not checked
--------------------

No whole sign-off
was run, nor the own checks (scan shift, four-state, flat timing, trunk report). The top's sign-off figures with the
trim alone, on release 1.2's top, were not measured, since that top belongs to the partition's old views.
On that top the first version of the stage, without the nearness rule, lost up to 0.7 ps of setup on slice
3's merge registers within the margin, through rerouted neighbours, which the rule now prevents.
