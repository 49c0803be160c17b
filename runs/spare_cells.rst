Spare cells (release 1.5)
=========================

Release 1.5 adds islands of spare cells to both levels, as the specification's "Spare cells" section
plans them, and takes ECO 1 into the RTL. These runs decided the plan. The trials ran in a working
build from the sources of a4162dd with the flow changes described, and the release figures come from
the release run of 705313d (``runs/release_1.5.rst``).

Trials
------

========  ==========================================  ========  =======  ==========  =============
Trial     Change                                      Islands   Spares   Top setup   Outcome
                                                      top       top      (flow, SS)
========  ==========================================  ========  =======  ==========  =============
1         islands in tiles with logic only            134       1,208    +36.8 ps    distance 31.7 um
2         and in tiles with rows only                 158       1,424    +7.2 ps     setup short
3         shift-mode hold repair sees func scenes     158       1,424    +43.3 ps    kept
release   flops by register, a tie-high per island    158       1,503    see below   release run
========  ==========================================  ========  =======  ==========  =============

In every trial the partition had 21 islands. Trial 1 gave it 194 spares, the partition's sign-off
passed on that build (SIGNOFF PASS, 28 checks), its LEF outline and 252 pins equalled release 1.4's,
and eqcheck proved its placed netlist with the spares equal to the RTL.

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

Figures
-------

From the release run of c5103dc (``runs/excerpts/spares.txt``): the partition holds 215 spares in 21
islands (1.54% of 13,963 logic cells, 24.1 um2, 0.028 uW at TT), every kind within 17.4 um of every
logic cell, and the top 1,568 in 162 islands (1.58% of 99,534, 159.6 um2, 0.195 uW), every gate kind
within 29.9 um, ``dff_core`` within 23.7 um and ``dff_cfg`` within 20.2 um of their registers. The top's
setup at SS fell from +63.5 to +39.8 ps and its hold from +5.4 to +4.4 ps; the partition's setup rose
from +92.7 to +97.8 ps and its hold fell from +9.6 to +5.7 ps. Hold cells fell to 1,184 and 203. TT
power rose 1.5% at the top and 2.8% in a partition, beyond the 1% allowed (``runs/release_1.5.rst``).
The release run was the first to build the reviewed plan past placement, with the top's pins of
release 1.4 (c5103dc): that change moved the pins back after a run of efb3d93 had placed 695 of them
anew, and packed each island in two rows centred on its anchor.
