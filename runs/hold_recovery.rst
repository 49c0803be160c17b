Hold buffers recovered at their causes
======================================

Release 1.0 carried 10,563 hold buffers at the top and 3,488 in each partition, all BUFx2 and BUFx4
(``runs/kudu_edf_hold_buffers.rst``, ``runs/kudu_port_hold_buffers.rst``). The reports named three
causes: chains stitched by location across clock gates, a 20 ps hold margin in the partition's shift
ECO (2,930 of its 3,488), and a don't-use on weak cells that also barred the kit's hold cells. These
trials changed the layout scripts only. The RTL and the testbench are those of release 1.0.

Every trial ran the whole flow of both levels to the final stage from the same synthesized netlists.
Counts are instances named ``hold<N>`` in each stage's DEF, and scan wire is the Manhattan distance
between consecutive flops of every chain at placement. Slack is the flow's own at its final stage, at
SS, for ``core_clk``.

Hold cells and one margin
-------------------------

Hold repair now runs with ``HB1xp67`` to ``HB4xp67`` allowed and bars them again after each call
(``with_hold_cells`` in ``flow/lib.tcl``). Every stage of both levels repairs hold to one 5 ps margin,
set beside the hold cells with its reason. The shift ECO's 20 ps had been kept for flat shift timing
across the partition's two clock pins, which the 0 to 40 ps ``pipe_clk`` window of the same stage
already covers; the built top delivers 3 to 11 ps there (``shift_pins_final_*.rpt``).

With the chains still stitched by location (commit 9249967), the partition fell from 3,488 to 606,
nearly all HB1xp67, and its slack rose from 57.8 to 83.0 ps. The top stayed at 10,791, because most
of its buffers sit on scan hops across gates, where each hop needs its delay whatever the cell.

Chains by clock gate
--------------------

A first version cut each clock's gate groups into strips by their centres and ordered a strip's flops
by the path position of each gate above them and then their own, along the strip's loop. It cut the
joins between gates to about 1,100 at the top and 1,000 in the partition, but a group's flops spread
over the strip, and scan wire rose from 36.7 to 109.3 mm at the top and from 7.3 to 11.9 mm in the
partition. On that layout the calendar 3 tree came out 31 ps late (six buffer levels where the others
had five), register paths into it took about 550 more hold buffers, and slack fell to 3.9 ps.

The chains now walk each strip from its scan input down the gate tree. At each level the nearest gate
group or flop not yet taken comes next, and a group is finished before the walk moves on (commit
dbe5744). Scan wire came back to 7.4 mm in the partition and to 60.8 mm at the top, where many gate
groups span a slice. The top's chain ports had moved to the nearest free track to their chain's ends,
which put them out of chain order once the ends moved. They now take the sorted heights of all chain
ends in chain order, south to north, each ``scan_out`` just south of its ``scan_in``, as before.

==================================  =============  ==============  ========  ==========  ==========
Trial                               Partition      Top             Top       Top scan    Top slack
                                    hold cells     hold cells      at CTS    wire (mm)   (ps)
==================================  =============  ==============  ========  ==========  ==========
release 1.0 (99ed414)               3,488 (264)    10,563 (878)    4,763     36.7        11.5
hold cells, 5 ps (9249967)          606 (37)       10,791 (656)    3,790     36.1        30.6
same, chains by gate, first walk    1,291 [1]      2,859           1,035     109.3       3.9
same, tree walk, ports by end       369            2,612           1,057     60.8        21.4
same, ports in chain order          369 (24)       3,148 (206)     1,088     60.3        1.3
==================================  =============  ==============  ========  ==========  ==========

[1] with the margins of release 1.0; 359 with the 5 ps margin.

Figures in brackets are the hold cells' area in um2. The worst functional hold slack at FF at the final
stage was 20.1 ps in the partition and 11.8 ps at the top in release 1.0, 9.6 and 7.6 ps with the hold
cells and the 5 ps margin, and 12.7 and 11.7 ps on the release layout. In 9249967 the top's cells are 9,546 HB1xp67,
751 HB2xp67, 228 HB3xp67, 169 HB4xp67 and 97 BUFx2 to BUFx4.

What the last two rows show
---------------------------

The last two trials differ only in where the top's chain ports stand, which moves a few hundred port
buffers and so the clock tree's clusters. Hold buffers moved by 536 and slack by 20 ps between them.
In the last, the worst path runs from a crosspoint of slice 3 to the merge register, whose D pin
carries three hold buffers (80 ps) for a shorter path into the same register. The release builds the
last row's flow (commit 994c7a9), and its sign-off figures are in ``runs/release_1.1.rst``.

Remaining classes
-----------------

Each class of more than about ten buffers on the release layout was timed at FF in functional and shift
mode, through its first hold cell, and again with every hold cell removed. FF binds in every class.
L and C are the launch and capture clock arrivals, D the data delay with the hold cells' share in
brackets, h the hold time and S the slack, all in ps. "Still needed" counts the chain endpoints that
miss the 5 ps margin with the hold cells removed, on the tool's estimate for the touched nets, where
the class's own count was taken.

==========================================  =====  ===========  ======================================
Class (top)                                 Cells  Still        Cause and example (L / C / D / h / S)
                                                   needed
==========================================  =====  ===========  ======================================
crosspoint heads to merge registers         696    216 of 251   Slice 3's crosspoint gates hang on the
(logic to D, flop to logic)                                     east branch and its calendar gate on
                                                                the west one, so capture is 55 ps
                                                                late (slice 3 endpoints): 235.9 /
                                                                290.6 / 111.2 (45.4) / 2.6 / 58.9
second crosspoint gate to head, slices      241    not counted  gates on different gate trees, added
2 and 7                                                         at global route, mostly not needed
ingress descriptor and valid to the         480    377          the input budget's zero minimum delay
partitions                                                      against the pipe mux and the view's
                                                                hold: 0 / 21.9 / 56.6 (43.8) / 7.5 /
                                                                19.3
scan hops between top flops                 459    73           joins between gates (329 cells, 24 ps
                                                                of skew) and hops within one gate (130)
SRAM inputs (wd, addr, we, ce)              372    78           the SRAM's 50 ps hold time: 232.5 /
                                                                286.9 / 124.4 (74.8) / 50 / 40.6
release buffer to egress registers          224    8            free tree with delay buffers behind
                                                                the calendar gate's tree
egress outputs                              192    0            added at global route, not needed on
                                                                extracted wires
register file to configuration bridge,      185    32 of AXI    cfg_clk balanced to core_clk at SS
AXI write data                                                  ends 41 ps early at FF
time bus and scan inputs in shift mode      76     28 of time   scan reference flop against west
                                                                captures behind delay buffers
scan inputs of the partitions               54     18           pipe chains launched at the ideal edge
==========================================  =====  ===========  ======================================

==========================================  =====  ===========  ======================================
Class (partition)                           Cells  Still        Cause and example (L / C / D / h / S)
                                                   needed
==========================================  =====  ===========  ======================================
ingress descriptor to the intake FIFO       157    82           zero minimum input delay against
                                                                pipe_clk 40 ps late in the shift
                                                                window: 84.5 / 122.0 / 69.2 (53.8) /
                                                                3.9 / 19.9
configuration, time and credit inputs       81     58           zero minimum at the reference flop
                                                                against ungated flops behind two leaf
                                                                buffers: 82.8 / 105.7 / 55.3 (41.5) /
                                                                1.5 / 22.9
scan hops                                   87     1            joins between gates on different leaf
                                                                branches, 18.7 ps median skew
synchronizer first stages                   19     6            shift-mode crossings at both ends of
                                                                the pipe_clk window
==========================================  =====  ===========  ======================================

The classes that the budgets make inevitable are the ingress inputs at both levels and the partition's
core-side inputs, whose minimum input delay is 0 as specified. The SRAM's hold time is the memory's own.
The buffers that no longer serve (egress outputs, most scan hops) were added on global-route
parasitics and are not taken out again by the routed repair.

A trial that gave each crosspoint gate the column of its slice's calendar gate (slice 3's moved from the
east branch to the west) cut the top to 2,813 hold cells, but the clock stage then built the calendar 0
and 5 trees 20 ps late, and the egress output ``egr_desc_3`` missed setup by 1.0 ps. It was not kept.

What was not done
-----------------

No lockup latch was added, since every chain stays within one clock. The calendar region trees are still
built without a bound on their depth, so one of them can end 20 to 30 ps late, as in release 1.0, and
which one changes with small changes upstream. That, not the hold repair, decides the top's slack and
about 700 of its hold cells, and a balance that can hasten a late tree is the next step. Hold cells
added at global route and no longer needed were not removed.
