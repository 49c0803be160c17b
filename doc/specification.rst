Kudu-EDF specification
======================

Kudu-EDF is the earliest-deadline-first egress scheduler of an 800G fronthaul
switch, built in ASAP7 with a core clock of 937.5 MHz. Eight ingress
pipelines deliver 64-bit descriptors. Each descriptor is given a deadline from
its class budget and the time bus, is filed in the calendar of its 100G egress
port, and is released earliest deadline first. A descriptor whose deadline has
passed is dropped and counted. The behaviour at the ports and registers is
given in the interface document, and this document describes how the design
achieves it.

The design has two levels.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 24 18

   * - Level
     - Module
     - Instances
     - Planned cells
     - Routing layers
   * - Port partition
     - ``kudu_port``
     - ``u_port_0`` to ``u_port_7``
     - 22,000 each
     - M1 to M5
   * - Top
     - ``kudu_edf``
     - one
     - about 25,000, with 8 partitions and 8 SRAMs
     - M1 to M7

The partition is hardened once and placed eight times. It is never given a
parameter where it is instantiated.


Data flow
---------

A descriptor passes these units in order.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - Unit
     - Level
     - Clock
     - Function
   * - intake FIFO
     - partition
     - ``pipe_clk`` to ``core_clk``
     - 16 x 64 asynchronous FIFO with Gray pointers and two-flop
       synchronizers.
   * - deadline unit
     - partition
     - ``core_clk``
     - Budget table of 32 classes x 16 bits in flops. Writes
       time + budget[class] into bits 63:48.
   * - staging FIFOs
     - partition
     - ``core_clk``
     - One per output, ``STAGE_DEPTH`` (6) entries. A descriptor that finds
       its FIFO full is dropped and counted.
   * - send arbiter
     - partition
     - ``core_clk``
     - Sends the earliest-deadline staging head whose output holds a credit.
   * - crosspoints
     - top
     - ``core_clk``
     - 64 two-entry FIFOs, one per partition and output.
   * - merge arbiter
     - top
     - ``core_clk``
     - Per output, takes the earliest-deadline crosspoint head every second
       cycle and returns its credit.
   * - calendar manager
     - top
     - ``core_clk``
     - Per output, 32 buckets x 8 entries in one ``fakeram_256x64``. Files,
       expires, chooses the next release.
   * - egress stage
     - top
     - ``core_clk``
     - Per output, a one-entry release buffer, the pacer and the egress
       register, registered once more near the east edge.
   * - register file and configuration bridge
     - top
     - ``cfg_clk`` and ``core_clk``
     - AXI4-Lite slave and a core-side bus to the settings and counters,
       which sit in the units that use them.
   * - time pipe
     - top
     - ``core_clk``
     - Registers ``time_now`` at the west edge and delivers it to every unit
       with the same delay.

Without contention the calendar's SRAM write is clocked at most 10 core edges
after the edge at which the descriptor becomes visible at the intake FIFO's
read side. The edges are shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Edges
     - Note
   * - intake read, budget lookup, staging write, send
     - 4
     - E1 to E4, fewer is allowed
   * - crosspoint write
     - 1
     -
   * - merge
     - 1 or 2
     - depends on the SRAM phase
   * - calendar write
     - at most 2
     -
   * - total
     - at most 9
     - one edge of margin

Each partition admits one descriptor per ``pipe_clk`` cycle, because its intake
FIFO drains one per ``core_clk`` cycle and nothing behind the deadline unit can
stall it. Each calendar makes one SRAM access per cycle, alternating enqueue
and dequeue, so it takes and releases one descriptor every two cycles
(468.75 M/s each way). A 100G port needs one minimum-size frame every 6.3 core
cycles (148.8 M/s), so each output has three times the line rate in both
directions.


Port partition
--------------

Intake FIFO
~~~~~~~~~~~

The FIFO holds 16 descriptors. Its write side is on ``pipe_clk`` and its read
side on ``core_clk``. ``ing_ready`` is the registered not-full, computed from a
read pointer that arrives about three cycles late through its synchronizer. The
apparent occupancy in steady traffic is therefore at most about 8, the write
pointer's delay and the read pointer's delay added, and 16 entries keep
``ing_ready`` high.

The two halves are reset together through a handshake. The write half is held
in reset while its own synchronized pipe reset or the core reset
(``core_reset_q`` synchronized into ``pipe_clk``) is asserted. The read half is
held while ``core_reset_q`` or the pipe reset synchronized into ``core_clk`` is
asserted. Only the local resets cross, so no loop forms. ``ing_ready`` stays low
until the write half is out of reset and has seen, through a synchronizer, that
the read half is out of reset too. A reset of either domain alone empties the
FIFO.

Deadline unit and staging
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget table is 32 x 16 flops written from the configuration bus. A lookup
in the cycle of a write to its class gets the old value. The deadline is
time + budget modulo 2^16.

Each of the eight staging FIFOs holds ``STAGE_DEPTH`` entries, 6 until trial
synthesis confirms it (5 to 8 are acceptable). A descriptor that finds its FIFO
full is dropped and counted in the staging drop counter, so the deadline unit
never stalls and one congested output does not block the others.

Send arbiter and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Among the staging heads whose output holds a credit, the arbiter picks the
earliest deadline with ``kudu_pkg::deadline_before``, breaks ties with a rotating
priority, and registers the winner onto ``xbar_valid`` and ``xbar_desc``. When
the pairwise comparison names no winner, which can only happen when waiting
deadlines are more than 2^15 apart, the rotating-priority candidate is sent so
the arbiter cannot stall.

The partition holds two credits per output, one for each crosspoint entry. A
send takes one and a pulse on ``xbar_credit[o]`` returns one, usable for a send
decided in the next cycle. The loop is four cycles: the partition launches at
E0, the crosspoint holds the descriptor from E1, the merge pops it at E2 or E3
and sets the credit at the same edge, and the partition counts it at E3 or E4.
Two credits over a four-cycle loop give one descriptor every two cycles per
flow, which is the calendar's rate.

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``core_clk``
     - in
     - 1
     -
     - Regional-gated core clock from the trunk.
   * - ``core_reset``
     - in
     - 1
     - ``core_clk``
     - Synchronous, active high, from a top flop of the reset pipe.
       Registered once inside as ``core_reset_q``.
   * - ``pipe_clk``
     - in
     - 1
     -
     - Ingress clock after the top's scan mux.
   * - ``pipe_rst_n``
     - in
     - 1
     - async
     - Raw pipe reset. Assertion and release are synchronized inside.
   * - ``ing_valid``, ``ing_desc[63:0]``
     - in
     - 1, 64
     - ``pipe_clk``
     - Ingress offer.
   * - ``ing_ready``
     - out
     - 1
     - ``pipe_clk``
     - Flop output.
   * - ``xbar_valid``, ``xbar_desc[63:0]``
     - out
     - 1, 64
     - ``core_clk``
     - Flop outputs, at most one descriptor per cycle. ``xbar_desc`` holds
       while ``xbar_valid`` is low.
   * - ``xbar_credit[7:0]``
     - in
     - 8
     - ``core_clk``
     - One-cycle credit pulse per output, from a top flop.
   * - ``time_now[15:0]``
     - in
     - 16
     - ``core_clk``
     - From a top flop of the time pipe.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - ``core_clk``
     - One-cycle request, partition already selected.
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - ``core_clk``
     - Flop output, loaded one cycle after a read request and held until the
       next request.
   * - ``busy``
     - out
     - 1
     - ``core_clk``
     - Flop output, see gating.
   * - ``wake``
     - out
     - 1
     - ``pipe_clk``
     - Flop output, see gating.
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of every clock gate in the partition.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``scan_clk``
     - Chains 0 to 5 on ``core_clk``, 6 and 7 on ``pipe_clk``. Stitched in
       the flow, unconnected in RTL.

The configuration word addresses of a partition are 0 to 31 for the budgets of
classes 0 to 31 and 32 for the staging drop counter. Other addresses ignore
writes and read 0.


Output slice
------------

``kudu_output_slice`` is instantiated once per output in the top. It holds
the eight crosspoints of its output, the merge arbiter, the calendar manager
with its SRAM, the release buffer, the pacer, the settings and the counters.

Crosspoints and merge
~~~~~~~~~~~~~~~~~~~~~

Every slice sees all eight crossbar links and writes a crosspoint when
``link_valid[p]`` is set and the port field equals ``output_index``. Credits
keep the two-entry crosspoints from overflowing. A phase flop alternates
enqueue and dequeue cycles. In each enqueue cycle the merge arbiter registers
the earliest-deadline head, pops that crosspoint and sets ``credit[p]`` for
exactly one cycle, all at the same edge. Ties rotate, and a cycle with no
winner falls back to the rotating pick.

Calendar
~~~~~~~~

Entry (b, slot) of the calendar sits at SRAM address 8b + slot. Each bucket has
a 3-bit head and a 4-bit count in flops. The current bucket is
``(time_now >> bucket_shift) mod 32``, computed and not counted, so a calendar
that was gated resumes correctly.

A descriptor taken in an enqueue cycle is dropped if the output is disabled,
late, beyond the horizon (32 buckets ahead of the current one, measured before
the modulo) or bound for a full bucket. Otherwise it is written at
8b + ((head + count) mod 8) and the count is raised.

In a dequeue cycle the head of the earliest non-empty bucket at or after the
current one is read into the release buffer. The buffered entry keeps its slot
(its count is not lowered) until it is released. If a descriptor is filed into
an earlier bucket before then, the buffer is invalidated and refilled from that
bucket. Without this, an entry fetched early would leave ahead of an earlier
deadline that arrived after it. Disabling the output also invalidates the
buffer, and the entry then expires with its bucket.

When the current bucket advances, the bucket just left has expired. Its count,
less an entry whose read is in flight or that sits in the release buffer, is
added to the late counter and set to zero. A filing into that index in the
same cycle (it is now the farthest bucket) is written at the head slot and
leaves a count of one, and the dequeue choice skips it. Expiry, filing and
dequeue are merged into one bucket-state update per cycle, so back-to-back
filings never stall. One adder sums all late sources.

``bucket_shift`` is taken only while the output is disabled and its calendar is
empty. A write at another time is held pending and applied when both hold,
because moving filed entries between bucket sizes either drops them early or
breaks release order.

Release and pacing
~~~~~~~~~~~~~~~~~~

The pacer is a fractional accumulator in sixteenths of a cycle. It gains 16
each cycle, saturates at ``release_gap`` and pays ``release_gap`` per release,
with values below 32 taken as 32. An idle output therefore releases at once
and never bursts, and a gap of 101 gives a mean spacing of 6.3125 cycles. Since
the next entry already waits in the release buffer, a release can go out in any
cycle, not only in dequeue cycles. The late check is repeated at release, and a
late entry is dropped and counted instead. The egress register sits on the
ungated branch, so ``egr_valid`` falls one cycle after it rises whatever the
calendar gate does.

Slice ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``clk_free``
     - in
     - 1
     -
     - Ungated column branch. Crosspoints and egress register, behind
       inferred local gates.
   * - ``clk_cal``
     - in
     - 1
     -
     - Calendar's regional-gated clock. Merge, calendar, release buffer,
       pacer, settings, counters.
   * - ``reset``
     - in
     - 1
     -
     - Synchronous, active high, same cycle as the partitions'
       ``core_reset_q``.
   * - ``time_now[15:0]``
     - in
     - 16
     -
     - Aligned time, same delay as the partitions' registered copy.
   * - ``output_index[2:0]``
     - in
     - 3
     -
     - Constant tie giving the slice's output number.
   * - ``link_valid[7:0]``, ``link_desc[7:0][63:0]``
     - in
     -
     - ``clk_free``
     - Every partition's ``xbar_valid`` and ``xbar_desc``, unqualified.
   * - ``credit[7:0]``
     - out
     - 8
     -
     - Flop outputs. Bit p goes to ``u_port_p.xbar_credit[o]``.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[2:0]``, ``cfg_wdata[31:0]``
     - in
     -
     -
     - One-cycle request, slice already selected.
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     -
     - As in the partition.
   * - ``cal_busy``
     - out
     - 1
     -
     - Flop output, see gating.
   * - ``egr_valid``, ``egr_desc[63:0]``
     - out
     - 1, 64
     - ``clk_free``
     - Egress register. ``egr_valid`` is high one cycle per release.
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of the slice's clock gates.

The configuration word addresses of a slice are 0 control, 1 ``bucket_shift``,
2 ``release_gap``, 3 to 5 the late, overflow and disabled drop counters, and 6
status.


Top integration
---------------

The register file runs on ``cfg_clk`` and the configuration bridge on
``core_clk``. Because ``cfg_clk`` is ``core_clk`` divided by two with aligned
edges, the bridge learns the phase from a ``cfg_clk`` toggle flop sampled on
``core_clk`` and takes each write exactly once, at the second core edge of its
cfg cycle. A write strobe held for both core cycles of a cfg cycle would clear
a counter twice and land at different edges in gated and running units. Gate
enables are raised from the accepted write one cfg cycle before the request
reaches the unit.

The time pipe registers ``time_now`` at the west edge and delivers it to every
partition pin and every slice with the same number of stages. The partition
adds one internal register, and the slices' path adds a matching stage.

The egress outputs of each slice are registered once more near the east edge,
on the ungated branch, before ``egr_valid_N`` and ``egr_desc_N``.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Clock
     - Frequency
     - Reaches
   * - ``core_clk``
     - 937.5 MHz
     - everything but the intake write sides and the register file
   * - ``cfg_clk``
     - 468.75 MHz
     - register file, timed with ``core_clk`` as synchronous clocks
   * - ``pipe_clk_0`` to ``pipe_clk_7``
     - 781.25 MHz
     - intake write side and ingress of one partition each
   * - ``scan_clk``
     - 100 MHz
     - every scan flop, in shift mode only

The modes are ``func`` and ``shift``. Clock muxes (``kudu_clock_mux``,
selected by ``scan_mode``) put ``scan_clk`` onto the ``core_clk`` and
``cfg_clk`` roots and onto each ``pipe_clk`` ahead of its partition, so a
partition has only ``core_clk`` and ``pipe_clk`` pins. In shift mode
``scan_en`` is 1 and every clock gate passes its clock through its test enable.

ASAP7 scan flops have no reset pin, so every flop takes its reset through its D
input. ``core_rst_n`` and ``cfg_rst_n`` are synchronized at the top by
``kudu_reset_sync``, which synchronizes assertion as well as release. An
asynchronous assertion reaching synchronous-reset flops directly could catch a
setting's flops in different cycles and corrupt it. ``pipe_rst_n_N`` goes raw to
its partition and is synchronized there in the same way.

The reset pipe is one top flop stage per partition feeding its ``core_reset``
pin. The partition registers it once more as ``core_reset_q``, and the top's own
logic takes a copy with the same total delay, so both levels leave reset on the
same edge. Every clock gate is open during reset.

The crossings are the intake FIFO pointers, the intake reset handshake, each
partition's ``wake``, and the reset synchronizers. Each uses a two-flop
synchronizer behind ``kudu_sync`` or ``kudu_reset_sync``.


Clock tree and gating
---------------------

Trunk
~~~~~

``core_clk`` enters at the west edge on the horizontal centerline and runs on
M6 and M7 to the die centre, where a balanced binary tree begins. The centre
feeds two branch points midway between the column pairs (x = 115 um and
335 um in the first floorplan), and each branch feeds two column taps at the
centres of the partition columns. Every tap is 55 um from its branch point.
Each column tap drives the regional gates of its north and south partitions,
the regional gates of the calendars of the two output slices beside it in the
band, and an
ungated branch for the column's top flops.

The process monitor's keep-out lies on the trunk's path. The trunk passes over
it on M6 or M7 with no buffer inside it. The second column's tap (x = 170 um)
would sit on the keep-out's west edge, so it is placed west of the keep-out and
its branch wire keeps the 55 um length of the others.

Insertion budget
~~~~~~~~~~~~~~~~

The insertion delay of ``core_clk`` must be at most 595 ps and its skew at most
100 ps over both levels. Every partition's clock pin sits at the end of the
same path: 225 um from the west edge to the centre, 110 um to a branch, 55 um
to a tap and about 50 um from the centerline to the partition's inner edge, or
about 440 um of trunk with the scan mux and a regional gate.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Budget
     - Skew
   * - port to partition clock pin (mux, trunk, regional gate)
     - 250 ps
     - 30 ps between pins
   * - partition clock pin to flop (tree, local gates)
     - 200 ps
     - 70 ps
   * - planned insertion
     - 450 ps
     - 100 ps
   * - reserve to the 595 ps limit
     - 145 ps
     -

The partition tree's share of skew is what the 100 ps limit leaves after the
30 ps allowed between partition pins. The reserve covers the 5% OCV derate on
the trunk (about 23 ps) and the difference between the planned and routed
trunk. The top's own leaves are delayed to arrive with the partitions' leaves.
These figures are a plan, and the routed arrivals at every tap and gate in the
trunk plan replace them.

``pipe_clk`` must meet 350 ps insertion and 80 ps skew. Its port sits beside
the partition's outer edge with the scan mux at the port, so its insertion is
the partition's own tree of about 1,100 flops.

Gating
~~~~~~

Regional gates (``kudu_clock_gate``, test enable ``scan_en``) sit one per
partition and one per calendar. Each gate sees a much earlier clock than the
leaves that launch its enable terms, so each enable is computed one cycle ahead
in a register beside the gate, on the ungated ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Enable terms
   * - partition N
     - ``busy_N``, ``wake_N`` synchronized on ``core_clk``, a configuration
       request to partition N pending, reset
   * - calendar o
     - ``cal_busy_o``, a configuration request to output o pending, reset

``busy`` is set while anything in the partition's ``core_clk`` domain can still
change without new input: the read side not empty, a descriptor in the
deadline pipeline, any staging FIFO not empty, ``xbar_valid`` set, any credit
not home (fewer than 2), a configuration request in flight, or reset.

``wake`` is set while the intake FIFO is not empty as seen by the write side,
and from the start of either reset until the reset handshake has completed in
both directions. A pipe reset of an idle partition would otherwise leave the
read half's release behind a closed gate and ``ing_ready`` low for good.

``cal_busy`` is set while the calendar is not empty, a crosspoint is valid, a
merge or SRAM access is in flight, the release buffer is full, the release gap
is still running, a configuration request is in flight, a credit pulse is set,
or during reset. The release gap term keeps the pacing accumulator counting, so
a calendar that empties does not resume with a stale gap. When ``cal_busy`` is
0, no ``clk_cal`` flop changes at later edges without new input.

Storage with load enables (FIFO entries, crosspoints, budgets, counters) is
behind local gates that synthesis infers. The target is at least 90% of
``core_clk`` flops behind a regional or local gate. The ungated flops are the
time pipe, the gate enable registers, the reset pipe and the synchronizers,
some hundreds of about 44,000 ``core_clk`` flops (an estimate from the flop
counts below), so the target has a wide margin. The gating report of the
synthesized design gives the measured share.


Floorplan
---------

The die is a 2:1 rectangle. ``u_port_0`` to ``u_port_3`` form the north row from
west to east and ``u_port_4`` to ``u_port_7`` the south row. The south row is
mirrored about the x axis, so every partition has ingress and ``pipe_clk`` on
its outer edge and the crossbar, credit, time, configuration and ``core_clk``
pins on its inner edge. Channels between partitions are at most 12 um. The
middle band holds the eight output slices from west to east, two below each
partition column, with the register file and time pipe at the west end. Egress
leaves the east edge.

Partition size
~~~~~~~~~~~~~~

The first estimate of the partition comes from its storage.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Flops
     - Note
   * - staging FIFOs
     - 3,072
     - 8 x 6 x 64
   * - intake FIFO
     - 1,024
     - 16 x 64, on ``pipe_clk``
   * - budget table
     - 512
     - 32 x 16
   * - pipeline, link, credits, counter, pointers
     - about 300
     -
   * - scan flops
     - about 4,900
     - at 0.36 um2
   * - other cells
     - about 17,000
     - at 0.09 um2

This gives 4,900 x 0.36 + 17,000 x 0.09 = 1,764 + 1,530, or about
3,300 um2 of cells, and 3,300 / 0.58 = 5,700 um2 at 58% utilization. A
partition of about 100 x 57 um (211 rows of 0.27 um) holds it. The inner edge
carries about 180 pins and the outer edge about 70, which use a small part of
a 100 um edge at the M5 pitch of 0.048 um. These figures are estimates that
trial synthesis replaces.

Band height
~~~~~~~~~~~

The band's height is set by its horizontal routing, not by what the partitions
leave. At the east end about 1,030 wires cross it: 520 crossbar wires (8 links
of 65), 455 egress wires (the 7 slices west of the last, 65 each) and about 55
others (credits, time and the configuration bus). The horizontal layers of the
top are M4 and M6 (M2 serves the cell rows). The technology LEF gives the
pitches.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - Pitch
     - Tracks per um of height
     - Use at the SRAM column
   * - M4
     - 0.048 um
     - 20.8
     - blocked over the SRAM's 42 um
   * - M6
     - 0.064 um
     - 15.6
     - free

The SRAM of the last slice stands upright, 42 um tall, and blocks M1 to M4, so
in its column a band of height H has (H - 42) / 0.048 M4 tracks and H / 0.064
M6 tracks. A 45 um band would give 62 M4 and 703 M6 tracks against 1,030
wires. Through wires are planned to take at most 60% of these tracks, leaving
the rest to straps, the trunk, pin access and the slice's own wiring. Then

0.6 x ((H - 42) / 0.048 + H / 0.064) >= 1,030, so H >= 71 um.

If the egress wires run east on M6 over the partition rows, which stop at M5,
the band carries only about 575 wires and H >= 50 um. The band is planned at
100 um, where the SRAM column has 1,208 M4 and 1,562 M6 tracks and the 1,030
wires use 37% of them. The 60% share is a planning figure, and the trial
global route of the top replaces it.

Die
~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - width 450 um
     - 4 partitions of 100 um, 3 channels of 10 um, 10 um at each end
   * - height 225 um
     - 2 partitions of 57 um, a 100 um band, 5.5 um at each edge
   * - partition columns
     - x = 10, 120, 230 and 340 um, centres at 60, 170, 280 and 390 um
   * - band
     - y = 62.5 to 162.5 um
   * - keep-out
     - 20 x 20 um centred at (180, 112.5) um, 40% in from the west on the
       centerline

The die size follows from the partition estimate and is fixed after trial
synthesis and the trial global route.

SRAMs
~~~~~

Each ``fakeram_256x64`` is 16.72 x 42 um with its signal pins on the west edge
on M4, its supply pins as horizontal M4 stripes, and M1 to M4 blocked. It
stands upright (R0 or MY) with its pins facing its slice's logic and clear of
the keep-out. Upright, its M4 stripes cross the M5 straps and its M4 pins meet
horizontal M4 wires. A turned SRAM would need its stripes fed from M6 through
stacked vias and a clean trial route of its pin access. The SRAM has only a
typical model (0.7 V, 25 C), so every timing figure through it is an estimate.


Port budgets
------------

The top's port budgets are the specification's targets. The partition's are
derived from them and written into the partition's constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Top ports
     - Input
     - Output
     - Time left inside the top
   * - ``ing_*`` (``pipe_clk_N``)
     - 0.576 ns
     - 0.512 ns
     - wired straight to the partition pins, 40 ps of wire
   * - ``egr_*`` (``core_clk``)
     -
     - 0.533 ns
     - 1.0667 - 0.533 - 0.032 = 0.502 ns from the east register
   * - ``time_*`` (``core_clk``)
     - 0.427 ns
     -
     - 1.0667 - 0.427 - 0.032 = 0.608 ns to the west register
   * - ``axi_*`` (``cfg_clk``)
     - 1.173 ns
     - 1.173 ns
     - 2.1334 - 1.173 - 0.064 = 0.896 ns

The time left inside the top includes the clock's insertion delay at the port
register. An output register spends its insertion delay out of it, and an input
register gains its own.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Partition pins
     - Input
     - Output
     - Derivation
   * - ``ing_valid``, ``ing_desc``
     - 0.616 ns
     -
     - 0.576 + 0.040 wire
   * - ``ing_ready``
     -
     - 0.552 ns
     - 0.512 + 0.040 wire
   * - ``core_clk`` pins (``xbar_*``, ``xbar_credit``, ``time_now``,
       ``cfg_*``, ``core_reset``, ``busy``)
     - 0.693 ns
     - 0.693 ns
     - 65% of 1.0667 ns for the top's flop, its wire across the band and the
       pin, relative to the partition's clock pin
   * - ``wake``, ``pipe_rst_n``
     -
     -
     - bounded by a maximum delay, not a budget

All minimum delays are 0. The partition keeps 1.0667 - 0.693 - 0.032 =
0.342 ns on its side of every ``core_clk`` pin. The 65% share goes to the top
because its wires are the long ones. The crossbar link of ``u_port_0`` reaches
the last slice over about 390 um. On ingress the partition keeps
1.28 - 0.616 - 0.0384 = 0.626 ns to its first flop and
1.28 - 0.552 - 0.0384 = 0.690 ns from its ``ing_ready`` flop, insertion delay
included.


Power grid
----------

Partitions have M1 and M2 rails and straps up to M5, with their supply pins on
M5. The top adds M6 and M7 straps over the whole die, joined to the
partitions' M5 pins and to M5 straps over the upright SRAMs, which cross the
SRAMs' M4 supply stripes.

The static IR drop is at most 2% per rail in total. The levels' drops add,
because a partition sits on the top grid, so the limit is shared out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - At the typical 0.7 V supply
   * - partition, pins to cells
     - 0.5%
     - 3.5 mV
   * - top, feed points to partition pins and top cells
     - 1.5%
     - 10.5 mV
   * - total
     - 2%
     - 14 mV

The partition gets the smaller share because its grid is short and dense,
while the top's straps carry the whole die's current from the feed points. Each SRAM is taken at 3 mW. The power of the other cells comes from
the workload run's activity, and the IR run of each level gives the drop.

The top is fed at points on its M7 straps under a bump array of 40 um pitch,
centred on the die: 11 columns (x = 25 to 425 um) by 5 rows (y = 32.5 to
192.5 um), 55 sites. VDD and VSS alternate in a checkerboard, so each rail has
27 or 28 feed points, each on the nearest M7 strap of its rail under its bump.
The IR run may change the pitch.


Test
----

Every flop except those of the reset synchronizers is a scan flop (``SDFH``).
Chains stay within one clock domain, hold at most 1,000 flops and never end on
a synchronizer's first stage. Clock gates take ``scan_en`` on their test
enable.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Chains
     - Count
     - Flops (estimate)
     - Per chain
   * - partition ``core_clk``
     - 6
     - about 3,850
     - about 640
   * - partition ``pipe_clk``
     - 2
     - about 1,100
     - about 550
   * - top (chains 64 to 79)
     - 16
     - about 13,000
     - about 820

The top's estimate counts 8,320 crosspoint flops (64 x 2 x 65), 1,792 bucket
state flops (8 x 32 x 7), 1,040 egress flops, 768 counter flops and the release
buffers, settings and configuration path. At least one top chain holds the
``cfg_clk`` flops. The chains leave 18% margin or more to the 1,000-flop limit
on these estimates, and the scan insertion report gives the real lengths.
