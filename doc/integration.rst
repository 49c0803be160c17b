Kudu-EDF integration
====================

``kudu_edf`` is placed in the chip as one hard block. It holds the eight port
partitions ``u_port_0`` to ``u_port_7``, one hardened ``kudu_port`` placed
eight times, the eight output slices with their crosspoints and merge
arbiters, eight calendar SRAMs (``fakeram_256x64``), the AXI4-Lite register
file and the time pipe. The interface gives the ports and their behaviour, and
the specification the design. ``make views`` writes the hand-off views: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both
modes.

These notes go with the layout of commit 8641f3f: release 1.5 (commit
f6ac834), whose sources hold the change of ECO 1 and whose levels carry spare
cells, with the core reset change. The database to integrate is
``build/kudu_edf/final.odb``, and ``make views`` writes its views (and the
partition's), with each level's spare list, into ``build/views/``. The LEF
outline and pins of both levels equal release 1.4's. Measured figures below
come from the run of 8641f3f (``runs/core_reset_links.rst``) where a section
names it, and otherwise from release runs, as ``runs/release_1.5.rst`` and
the earlier release records say.
Release 1.4 is rebuilt from commit 2bd354e.
Release 1.3 is rebuilt from commit 5a63f9b, 1.2 from d1b2f35, 1.1 from
994c7a9 and 1.0 from 99ed414.


Outline and pins
----------------

The block is drawn in R0 with the partitions in a north row (R0) and a south
row (MX), so every partition's ingress faces the die edge nearest to it and
its ``core_clk`` interface faces the middle band. The SRAMs and slice logic
fill the band, and egress leaves the east edge.

=================  ===========================================================  ==========
Figure             Value                                                        Source
=================  ===========================================================  ==========
outline            453.6 x 226.8 um (102,876 um2), width twice the height       top layout
partitions         101.196 x 58.86 um, west edges at x = 6.48, 119.664,         top layout
                   232.848 and 346.032 um, north row at y = 163.62 um,
                   south row at y = 4.32 um
channels           11.988 um between partitions                                 top layout
middle band        y = 63.18 to 163.62 um, SRAMs upright at y = 92.352 um       top layout
signal layers      M1 to M7                                                     top layout
=================  ===========================================================  ==========

The sides and layers of the pins are set by the floorplan. Positions within a
side are those of the last layout and can move when it is rebuilt, except for
``core_clk`` and the pipe clocks, which are placed at fixed points. Column c
(0 to 3) holds links c (north) and c + 4 (south), and each further column lies
113.184 um east of the one before.

=========================================  ======================  ======  ================================================
Ports                                      Side                    Layer   Position in the last layout
=========================================  ======================  ======  ================================================
``ing_*_N``, ``pipe_rst_n_N``              north for N = 0 to 3,   M3      outer edge of partition N, x = 36.9 to 41.6 um
                                           south for N = 4 to 7            in column 0
``pipe_clk_N``                             as its link             M5      x = 56.08, 169.26, 282.44 and 395.63 um
``scan_in``, ``scan_out`` 8N to 8N+7       as its link             M3      x = 92.39 to 93.47 um in column 0
``egr_valid_N``, ``egr_desc_N``            east                    M4      y = 79.8 to 129.6 um, output 0 lowest, 6.24 um
                                                                           for each output
``time_now``                               west                    M4, M6  y = 76.2 to 160.6 um
``axi_*``                                  west                    M4, M6  y = 138.3 to 161.6 um
``core_clk``                               west                    M4      y = 113.39 um, the centre line
``cfg_clk``                                west                    M6      y = 126.99 um
``scan_clk``                               west                    M6      y = 120.21 um
``core_rst_n``, ``cfg_rst_n``              west                    M4      y = 144.11 and 137.68 um
``scan_mode``, ``scan_en``                 west                    M6, M4  y = 114.83 and 111.56 um
``scan_in``, ``scan_out`` 64 to 83         west                    M4      y = 75.9 to 157.5 um
``VDD``, ``VSS``                           over the die                    see the supply
=========================================  ======================  ======  ================================================

``ing_*_N`` stands for ``ing_valid_N``, ``ing_ready_N`` and ``ing_desc_N``.

Process monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

A 20 x 20 um area is kept for the chip's process monitor at x = 171.44 to
191.44 um and y = 103.40 to 123.40 um, centred on the centre line 40% of the
width in from the west edge. It holds no cells of the block and no wiring on
M1 to M4 (a placement blockage, obstructions on M1 to M4 and rows cut around
it). Above it the top uses M5 to M7 for signal wiring, supply straps and the
``core_clk`` trunk, which crosses it with no buffer inside. The chip may
therefore route over the keep-out only above M7, as over the rest of the
block. The block's LEF obstructs the whole outline on M1 to M7, with no
opening at the keep-out.


Supply
------

The block has one supply, ``VDD`` and ``VSS``. The top's grid ends at M7, and
the chip's grid feeds it at stated points on the M7 straps.

==============  ========================================================  ===========================
Level           Grid                                                      Supply pins
==============  ========================================================  ===========================
``kudu_port``   M1 and M2 rails, M5 straps 0.12 um wide at a 6 um pitch   its M5 straps, which reach
                                                                          the partition's edge
``kudu_edf``    M1 and M2 rails, M5 straps over its own rows and across   the M7 straps, at the feed
                the SRAMs, M6 and M7 straps over the whole die            points
==============  ========================================================  ===========================

The top's M6 straps cross and connect to the partitions' M5 pins and to the
M5 straps over the SRAMs, which cross the SRAMs' M4 stripes. The M7 straps
run north to south, 0.544 um wide, with a VDD and VSS pair every 10 um from
x = 2.0 um. The chip must connect its grid to them as follows, which is how
the drop analysis feeds the block.

=============================  ==================================================
What the chip provides         Value
=============================  ==================================================
straps                         M8, east to west, at least 1.6 um wide
pitch                          20 um per rail, VDD and VSS in turn: VDD at
                               y = 8.4 + 20k um, VSS at y = 18.4 + 20k um
connection                     V7 to every M7 strap of the same rail that the
                               chip strap crosses
feed points                    490 on VDD and 506 on VSS, listed with their
                               coordinates in ``signoff/kudu_edf.feed_points.toml``
=============================  ==================================================

A crossing where the M7 strap is cut (beside the trunk's reservation on the
centre line or at the core edge) is no feed point. With the chip's straps every
40 um instead of 20 um, the top's drop rose from 0.72% to 1.03% in a trial
(0.80% to 1.14% of 0.63 V, ``runs/kudu_edf_grid_m7.rst``).

Static drop is judged per rail at the typical corner (0.7 V) from the cell
power of the workload run, with each SRAM taken at 3 mW. The 2% per rail is
shared by the two levels. The same millivolts are also given as a share of
the 0.63 V of the slow corner, at which the timing targets hold.

=====================================  =====  ========  ===============
Part                                   Share  At 0.7 V  Share of 0.63 V
=====================================  =====  ========  ===============
partition, M5 pins to cells            0.5%   3.5 mV    0.56%
top, feed points to partition pins     1.5%   10.5 mV   1.67%
block, feed points to cells            2%     14 mV     2.22%
=====================================  =====  ========  ===============

The block's 2% is used up from the feed points down, so nothing of it remains
for the chip. The chip's drop down to the feed points comes from the chip's
own budget and adds to the block's.

=======================  ================  ================  ===============
Static drop at 0.7 V     Limit             Measured          Share of 0.63 V
=======================  ================  ================  ===============
partition                0.5%, 3.5 mV      0.23%, 1.6 mV     0.26%
top                      1.5%, 10.5 mV     0.74%, 5.2 mV     0.83%
=======================  ================  ================  ===============

The measured drop is the worse rail's, VSS at the top and VDD in the
partition. The top's worst VDD point is at the slice 3 SRAM beside the
keep-out, and its worst VSS point at the row ends beside the slice 6 SRAM.
Each rail carries about 111 mA.

=========================  ============
Power at TT (0.7 V, 25 C)  Value
=========================  ============
block, partitions counted  78.0 mW
each partition             3.2 mW
=========================  ============

The SRAMs' 3 mW each is an assumed figure, not one from a model.


Clocks
------

===============  ==========  ===============================================================
Clock            Frequency   Entry
===============  ==========  ===============================================================
``core_clk``     937.5 MHz   west edge on the centre line, then its scan mux and the trunk
``cfg_clk``      468.75 MHz  west edge, scan mux beside the port
``pipe_clk_N``   781.25 MHz  die edge straight out from partition N's ``pipe_clk`` pin,
                             scan mux fixed between the two in the outer margin
``scan_clk``     100 MHz     west edge, shift only
===============  ==========  ===============================================================

``core_clk`` enters at (0, 113.39) um and meets only its scan mux, fixed at
the port. The trunk starts at its entry buffer at (4.32, 113.4) um and runs on
M6 and M7 to the root at the die centre (226.8, 113.4) um, to branches at
x = 113.7 and 340.0 um and to a tap at each partition column. Each tap drives
the regional gates of its two partitions and two calendars and the column's
ungated branch. The chip balances its ``core_clk`` at the port against the
block's insertion below, measured from the port with the 5% derates.

======================================  ===============  ===============
Arrival from the port (ps)              SS               FF
======================================  ===============  ===============
partition ``core_clk`` pins, mid        264.6 to 273.4   171.1 to 179.6
partition registers, late               458.2 to 468.1   287.1 to 296.4
top registers, late                     436.3 to 479.4   267.9 to 302.4
``pipe_clk_N`` registers, late          at most 179.1    at most 102.6
======================================  ===============  ===============

A pin's mid arrival is the mean of its early and late arrival. The insertion
is within the 595 ps limit with 479.4 ps at SS, and the skew across both
levels is 43.2 ps against 100 ps. The port delays are set against the clock
at the block's registers, taken at their mean arrival, and the Liberty views
carry each clock port's insertion as minimum and maximum clock tree paths.
``cfg_clk`` is balanced to the top's ``core_clk`` registers by the clock
stage; the target scripts do not measure it separately.

In shift mode the block delivers ``scan_clk`` at each partition's
``pipe_clk`` pin 3.3 to 10.3 ps after its ``core_clk`` pin, within the 0 to
40 ps window for which the partition's shift hold is closed.

``cfg_clk`` must be ``core_clk`` divided by two, with every rising edge on a
``core_clk`` rising edge at the ports. The constraints time the two as one
synchronous pair, ``cfg_clk`` defined at its own port with twice the period and
the same first edge, so the sign-off covers no offset between the two ports,
and the Liberty views carry no path between them. The crossings between the
two clocks leave this much slack in flat timing with both levels' parasitics:

=====================================  ========  ========
Offset of ``cfg_clk`` at its port      SS        FF
=====================================  ========  ========
later than ``core_clk``, at most       8.8 ps    31.3 ps
earlier than ``core_clk``, at most     100.4 ps  6.7 ps
=====================================  ========  ========

A later ``cfg_clk`` spends the hold slack of the paths from ``core_clk`` to
``cfg_clk`` and the setup slack of those back, an earlier one the other two.
The chip must therefore deliver ``cfg_clk`` at its port between 6.7 ps before
and 8.8 ps after ``core_clk`` at its port, at both corners. The block needs no phase signal, because the configuration
bridge learns the ``cfg_clk`` phase from a toggle flop of its own.

Each ``pipe_clk_N`` is asynchronous to every other clock. It reaches only the
intake write side and the ingress of partition N, so its insertion is that
partition's own tree.

Every clock root has a scan mux (``kudu_clock_mux``) selected by
``scan_mode``. With ``scan_mode`` high, ``scan_clk`` replaces ``core_clk`` and
``cfg_clk`` at the west entry. Each pipe clock mux takes its scan clock from
the ``core_clk`` root after the core mux, through a buffer of its own fed
from the trunk branch ahead of its column's tap, and not from the
``scan_clk`` port, so in shift mode every chain is
clocked from the one ``scan_clk`` port through the core trunk. ``scan_mode``
is static and must be held low in functional operation.


Resets
------

Every reset is active low and asserted asynchronously, and both its assertion
and its release are synchronized to its domain. Its clocks must therefore run
while it is held, for at least 8 cycles of its own clock and 8 ``core_clk``
cycles. ``core_rst_n`` and ``cfg_rst_n`` are synchronized at the top and each
``pipe_rst_n_N`` inside its partition. The resets are independent, so the chip
may assert and release them in any order, together included. No port takes a
transfer while logic behind it is in reset. ``axi_bvalid`` and ``axi_rvalid``
also fall with ``cfg_rst_n`` itself, through a gate each.

A core reset closes every link first and resets the core logic of both levels
6 ``core_clk`` cycles later, at C+7 as the interface defines it: the 11th
``core_clk`` edge after the fall, or the 12th when the fall lies within 200 ps
of a ``core_clk`` edge.
Those cycles let a link close whose ``pipe_clk_N`` runs at 0.6 times the
``core_clk`` frequency, so every ``pipe_clk_N`` must run at 562.5 MHz or
faster at the nominal ``core_clk``, and at 0.6 times ``core_clk`` at any
other. The rated 781.25 MHz leaves 28% in hand. A ``pipe_clk_N`` must also run
through the reset until ``ing_ready_N`` is low, or link N be held in its pipe
reset while its clock is stopped. Until then the block runs normally
and can still release descriptors.

``cfg_rst_n`` is the AXI4-Lite interface's reset in the sense of AXI. The
master must be reset with it and drive its valids low from the fall, since
``axi_bvalid`` and ``axi_rvalid`` fall with it without a clock and a response
that is pending then is dropped. The constraints leave the two gates' path
from ``cfg_rst_n`` untimed, and the hand-off constraints carry that exception.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Reset
     - Alone it does
     - First access after release
   * - ``core_rst_n``
     - Closes every link, then resets the core logic of both levels. Every
       FIFO, crosspoint and calendar is emptied without a count, settings and
       counters take their reset values, and a configuration write in flight
       is undone.
     - AXI ready rises at the 3rd ``cfg_clk`` edge after the later of the
       ``core_rst_n`` and ``cfg_rst_n`` releases, for a transaction offered
       before it, and a transaction in the first ready cycle is carried out.
       ``ing_ready_N`` rises within 16 ``pipe_clk_N`` cycles. ``time_now``
       must hold or advance by one at each ``core_clk`` edge from the release
       on.
   * - ``cfg_rst_n``
     - Resets the register file alone. Settings, counters and traffic are
       kept.
     - AXI ready rises at the 3rd ``cfg_clk`` edge after the later of the
       two releases, for a transaction offered before it.
   * - ``pipe_rst_n_N``
     - Empties link N's intake FIFO without a count. Descriptors already read
       into the core domain carry on, and nothing else is affected.
     - ``ing_ready_N`` rises within 16 ``pipe_clk_N`` cycles (8 after a pipe
       reset alone at the nominal clocks), and a transfer in its first high
       cycle is taken.

After a core reset every output is disabled, every budget is 0 and every
``release_gap`` is 101, the pacing of a 100G port (32 in releases 1.0 to 1.3),
so software writes the budgets, ``bucket_shift`` and, for another port rate,
``release_gap`` before it enables an output. A descriptor that reaches a disabled output is dropped and
counted as a disabled drop. An AXI transaction whose handshake falls close to
the assertion of ``core_rst_n`` can be answered SLVERR, as the interface
states. Each reset port meets only its synchronizer, and the path to it is
bounded at 800 ps inside the block with no hold requirement.


Port timing
-----------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loading 10 fF, in both modes. Delays are in ns outside the block, set against
the clock at the block's registers at their mean arrival, and every minimum
is 0.

===================================  ======================  =====  ======
Ports                                Clock                   Input  Output
===================================  ======================  =====  ======
``ing_*`` of link N                  ``pipe_clk_N``          0.576  0.512
``egr_*``                            ``core_clk``                   0.533
``time_now``                         ``core_clk``            0.427
``axi_*``                            ``cfg_clk``             1.173  1.173
``scan_in``, ``scan_out``, func      ``core_clk``, or        0.427  0.533
                                     ``pipe_clk_N`` for
                                     8N+6 and 8N+7
every data port, shift               ``scan_clk``            5.0    5.0
===================================  ======================  =====  ======

The ``ing_*`` ports are wired straight to their partition with about 40 ps of
wire. The time left inside the block for each interface is derived in the
specification.

===================  ==========================  =====================================  ===================
Check                Corner                      Conditions                             Result
===================  ==========================  =====================================  ===================
setup, both modes    SS, 0.63 V, 100 C           5% derate on cells and nets, setup     +54.7 ps top,
                                                 uncertainty 32 ps ``core_clk``, 64 ps  +81.3 ps partition
                                                 ``cfg_clk``, 38.4 ps ``pipe_clk_N``,
                                                 300 ps ``scan_clk``
hold, both modes     FF, 0.77 V, 0 C             the same derates, 8 ps uncertainty     +5.7 ps top,
                                                                                        +5.8 ps partition
power                TT, 0.7 V, 25 C             workload activity                      78.03 mW block
flat, functional     SS and FF                   both levels' netlists and parasitics   setup +53.2 ps at SS,
                                                                                        hold +5.7 ps at FF
flat, shift          SS and FF                   as above                               hold +2.2 ps at SS,
                                                                                        +5.2 ps at FF
===================  ==========================  =====================================  ===================

Slack at every corner comes from the top sign-off and the partition sign-off,
and flat timing from the targets, all on the layout of commit 8641f3f. The
clock arrivals and the ``cfg_clk`` offsets above come from the same run. The SRAM has only a typical model (0.7 V,
25 C), which stands in at SS and FF derated by 10% either way. Every slack on
a path through a calendar SRAM is therefore an estimate, and so is the SRAMs'
share of the power.


Test
----

Scan shift runs with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` puts
``scan_clk`` on every clock root and ``scan_en`` selects the scan input of
every scan flop and opens every clock gate. In functional operation both are
held low. These two settings are the block's only constrained modes
(``func`` and ``shift``).

The block has 84 chains. Chain 8p + c is chain c of partition p, and chains 64
to 83 are the top's own. No chain holds more than 1,000 flops or ends on the
first stage of a synchronizer.

==============  ==============  ================  =====  ==========
Chains          Level           Clock             Flops  scan_out
==============  ==============  ================  =====  ==========
8p to 8p+5      partition p     ``core_clk``      847    inverted
8p+6, 8p+7      partition p     ``pipe_clk_p``    398    true
64 to 81        top             ``core_clk``      815    inverted
82              top             ``core_clk``      800    true
83              top             ``cfg_clk``       105    inverted
==============  ==============  ================  =====  ==========

The lengths are those of scan insertion at placement in the top layout and
the partition layout. The chains hold 62,599 scan flops (5,878 in each
partition and 15,575 at the top). The 20 flops of the reset synchronizers stay
out of them. The kit's scan flop (``SDFH``) has only an inverted output, which
feeds the next scan input, so a chain of odd length delivers the complement of
what was shifted in. Every chain of both levels shifts in simulation of the
placed netlists (``make scan-shift-kudu_port``, ``make scan-shift-kudu_edf``).
The release run shifted every chain of both levels through the routed netlists.

Partition p's chain ports lie on its outer edge on M3: ``scan_in`` 8p to 8p+7,
then ``scan_out`` 8p to 8p+7, from west to east at a 0.072 um pitch. The top's
chains 64 to 82 leave the west edge on M4 in order from south to north, each
``scan_out`` just south of its ``scan_in``. Their heights follow the sorted
heights of the chain ends, so a port can lie some way from its own chain's end.
Chain 83's ports lie beside its ends, between those of chains 80 and 81,
with ``scan_out`` (y = 146.32 um) just north of ``scan_in`` (y = 145.64 um).


Spare cells
-----------

Both levels carry islands of spare cells for metal-only changes, named
``spare_r<row>c<column>_<kind>`` with the tile's row and column, and each
island's tie-low net ``spare_r<row>c<column>_low``. The kinds are ``inv``
(INVx2), ``nand2`` (NAND2x1), ``nor2`` (NOR2x1), ``ao21`` (AO21x1), ``oa21``
(OA21x2), ``xor2`` (XOR2x1), ``buf`` (BUFx4), ``tie_lo`` and ``tie_hi`` in
every island, and DFFHQNx1 flops for a clock in the islands nearest that
clock's registers: ``dff_core`` for ``core_clk`` at both levels, ``dff_pipe``
for ``pipe_clk`` in the partition and ``dff_cfg`` for ``cfg_clk`` at the top. ``make views`` writes each level's list
(``LEVEL_spares.tsv``: instance, kind, island, cell, x and y in um,
orientation), and ``make views-check`` holds it against the database.

=============  =======  =======  =========================================
Level          Grid     Islands  Farthest logic cell from each kind
=============  =======  =======  =========================================
``kudu_port``  7 x 3    21       at most 20 um
``kudu_edf``   21 x 9   164      at most 30 um
=============  =======  =======  =========================================

Every spare input is on its island's tie net, the flops' clock pins
included, and every output is open. The spares are fixed in place and
``dont_touch``. The spare flops are on no clock tree and no scan chain. A
metal-only change finds the spares it needs by query (``get_cells spare_*``,
the kind by suffix), disconnects the inputs it uses from the tie net,
connects them and the output to the logic, and routes only the nets it
changed, incrementally, from the routed database. A spare flop's clock pin
goes to the leaf clock net on the ``CLK`` of the nearest register of its
clock (behind the same clock gate, where the fix's logic is gated). No cell moves, so the base layers stay as they are.
The wire that such a change adds at the bound distance costs about 36 ps at
SS with an x1 spare at the top (1.13 d + 0.0028 d^2 ps for d um), which the
specification derives against the top's setup margin.

Open at hand-off
----------------

The layout of commit 8641f3f is signed off at both levels, and nothing stands
in ``signoff/pending`` (``runs/core_reset_links.rst``). The partition's
outline and pins equal release 1.4's, so a chip floorplan made for release
1.4 takes the new views without change. The calendar SRAM has only a typical
model, so figures through it are estimates. The top keeps 1,138 hold buffers
and each partition 197. Their causes, class by class, are in
``runs/release_1.3.rst`` and ``runs/hold_recovery.rst``. The narrowest
margins are flat shift-mode hold at SS, +2.2 ps on ``scan_in[83]`` into the
first flop of the ``cfg_clk`` chain, and the ``cfg_clk`` offset above, 6.7 ps
early to 8.8 ps late.

The top's 16 ``core_clk`` regions are balanced to the partitions' mean
register arrival on placement estimates, with 6 ps allowed for routing.
Routed, their median registers lie from 9.7 ps before it (``free_0``) to
7.4 ps after it (``calendar_4``) at SS, and the ``core_clk`` skew across both
levels is 43.2 ps.
