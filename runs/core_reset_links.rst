Core reset closes the links first
=================================

Two faults at a reset, both found at the ports, and the layout of their fix.

Links taking descriptors in a core reset
----------------------------------------

With every link offering back to back at the nominal clocks, a core reset of
8 cycles let each link go on taking descriptors until 8.05 to 8.89 ns after the
fall of ``core_rst_n``, while the core logic had entered reset at the 5th core
edge. The reset then emptied the intake FIFOs, so those descriptors were lost
without a count, and links 0 to 2 still took one after ``core_rst_n`` had
risen. The write half learned of the reset from ``core_reset_q`` through a
hold flop and two ``pipe_clk`` stages, and ``ing_ready`` is a registered
output, so the link closed about four pipe cycles after the core logic had
already been reset.

The fix closes the link first and resets the logic later. The intake FIFO's
core reset flag is set from the partition's ``core_reset`` pin (R+2, R the
synchronizer's edge), and the core logic of both levels takes its reset
through six more stages (``RESET_LEAD``), each ANDed with the pin or the
synchronizer, so it enters reset at R+9 and leaves it at the same edge as
before. Four pipe periods, the flag's two synchronizer stages, the ready flop
and one period for a late resolution, fit in the seven core periods for every
``pipe_clk`` at 0.6 times ``core_clk`` or faster (specification, Top
integration). No partition pin was added.

Response valids in a ``cfg_rst_n`` reset
----------------------------------------

With a write response pending and ``axi_bready`` low, ``axi_bvalid`` stayed
high for two ``cfg_clk`` edges after ``cfg_rst_n`` fell, and ``axi_rvalid``
the same for a read. Both are now their flops ANDed with ``cfg_rst_n``, and
the constraints make the path from ``cfg_rst_n`` to the two outputs a false
path with its reason: the fall has no capturing edge, and the flops are clear
when ``cfg_rst_n`` rises.

Tests
-----

The tests were committed before the fix and fail on the RTL before it.

==========================  ===========================================================  ==============
Run                         Before the fix                                               After
==========================  ===========================================================  ==============
``+test=reset_links``       38 errors: six links took their last descriptor at the 4th   BENCH PASS
                            pipe edge after C (8.05 to 8.89 ns after the fall), no
                            release at C+5 to C+7, links 0 to 2 took one after the
                            rise
``+test=resets``            18 errors: ``axi_bvalid`` or ``axi_rvalid`` high 5 ps after  BENCH PASS
                            the fall and at the next two ``cfg_clk`` edges
==========================  ===========================================================  ==============

After the fix, ``reset_links`` sees the last transfers 6.63 to 7.76 ns after
the fall, each at the 3rd pipe edge after C, the last release at C+6, and 1,349
transfers after the reset equal to the releases plus the drop counts. Every
other run passes, the figures unchanged: 500, 500 and 1,000 per 1,000 cycles
and at most 10 cycles from intake to calendar.

Review
------

A reviewer with only the requirements, the specification, the interface and
the change worked it through and found five faults, X1 to X5 in
``doc/design_review.rst``. X1 (a pulse shorter than the 8-cycle minimum resets
only the links) was first fixed by holding ``reset_port`` until the last
stage; the layout of that RTL ended with functional setup at -19.6 ps on
``scan_out[67]`` and a shift-mode hold end at 4.9 ps on ``axi_arready`` that
the trim stage could not restore, so it stopped, and the hold was taken out
again. X2 to X5 are answered in the documents: the gates' reset terms, the
AXI master reset with ``cfg_rst_n``, pipe clocks running through a core
reset, and the close edge counted from the synchronizer.

Layout and sign-off
-------------------

Both levels were laid out again from the RTL in a new run, with the flow of
release 1.5 unchanged. A working build and the release run gave the same
layout byte for byte. On a clean checkout of 96ab412 with ``build/`` empty,
``make signoff SIGNOFF_FLAGS=--record`` ran 157.8 minutes beside other work
and exited 2: ``kudu_port`` SIGNOFF PASS (27 checks), ``kudu_edf`` SIGNOFF
PASS (30, the 102 fault caught), and every own check passed but flat hold in
shift mode at FF and the top's region medians
(``runs/excerpts/kudu_port_signoff_96ab412.txt``, ``kudu_edf_signoff_96ab412.txt``,
``targets_96ab412.txt``, ``spares_96ab412.txt``). ``runs/signoff.csv`` was renewed.

=======================================  ==========================  ==========================
Figure                                   Release 1.5 (f6ac834)       This run (96ab412)
=======================================  ==========================  ==========================
top setup, hold (sign-off)               +39.5, +3.4 ps              +57.6, +1.2 ps
partition setup, hold (sign-off)         +84.8, +6.7 ps              +52.9, +6.0 ps
flat functional setup SS, hold FF        +38.4, +1.0 ps              +52.1, +0.4 ps
flat shift hold SS, FF                   +10.0, -1.2 ps              +12.3, -0.6 ps
core_clk insertion, skew (SS)            487.3, 52.6 ps              486.5, 47.9 ps
pipe_clk insertion, skew (SS)            183.2, 8.1 ps               187.2, 7.8 ps
partition pins from plan, apart          26.7, 11.0 ps               25.6, 7.4 ps
farthest region median                   14.4 ps (free_2)            20.6 ps (calendar_4)
gated core_clk flops                     98.5%                       98.4%
hold cells, top and partition            979, 210                    1,170, 188
cell area, top and partition             14,446.0, 3,287.6 um2       14,324.4, 3,286.7 um2
TT power, top and partition              78.23, 3.186 mW             78.43, 3.235 mW
spares, top and partition                1,585 in 164, 215 in 21     1,548 in 160, 214 in 21
partition outline                        101.196 x 58.860 um         101.358 x 58.860 um
=======================================  ==========================  ==========================

Four targets of release 1.5 are missed on this layout and stand in
``signoff/pending``:

- Flat hold in shift mode at FF, -0.6 ps from ``time_now[8]`` to
  ``u_time_pipe.west_time[8]``. The top's own sign-off reads the path at
  +1.2 ps and the flow's trim at its 5 ps margin. The three timers start an
  input's delay from different reference registers.
- The partition's TT power, 3.235 mW, 2.0% over release 1.4's. Its core_clk
  tree came out with 78 buffers in five or six levels against 64 in four, for
  5,088 sinks against 5,082 once the six reset stage flops joined, and its
  upper levels draw 73 uW more. Registers draw 11 uW less and other logic
  4 uW more.
- The region ``calendar_4`` has its median 20.6 ps after the partitions'
  registers against at most 20 ps. Its gate is reached at the same time as
  ``calendar_5``'s, and the routed tree below it is 18 ps slower. The region
  trees are built to placement estimates.
- The partition's outline is one site column (0.162 um) wider than release
  1.4's, and 251 of its 252 pins, placed along the edges in proportion to the
  width, moved with it, so its LEF no longer equals release 1.4's. The top's
  LEF does. The floorplan derives the
  width from the synthesized cell area, which grew by 4.3 um2 (71 cells). The
  top's cell area is 9.4 um2 beyond release 1.4's plus its spares.

The hold cells moved between the levels. The partition's own repair placed
22 fewer cells on its inputs, and the top's placed 89 more on the same
``ing_desc`` paths into the partitions. Over the whole design (the top and
eight partitions) the count is 2,674 against 2,659.

The integration notes give this run's clock arrivals, port timing and the
offset between ``cfg_clk`` and ``core_clk`` that the block tolerates: from
5.4 ps early (FF, hold from ``cfg_clk`` to ``core_clk``) to 21.1 ps late
(SS, hold from ``core_clk`` to ``cfg_clk``).

``signoff run --release`` on the same build gave SIGNOFF PASS for
``kudu_port`` (28 checks, ``runs/excerpts/kudu_port_release_96ab412.txt``); the run
for ``kudu_edf`` had passed 17 checks, none failing, when it was stopped at
the end of the session, so the top's release bars were not judged.
``make views views-check`` read back 31 of 31 checks, and ``make lef-check``
failed on the partition as above and passed on the top. Not run on this
layout: ``make timing-compare``, ``make scan-wire``,
``make hold-buffers-*`` on the sign-off netlists (the hold cell classes above
come from the flow's final netlists, which the sign-off reads), and the
release 1.4 layout, which the power and area comparisons take from its
record.

Second layout
-------------

The five open items were taken up together, and both levels were laid out
again from the same RTL. Each fix was judged on a working build before the
next was added.

- Outline and pins. The partition's setup now states release 1.4's outline,
  101.196 x 58.86 um. On that outline the pin placer still put 181 of the
  252 pins elsewhere, since it follows the netlist, so the partition's
  floorplan now places every pin from ``flow/kudu_port/pins.lef``, written
  from release 1.4's LEF, as the top's floorplan does. ``make lef-check``
  then passes at both levels.
- Partition clock power. On the fixed outline alone the builder again made
  80 ``core_clk`` and 31 ``pipe_clk`` buffers in five levels. Its leaves aimed
  at a slew of 37.5 ps, while the worst register slew of both trees was 46 ps
  all the same. Aimed at 45 ps, the trees came out with 66 and 13 buffers, the
  pipe tree one level shallower, and the partition's TT power fell from
  3.235 to 3.150 mW on that layout.
- Input hold. On the layout of 96ab412, ``time_now[8]`` to
  ``u_time_pipe.west_time[8]`` read +8.3 ps in the flow, +1.2 ps in the top's
  sign-off and -0.6 ps in flat timing at FF in shift mode. Each timer counts
  an input's delay from its own reference register near the mean clock
  arrival, and the trim had taken out a 20 ps hold cell that left the flow
  10 ps. The trim now keeps 10 ps more on paths from input ports. On one
  routed top, flat shift hold at FF read -0.6 ps with 5 ps more and +3.7 ps
  with 10 ps more, for 1,404 and 1,427 hold cells. In the partition the same
  margin kept 293 hold cells against 214, so the partition keeps none.
- Chain ends. With the pins fixed, the top's flow read +9.4 ps of functional
  setup on ``scan_out[68]``: its chain ended on an egress flop at the east
  edge, 14 buffers from the port at the west edge (the sign-off read +41.1 ps
  on that layout). The top's chains are now walked from ``scan_out`` and linked
  in reverse, so each ends near its port and the long way lies on ``scan_in``,
  whose 427 ps input budget leaves about 250 ps more for the wire.

The region ``calendar_4`` needed no change of its own: on the new top the
medians lie within 9.7 ps of the partitions' registers.

=======================================  ==========================  ==========================
Figure                                   First layout (96ab412)      Second layout (8641f3f)
=======================================  ==========================  ==========================
top setup, hold (sign-off)               +57.6, +1.2 ps              +54.7, +5.7 ps
partition setup, hold (sign-off)         +52.9, +6.0 ps              +81.3, +5.8 ps
flat functional setup SS, hold FF        +52.1, +0.4 ps              +53.2, +5.7 ps
flat shift hold SS, FF                   +12.3, -0.6 ps              +2.2, +5.2 ps
core_clk insertion, skew (SS)            486.5, 47.9 ps              479.4, 43.2 ps
pipe_clk insertion, skew (SS)            187.2, 7.8 ps               179.1, 4.9 ps
partition pins from plan, apart          25.6, 7.4 ps                23.4, 8.8 ps
farthest region median                   20.6 ps (calendar_4)        9.7 ps (free_0)
partition clock buffers                  111                         94
hold cells, top and partition            1,170, 188                  1,138, 197
cell area, top and partition             14,324.4, 3,286.7 um2       14,317.0, 3,296.7 um2
TT power, top and partition              78.43, 3.235 mW             78.03, 3.184 mW
partition outline, pins moved            101.358 x 58.860 um, 251    101.196 x 58.860 um, 0
=======================================  ==========================  ==========================

On a clean checkout of 8641f3f with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` ran 165.6 minutes beside other work and exited 0:
``kudu_port`` SIGNOFF PASS (27 checks), ``kudu_edf`` SIGNOFF PASS (30, the 102
fault caught), and every own check passed (``runs/excerpts/kudu_port_signoff.txt``,
``kudu_edf_signoff.txt``, ``targets.txt``, ``spares.txt``). The working build
of the same commit gave the same figures, and ``runs/signoff.csv`` was
renewed. ``signoff/pending`` is now empty. ``.ci/run`` on a clean clone of
8641f3f with an empty ``HOME`` passed in 24.9 minutes beside the release run.
``signoff run --release`` on the same build, each level alone, gave SIGNOFF
PASS for ``kudu_edf`` (31 checks, record 19 of 19) and ``kudu_port`` (28
checks) (``runs/excerpts/kudu_edf_release.txt``, ``kudu_port_release.txt``).
``make timing-compare`` on the same build, against the sign-off runs of
``make signoff`` (``runs/excerpts/timing_compare.txt``): at the sign-off's
worst endpoint the flow's final slack is 1.51 ps lower in top setup (53.20
against 54.71 ps, ``merged_desc[39]`` of slice 4) and 1.40 ps lower in
partition setup (79.93 against 81.33 ps); over the worst 50 endpoints the flow
reads setup 0.07 to 4.28 ps lower at the top and 0.23 to 2.65 ps lower in the
partition, and hold within 0.79 ps at both levels in both modes.

``make hold-buffers-*`` on the sign-off netlists (``runs/excerpts/hold_buffers.txt``)
puts 669 of the top's 1,138 hold cells on the ``ing_desc`` inputs into the
partitions, against 503 of 979 in release 1.5: the extra 10 ps that the trim
keeps on input paths is spent there. Scan hops hold 139 (158 in release 1.5),
SRAM inputs 78 (62) and the AXI and time bus inputs 66 (57). In the partition
the ``ing_desc`` inputs hold 81 of 197 and scan hops 35 (82 and 52 of 210 in
release 1.5).

Against release 1.4
plus the spares, the top's cell area is 2.0 um2 larger and the partition's
3.3 um2. The reset stages and gates of the change take 3.6 um2 at the top
and 3.8 um2 in the partition at synthesis, before the scan flops are swapped
in, so each level grows only by its spares and the cells of the change.

