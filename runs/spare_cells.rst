Spare cells (release 1.5)
=========================

Release 1.5 adds islands of spare cells to both levels, as the specification's "Spare cells" section
plans them, and takes ECO 1 into the RTL. These runs decided the plan. The trials ran in a working
build from the sources of a4162dd with the flow changes described, and the release figures come from
the release run of 705313d (``runs/release_1.5.rst``).

Trials
------

============  ==========================================  ========  =======  ==========  ================
Trial         Change                                      Islands   Spares   Top setup   Outcome
                                                          top       top      (SS)
============  ==========================================  ========  =======  ==========  ================
1             islands in tiles with logic only            134       1,208    +36.8 ps    distance 31.7 um
2             and in tiles with rows only                 158       1,424    +7.2 ps     setup short
3             shift-mode hold repair sees func scenes     158       1,424    +43.3 ps    kept
release 1     flops by register on their clock's tree,    162       1,568    +39.8 ps    power +1.5% and
(c5103dc)     a tie-high per island, release 1.4's pins                      sign-off    +2.8%; a chain
                                                                                         end (below)
release 2     spare flop clocks tied low; the stitcher    164       1,585    +41.4 ps    power +0.3% and
(43f4648)     follows every buffer                                           sign-off    +0.5%; free_0
                                                                                         20.6 ps early
release 3     regions built 6 ps past the estimate        164       1,585    see below   release run
(f6ac834)
============  ==========================================  ========  =======  ==========  ================

Trials 1 to 3 give the flow's final setup at SS, the release runs the sign-off's.

In every trial the partition had 21 islands. Trial 1 gave it 194 spares, the partition's sign-off
passed on that build (SIGNOFF PASS, 28 checks), its LEF outline and 252 pins equalled release 1.4's,
and the equivalence checker proved its placed netlist with the spares equal to the RTL.

Trial 1. The spare report on the routed top found every kind within 30 um except for one clock leaf
buffer, ``clkbuf_leaf_18_core_clk_free_2`` at (231.2, 17.4) um in the centre channel's outer margin,
31.6 to 34.5 um from the nearest spare of each kind. Its tile held no logic at global placement, so it
had no island, and the clock stage put the buffer there later. Tiles that have rows but no logic at
placement now get an island at the row point nearest their centre (24 at the top), which the reviewer
found as well (W2 in ``doc/design_review.rst``).

Trial 2. The top's final setup fell to +7.2 ps, on two endpoints only, both of slice 2's merge register::

   u_slice_2.u_merge_arbiter.merged_desc[27]$_DFFE_PP_/D   7.15 (MET)
   u_slice_2.u_merge_arbiter.merged_desc[11]$_DFFE_PP_/D  13.14 (MET)

Every other endpoint had more than 40 ps. The route stage had left the path at +28.2 ps on the layout
tool's extraction. The shift-mode ECO stage then put ``hold46409`` (HB1xp67, 33.1 ps) on the data pin,
since it saw only the shift mode, where functional setup does not exist, and the same extraction then
read -1.45 ps. The trim stage kept the cell, its driver having only 7.1 ps of setup.

Trial 3. The ECO stage now loads the functional scenes beside the shift ones and repairs shift-mode
hold with the functional setup margin in view. On the same routed database it put 47 hold buffers in
place of 55, and the top's final setup came back to +43.3 ps with hold +5.4 ps at FF in both modes::

   scene               hold in   hold out   setup in  setup out
   ss                    30.81      23.98      35.45      43.30
   ff                     8.50       5.36     254.92     254.97
   shift_ff               9.86       5.36     770.51     770.60

Review. The independent review (W1 to W12) moved every flop kind to the islands nearest the registers
of its clock (a ``dff_core`` in a margin island would have carried ``core_clk`` to the die edge), added a
tie-high to each island, restated the distance bound as a limit of reach with the delay of a fix given
beside it, and asked for the gating and power figures with the spares. These changes were tried at the
place stage only (partition 214 spares, top 1,503) before the release run built both levels with them.

Release 1 (c5103dc, ``make signoff`` on a clean checkout, 88.4 min). Both levels signed off, but TT
power rose 1.5% at the top and 2.8% in a partition. The partition's clock tree had 102 buffers against
85 in release 1.4 and the top's 1,967 against 1,893: the 26 and 110 spare flops stood in islands apart
from the register clusters, and the tree builder reached each with buffers of its own. The clock
buffers drew 0.090 mW more in the partition and 0.334 mW more at the top, the spares themselves 0.023
and 0.121 mW. The top's scan shift check also stopped: chain 64 ended on
``u_slice_0.g_crosspoint[0].u_crosspoint.second_desc[29]``, fed from a partition output through eight
rebuffer cells that timing-driven global placement had left, one more than the stitcher's walk
followed (probe on that run's floorplan database and a repeat of its global placement).

Release 2 (43f4648). Each spare flop's clock pin is tied low with its D, and a fix joins it to a leaf
net of its clock; the stitcher follows every buffer and hold cell. The clock trees came back to 89 and
1,902 buffers and TT power to 78.207 mW at the top (+0.29%) and 3.186 mW in the partition (+0.47%);
all 84 top chains shift. Both levels signed off (SIGNOFF PASS, 27 and 30), but two own checks failed:
the gating check stopped at the first spare flop's tie cell, which its clock trace did not allow
(b76a934 leaves tied spare flops out of the figure and fails on any other tied flop), and the trunk
report found free_0's median 20.6 ps before the partitions' registers, against a window of 20 ps. At
the clock stage free_0 had stood 7.5 ps early on placement estimates; routing then made the partitions'
registers 9.9 ps later and the regions 4.2 ps later on average (10.3 and 4.7 ps in release 1). With
the regions built to 6 ps past the estimate (f6ac834), a working build put every region median within
14.4 ps of the routed target, free_0 at -0.1 ps.

Figures
-------

From the release run of f6ac834 (``runs/excerpts/spares_release_1.5.txt``): the partition holds 215 spares in 21
islands (1.54% of 13,934 logic cells, 24.1 um2, 0.028 uW at TT), every kind within 17.4 um of every
logic cell, and the top 1,585 in 164 islands (1.58% of 100,569, 160.9 um2, 0.197 uW), every gate kind
within 28.6 um, ``dff_core`` within 27.5 um and ``dff_cfg`` within 18.3 um of their registers.

==========================  =================  ===================  ===================  ===================
Figure                      Release 1.4        Release 1 (c5103dc)  Release 2 (43f4648)  Release 3 (f6ac834)
==========================  =================  ===================  ===================  ===================
Top setup, hold (sign-off)  +63.5, +5.4 ps     +39.8, +4.4 ps       +41.4, +4.5 ps       +39.5, +3.4 ps
Partition setup, hold       +92.7, +9.6 ps     +97.8, +5.7 ps       +84.8, +6.7 ps       +84.8, +6.7 ps
Hold cells, top / part.     1,246 / 215        1,184 / 203          941 / 210            979 / 210
Cell area, top / part.      14,157.5 /         14,346.5 /           14,390 /             14,446.0 /
                            3,269.6 um2        3,286.2 um2          3,287.6 um2          3,287.6 um2
TT power, top / part.       77.98 / 3.171 mW   79.18 / 3.259 mW     78.21 / 3.186 mW     78.23 / 3.186 mW
==========================  =================  ===================  ===================  ===================

The partition of release 2 and 3 is the same database. The top of release 3 has 2,268 more timing repair buffers than release 1.4's
(187.1 um2), so its area grows by more than the spares (``runs/release_1.5.rst``).
