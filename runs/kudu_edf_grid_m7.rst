Top grid on M7
==============

The first full pass fed the top at bump points on M9, over M8 and M9 meshes above the plan's M6 and M7
straps, because a trial with M6 and M7 fed at a 40 um bump array alone had dropped 6.4%. The chip owns M8
and above, so the top's supply must end on M7 and be fed there. This run rebuilt the top of commit
f67a78d with the grid of ``flow/kudu_edf/grid.tcl`` ending on M7, through routing and fill, and ran the
sign-off's ``power``, ``ir``, ``grid``, ``routing`` and ``drc`` checks on it, each with an output folder of
its own.

Grid and feed points
--------------------

The M1 and M2 rails, the M5 straps over the top's rows and the SRAMs, and the M6 straps (0.288 um, a pair
every 10.8 um, kept 2.7 um off the middle line for the trunk) are unchanged. The M7 straps (0.544 um, a
VDD and VSS pair every 10 um) are now the top's supply pins. The chip is taken to run its M8 straps east
to west every 20 um per rail, VDD and VSS in turn and symmetric about the middle line, joined to each M7
strap of their rail where they cross it. The floorplan stage writes every crossing where the M7 strap runs
whole under a 1.6 um chip strap as a feed point, 490 on VDD and 506 on VSS, into the file that the sign-off configuration
includes (``signoff/kudu_edf.feed_points.toml``). ``make check-feed-points-kudu_edf`` fails when the
committed copy differs from the built one.

The drop was judged at the sign-off's power corner, TT at 0.7 V, where the specification writes its
shares, with each SRAM at 3 mW and the other cells' activity from the workload run.

=====================================  =======================  =======================
Figure                                 Chip straps every 20 um  Chip straps every 40 um
=====================================  =======================  =======================
feed points, VDD and VSS               490, 506                 about half as many
static drop, worst rail                0.72% (5.0 mV)           1.03% (7.2 mV)
limit (the top's share of 2%)          1.5% (10.5 mV)           1.5% (10.5 mV)
power at TT                            52.1 mW                  52.1 mW
=====================================  =======================  =======================

The worst point of both rails is the SRAM of slice 3 beside the keep-out. Every SRAM drops 4.3 to 5.0 mV
and the top's own cells at most 3.65 mV, most of it below M7, in the M5 and M6 straps that reach the SRAMs'
M4 stripes across the middle line, where the trunk's corridor leaves no M6 strap close by. With the chip's
straps every 40 um the drop rose by 2.1 to 2.4 mV and the margin fell from 0.78% to 0.48%, so the 20 um
pitch was kept, at which two rows of each rail cross every SRAM. Counting the partitions at their own
run's 3.19 mW each (77.6 mW in all) left the drop unchanged, since each partition is fed from the straps
above it. Each rail carries about 111 mA.

The ``grid`` and ``routing`` checks passed (no router violation, 958,766 um of signal wire, none on M8 or
M9), and so did ``drc``.

Not run here: the other sign-off checks, on this layout, which differs from the committed one in its clock
stage. The closing run takes the grid with the new clock stage (``runs/kudu_edf_closing.rst``).
