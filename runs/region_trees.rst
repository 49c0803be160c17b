Top clock regions built to one target
=====================================

Release 1.2 closed the top with +11.7 ps of sign-off setup slack. Its records named the cause: the
calendar region trees of ``core_clk`` were built without a bound, so one or two of them ended 20 to
30 ps late, and slice 3's crosspoint gates hung on the east trunk branch while its calendar gate hung on
the west one. The worst path, a crosspoint head to its slice's merge register, carried hold cells for
the shorter paths that share its D pin. These trials changed the clock stage and the repair margins of
the top. The RTL and the testbench are those of release 1.2.

Every trial started from release 1.2's placement of the top. Figures at the clock stage are placement
estimates at SS. "Final" setup is the flow's own at the final stage, read on the layout tool's extraction
up to trial I and on the sign-off's extraction from trial I on (``runs/flow_signoff_timing.rst``, which
puts the first 8 to 10 ps below the second). Hold cells are those of ``make hold-buffers-kudu_edf`` on
the final netlists.

Cause
-----

The late calendars were not deep. Calendar 1 and calendar 3 both had five levels, and calendar 3 ended
24 ps later. Its registers lay at x = 108 to 235 um with a median of 124 um, while its gate stands at
193 um east of the process monitor keep-out, so its upper levels crossed 60 um twice. Calendar 5's
registers reached into the channel between partitions 1 and 2, up to the die's north edge. All eight
calendars were built in one call of the builder, and in that call the trees of one region took room and
wires that the next then went round, so which region ended late moved with the set and the order of the
nets.

Trials
------

=====  ==============================================================  ==================================
Trial  Change                                                          Outcome
=====  ==============================================================  ==================================
A      the builder with strong cells and 64-sink clusters, or a 50 ps  calendar 3 at 438.3 or 429.9 ps,
       slew aim, all calendars in one call                             calendar 5 at 424.4 or 421.4 ps
                                                                       (412.2 ps target): late in each
B      a strong buffer at each calendar's median register, fed by      calendars at 417 to 492 ps, since
       the gate                                                        the gate then drives the long wire
C      fences that keep each column's calendar and merge registers     detailed placement failed, 88,207
       in its column                                                   sites short for the other cells
D      the standing trees evened out by the layout tool's own tree     medians 4 to 17 ps later, skew 73
       repair                                                          to 65 ps
E      each region in a call of its own, calendars first, and in the   calendar 3 at 404.4 ps, calendar 5
       reverse order                                                   at 413.1 ps (421.2 reversed), the
                                                                       rest within 0.5 ps of each other
F      E, with the crosspoint gates on their calendar's column and     top register spread 25.4 ps
       branch, buffer beside the tap                                   (45.7 ps before); final setup
                                                                       +2.2 ps on slice 0's crosspoint to
                                                                       merge path; 2,072 hold cells
G      F, with each column's crosspoint buffer at its gates' mean x    final setup +30.1 ps; 1,911 hold
       on the branch                                                   cells
H      G, with the crosspoint regions balanced 20 ps before the        final setup +1.2 ps; 2,354 hold
       target                                                          cells
I      G, with the trim stage, the sign-off's extraction at the final  final setup +12.8 ps; setup before
       stage and the partition's new views                             the routed repair +10.5 ps (+43.2
                                                                       in G)
J      I, with the last delay buffer sized and placed for the target   final setup +6.8 ps
K      J, with repair after the tree aimed at 25 ps of setup           final setup +45.6 ps; 1,140 hold
                                                                       cells; sign-off setup +46.7 ps,
                                                                       hold +2.7 ps
L      K, with the trim stage on the sign-off's extraction at both     final setup +72.7 ps; 1,147 hold
       levels                                                          cells; sign-off setup +74.5 ps,
                                                                       hold +6.8 ps
M      L, with the top's scan chains shortened within each gate's      final setup +60.1 ps; 1,246 hold
       flops (scan wire 63.0 to 58.8 mm)                               cells; sign-off setup +63.5 ps,
                                                                       hold +5.4 ps
=====  ==============================================================  ==================================

Trial E showed that a region built alone ends where its own placement puts it, so the clock stage now
builds each region in a call of its own. Trial F moved slice 3's crosspoint gates to the west branch, as
the trial recorded in ``runs/hold_recovery.rst`` did, and this time no calendar ended more than 6.4 ps
after the target (calendar 5), where that trial had lost calendars 0 and 5 by 20 ps. That trial's worst path then came from slice 0, whose
crosspoint gates lay 60 to 110 um east of their buffer beside tap 0, and trial G moved the buffer to
its gates. Trial H gave the crosspoint heads an earlier clock, which left hold misses on the merge
registers whose D pins the long paths share, and the hold cells there cost more setup than the skew
gained.

Trials G and I built the same trees, and their setup differed by 33 ps before the routed repair. The
repairs after the tree stopped at their 5 ps margin, and which paths were left near it followed small
changes upstream (here the partition's timing views after its trim stage). Trial K aims those repairs at
25 ps, the top's setup target, which the repair reached at global route (+39.4 ps) and kept. Its sign-off
hold of 2.7 ps, under the 5 ps margin, came from the trim stage, which judged hold on the layout tool's
extraction (``runs/hold_trim.rst``). Trial L times the trim on the sign-off's extraction, and the trim's
removals then also gave the top's setup 20 ps (+52.1 ps at its input, +72.7 ps at its output). Trial M
changes the top's scan order only, for the scan wire target, and is the layout of release 1.3. A first
version of it reordered the partition's chains too, which moved the partition's clock tree and raised
its power at TT from 3.177 to 3.190 mW, over release 1.2's, so the partition keeps its order.

Region table
------------

The trunk report's region table on release 1.2's routed top and on trial M's (the release), at SS on the
layout tool's extraction. Each median and maximum is given against the target, the partitions' registers
at 419.1 and 421.8 ps.

==========  ==================  ==================  ==================  ==================
Region      1.2 median          1.2 maximum         1.3 median          1.3 maximum
==========  ==================  ==================  ==================  ==================
calendar_0  -20.6               -10.5               -14.6               -7.6
calendar_1  -21.6               -15.0               -8.0                +3.1
calendar_2  -7.6                -1.5                -5.4                +3.0
calendar_3  +7.4                +13.9               +0.9                +7.1
calendar_4  -11.9               -6.7                -5.8                -0.1
calendar_5  +8.0                +16.1               -12.6               -0.9
calendar_6  -7.9                -4.4                -9.6                +0.1
calendar_7  -22.0               -11.7               -9.8                -1.8
gates_0     not built           not built           +0.0                +11.2
gates_1     -13.8               -4.0                +0.9                +10.1
gates_2     -15.8               -1.5                +9.2                +14.4
gates_3     -14.1               -5.7                -0.8                +9.3
free_0      -5.5                -1.6                -18.1               -7.5
free_1      +10.0               +15.2               +2.6                +13.8
free_2      -10.0               +4.8                -7.2                +9.9
free_3      +8.2                +13.1               -13.6               -3.1
==========  ==================  ==================  ==================  ==================

The calendars, which release 1.2 left from -22.0 to +8.0 ps, lie from -14.6 to +0.9 ps, so no calendar
ends late. The latest region is gates_2 (+9.2 ps), whose two delay buffers at the clock stage took it
9.2 ps past the target, and the earliest free_0 (-18.1 ps), which its two delay buffers left 9.5 ps
short at the clock stage, a third being the worse miss, and which routed wire then made faster than
estimated. The medians of all 16
regions span 27.3 ps against 32.0 ps in release 1.2. On trial K's layout calendar 0 had ended 18.3 ps
early once routed, against 2.5 ps early on the clock stage's placement estimates. The region verdict of
the trunk report allows 20 ps, half the standard build's skew bound.

Review run
----------

A clock stage with the target lowered by 40 ps made 13 of the 16 regions fail their first build. They
were built again with the strong cells, and the seven whose strong tree ended later were built a third
time with the standard cells. No tree held a cell of an earlier build, which the stage now checks. A
third build did not always equal the first:
gates_1 came back one level deeper (7 against 6) and 5.4 ps later.

What was not done
-----------------

The regions are balanced on placement estimates, and no stage balances them again on the routed
database, so calendar 0 ends 18 ps early once routed. The trim of the delay buffers reaches the target
to within about 7 ps, since one buffer adds 15 to 30 ps in every size. The repair margin of 25 ps costs
cell area on paths that had slack; its cost is in ``runs/release_1.3.rst``.
