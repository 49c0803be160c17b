Top clock balance
=================

The top's second sign-off run failed ``clocks`` on egress port skew (103 ps after the mean at SS), and
``make targets`` measured 178.3 ps of core_clk skew across both levels against 100 ps. Three trials
went from the committed placement of the top (layout of e2bfc42) through the clock stage and routing,
each in a folder of its own, and were read with ``flow/kudu_edf/clocks.tcl``. It gives each register's
clock arrival as the mean of its early and late arrival, by the tree that it hangs on and the kind of
the last gate ahead of it, and each partition's registers as its clock pin's arrival plus its own tree
from the partition's timing view. Its spreads therefore read somewhat below the target script's, which
takes late arrivals (164.3 ps for the 178.3 ps of the sign-off layout).

Cause
-----

On the sign-off layout the crosspoint registers reached 410.8 to 506.0 ps at SS and the registers behind
local gates up to 532.5 ps, against 405.3 to 411.2 ps for the partitions' registers. The clock stage
built every listed net in one call, and the builder balances a net only against the trees that already
stand below its sinks. The column trees were built before the trees of the local gates below them, so
they took each gate's clock pin as a register's, and every gated register ended one gate and one tree
level late. The crosspoint gates were also left out of the balance, which delays only the trees that end
early.

Trials
------

- A: the trees built one gate depth at a time from the leaves up, nothing else changed. Gated registers
  of the column and calendar trees now end with the ungated ones. The crosspoint registers still ended
  about 30 ps after the partitions', because their branch starts at the tap and has a built tree of its
  own over 32 to 75 gates, then the gate and the gate's tree.
- B: as A, with the crosspoint gate branches fed from the trunk branch ahead of the tap (one trunk level,
  about 37 ps at SS, earlier) and balanced like the other trees. The crosspoint registers now end with
  the partitions'. The balance's first step was too short (20 ps for a buffer that adds 30), so trees
  12 ps early got a buffer and ended 19 ps late.
- C: as B, with a step of 30 ps and rounding to the nearest count, and each pipe clock mux on a buffer of
  its own fed from the trunk branch without a built tree. The pipe muxes had shared a tap buffer per
  column with a built tree of 87 ps, which put each partition's ``pipe_clk`` pin 66 to 100 ps after its
  ``core_clk`` pin in shift mode.

=================================================  ==============  ==============  ==============  ==============
Figure, routed, SS unless stated (ps)              Sign-off layout A               B               C
=================================================  ==============  ==============  ==============  ==============
partition registers                                405.3 to 411.2  409.9 to 418.7  410.2 to 416.8  418.7 to 423.9
top registers, ungated                             372.0 to 422.1  387.2 to 438.8  395.0 to 440.9  404.3 to 449.5
top registers behind local gates                   368.2 to 532.5  387.5 to 437.0  388.2 to 440.3  396.9 to 448.5
crosspoint registers                               410.8 to 506.0  415.1 to 460.8  404.3 to 425.7  412.3 to 434.7
spread, registers of both levels                   164.3           73.7            52.7            52.6
spread at FF                                       97.9            not read        34.2            36.9
spread at global route                             not read        not read        59.2            60.3
scan_clk, pipe_clk pin after core_clk pin          98.5 to 100.6   66.0 to 98.5    not read        9.1 to 12.8
scan_clk, same at FF                               54.5 to 56.0    35.5 to 54.5    not read        5.3 to 7.6
setup at global route                              not read        +28.8           +32.9           +36.2
=================================================  ==============  ==============  ==============  ==============

The latest registers in C are those of calendar 5 (433.3 to 449.5 ps), whose tree ends 20 ps after the
other calendars' at every stage, and which the balance can only delay, not hasten. Trial C's clock stage
is the committed one (aa91820). Its routed shift-mode difference lies within the 0 to 40 ps window that
the specification now gives, at whose two ends the partition's shift ECO repairs hold.

Partition shift window
----------------------

The first partition ECO with that window gave ``pipe_clk`` a source latency of 0 ps as its minimum and
40 ps as its maximum. The timer then also set the launch and capture edges of every path inside the
``pipe_clk`` domain that far apart, and the repair found 3,030 endpoints and added 2,697 buffers. The ECO
now repairs twice, at 0 ps and then at 40 ps of latency, which added 2,472 and 418 buffers. The partition's
layout with that ECO passed slack, clocks, electrical, routing, DRC and LVS in a whole sign-off run whose
bench checks could not build (a testbench change in progress), so it is not recorded.
