Kudu-EDF specification
======================

Kudu-EDF is the earliest-deadline-first egress scheduler of an 800G fronthaul
switch, built in ASAP7 with a core clock of 937.5 MHz. Eight ingress pipelines
deliver 64-bit descriptors. Each descriptor is given a deadline from its class
budget and the time bus, is filed in the calendar of its 100G egress port, and
is released earliest deadline first. A descriptor whose deadline has passed is
dropped and counted. The interface gives the behaviour at the ports and
registers, and this document how the design achieves it.

==============  =============  ============================  ========  ====================
Level           Module         Instances                     Layers    Planned cells
==============  =============  ============================  ========  ====================
Port partition  ``kudu_port``  ``u_port_0`` to ``u_port_7``  M1 to M5  13,000 each
Top             ``kudu_edf``   one                           M1 to M7  67,000, plus 8 partitions and 8 SRAMs
==============  =============  ============================  ========  ====================

The planned counts were corrected at RTL freeze (commit 2d18178) to the
synthesized sizes of the frozen RTL, from first estimates of 22,000 cells per
partition and 19,000 at the top, about 195,000 in all. The partition maps to fewer cells than
estimated because inferred clock gates replace the load-enable multiplexers of
its intake FIFO, staging FIFOs and budget table, while the top maps to more
because of the 8,320 flops of its crosspoint entries, an inverter behind
nearly every flop (the kit's scan flop has only an inverted output) and about
9,000 AND-OR gates in the crosspoint heads and merge selects. With 12,613
cells per partition and 67,021 at the top in the last sign-off synthesis, the
design holds 167,925 cells against the 195,000 first estimated.

The partition is never given a parameter where it is instantiated.


Data flow
---------

Each partition holds an intake FIFO from ``pipe_clk`` to ``core_clk``, the
deadline unit with its budget table, eight staging FIFOs and the send arbiter.
The top holds per output a slice of eight two-entry crosspoints, a merge
arbiter, a calendar of 32 buckets x 8 entries in one ``fakeram_256x64``, a
release buffer, a pacer and an egress register, and beside them the AXI4-Lite
register file, the configuration bridge and the time pipe.

Without contention a descriptor takes these core edges from E0, the edge at
which it becomes visible at the intake FIFO's read side.

=============  ===============================================================
Edge           Step
=============  ===============================================================
E1             Intake read. The class is registered one-hot, and there is no lookup yet.
E2             Budget lookup and deadline, with the time register loaded at E1
E3             Staging write
E4             Send onto ``xbar_valid`` and ``xbar_desc``
E5             Crosspoint write
E6 to E8       Merge at the next write edge, one edge later when the calendar clock starts from idle
merge + 1      Filing decision registered
merge + 2      SRAM write and bucket-state update, E8 to E10
=============  ===============================================================

The 10-edge limit is met with one edge to spare on a running calendar and
none on an idle one.
Each partition admits one descriptor per ``pipe_clk`` cycle, because its intake
FIFO drains one per ``core_clk`` cycle and nothing behind the deadline unit
stalls. Each calendar makes one SRAM access per cycle, alternating write and
read edges, so it takes and releases one descriptor every two cycles
(468.75 M/s each way). A 100G port needs one minimum-size frame every 6.3 core
cycles (148.8 M/s), a third of that.


Port partition
--------------

Intake FIFO
~~~~~~~~~~~

``ing_ready`` is the registered not-full, computed from a read pointer that
arrives about three cycles late. Steady traffic shows at most about 8 entries,
the two pointer delays added, so 16 entries keep ``ing_ready`` high.

The two halves reset together through a handshake in which only local resets
cross. The write half is held by its synchronized pipe reset or by a core
reset flag. That flag is set by the ``core_reset`` pin and kept until the core
side has seen the write half's request, so a core reset of two cycles is never
missed on ``pipe_clk``. The read half is held by the partition's logic reset or
by the write half's synchronized request, and is released only after it has seen the
request come and go and the synchronized write pointer is zero. ``ing_ready``
stays low until the write half is out of reset and has seen the read half's
acknowledge fall.

Deadline unit and staging
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget table is written from the configuration bus one edge after the
partition samples the request. The deadline is the time register, loaded at
E1, plus the budget at E2, so the read edge carries no lookup.

A descriptor is dropped and counted when its staging FIFO holds
``STAGE_DEPTH`` entries before E3, a send at E3 still counting as held. The
deadline unit therefore never stalls, and one congested output never blocks
the others. Each staging FIFO keeps its head in a register of its own for the
send arbiter. Trial synthesis set ``STAGE_DEPTH`` to 8, the depth nearest the
first estimate of 22,000 cells.

============  ==================================
Depth         Cells without clock gating
============  ==================================
5             15,217
6             16,340
7             17,816
8             19,064
============  ==================================

Send arbiter and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter compares every pair of eligible heads with
``kudu_pkg::deadline_before``. It compares only the upper triangle and takes
the lower one as its complement, which keeps the grant one-hot for deadlines
exactly 2^15 apart. Ties and a cycle without a winner fall to a rotating
priority in which the granted output moves to the back.

The partition holds two credits per output, one for each crosspoint entry. A
pulse on ``xbar_credit[o]`` is registered on arrival, and a credit is
available while the count is not zero or the registered pulse is set. The loop
is four cycles: a send at E0, the crosspoint write at E1, the merge and its
credit flop at E2, the partition's credit register at E3 and the next send at
E4. Two credits therefore carry one descriptor every two cycles per flow, the
calendar's rate.

Partition ports
~~~~~~~~~~~~~~~

====================================  ===  =====  ============  ===================================================
Port                                  Dir  Width  Clock         Notes
====================================  ===  =====  ============  ===================================================
``core_clk``                          in   1                    Regional-gated core clock from the trunk
``core_reset``                        in   1      ``core_clk``  From a reset pipe flop, closes the link at once
``pipe_clk``                          in   1                    After the top's scan mux
``pipe_rst_n``                        in   1      async         Raw, assertion and release synchronized inside
``ing_valid``, ``ing_desc[63:0]``     in   65     ``pipe_clk``  Ingress offer
``ing_ready``                         out  1      ``pipe_clk``  Flop output
``xbar_valid``, ``xbar_desc[63:0]``   out  65     ``core_clk``  Flop outputs, ``xbar_desc`` holds while ``xbar_valid`` is low
``xbar_credit[7:0]``                  in   8      ``core_clk``  One-cycle pulse per output from a slice's credit flop
``time_now[15:0]``                    in   16     ``core_clk``  From the time pipe's column register
``cfg_valid``, ``cfg_write``          in   2      ``core_clk``  One-cycle request, partition already selected
``cfg_addr[5:0]``, ``cfg_wdata``      in   38     ``core_clk``  Word address and data
``cfg_rdata[31:0]``                   out  32     ``core_clk``  Loaded one edge after a read request is sampled, held through writes
``busy``                              out  1      ``core_clk``  Flop output, see gating
``wake``                              out  1      ``pipe_clk``  Flop output, see gating
``scan_en``                           in   1                    Test enable of every clock gate
``scan_in``, ``scan_out``             \-   8      ``scan_clk``  Chains 0 to 5 on ``core_clk``, 6 and 7 on ``pipe_clk``, stitched in the flow
====================================  ===  =====  ============  ===================================================

Word addresses 0 to 31 hold the class budgets in bits 15:0 and 32 the
staging drop counter. Addresses 33 to 63 ignore writes and read 0. A read of
the counter returns its value before the increment of the edge at which
``cfg_rdata`` loads.

A core reset empties the deadline pipeline and the staging FIFOs, clears
``xbar_valid``, returns two credits per output, restarts the rotation with
output 0 first, and clears the budgets, the counter, ``cfg_rdata`` and a
request in flight.


Output slice
------------

Crosspoints and merge
~~~~~~~~~~~~~~~~~~~~~

Every slice sees all eight crossbar links and writes a crosspoint when
``link_valid[p]`` is set and the port field equals ``output_index``. The merge
arbiter grants at a write edge and sets ``credit[p]`` at that edge. The credit
flop, on ``clk_free``, pops the crosspoint one edge later. Credits keep the
two-entry crosspoints from overflowing. Ties go to the partition granted least
recently through a pair-priority matrix, and a cycle with no winner takes the
least recently granted valid head. The merge grants only at an edge that the
calendar clock is known to receive, from a ``clk_free`` copy of ``cal_busy``.

Calendar
~~~~~~~~

Entry (b, slot) sits at SRAM address 8b + slot. Each bucket has a 3-bit head
and a 4-bit count in flops. The current bucket is
``(time_now >> bucket_shift) mod 32``, taken from the time at every edge, so a
calendar that was gated resumes at the right bucket. Edges alternate between
write and read edges, and the phase flop toggles only while ``cal_busy`` is
set.

The merge registers its grant at a write edge, the filing decision is
registered at the next edge, and the SRAM write and bucket-state update follow
at the next write edge, at 8b + ((head + count) mod 8). The decision drops in
the order disabled, late, overflow. The full check uses the count before a
release at the same edge. The horizon check compares
``deadline - (now with its low bucket_shift bits cleared)`` against
32 x 2^bucket_shift as an unsigned 16-bit value.

Expiry, filing and release meet in one update per bucket and edge, so
back-to-back filings never stall. An expiring bucket's count, including an
entry filed or released at that edge, goes to the late counter, and the count
is zeroed while the head is kept. A decision for the index that expires at the
decision edge writes at its head slot and leaves a count of one. One adder sums
the expiry, the late drop at filing and a late drop at release that is not
already counted by an expiry.

Release buffer and pacer
~~~~~~~~~~~~~~~~~~~~~~~~

The one-entry release buffer is filled ahead. A buffered entry keeps its slot,
with its count not lowered, until it is released. The search for the next
entry is split over two cycles: the first registers the earliest bucket with
an unclaimed entry at or after the current bucket, and the second takes its
slot, or the entry being filed if that is earlier. A read is issued at a write
edge only when the buffer will be free after the edge or the pacer will allow
a release within two edges, and the data lands at the next write edge. The
buffered entry is given up, and found again by the search, when the output is
disabled or when its bucket expires. An entry filed into an earlier bucket
than the one the buffer will hold after its write edge is loaded from the
write data at that edge, and the entry it displaces is read again in the same
dequeue slot, so no release slot is lost. The held entry can still be released
at that edge. Without this rule an entry fetched early would leave ahead of an
earlier deadline that arrived after it.

The pacer holds a 13-bit signed pace in sixteenths of a cycle, 0 after reset.
A release is allowed while the pace is not negative. A release adds
16 - max(``release_gap``, 32), and a cycle without a release adds 16 while the
pace is negative and holds it otherwise. The fraction is kept and an idle
output never bursts. A negative pace holds ``cal_busy``, so the gap keeps
running. The egress register sits on ``clk_free``, so ``egr_valid`` falls one
cycle after it rises whatever the calendar gate does.

``bucket_shift`` is applied only while the output is disabled and its
calendar is empty, because moving filed entries between bucket sizes would
drop them early or break release order.

Slice ports
~~~~~~~~~~~

=========================================  ===  =====  ==============  ===============================================
Port                                       Dir  Width  Clock           Notes
=========================================  ===  =====  ==============  ===============================================
``clk_free``                               in   1                      Ungated column branch: crosspoints, credits, egress register
``clk_cal``                                in   1                      Regional-gated calendar clock: merge, calendar, pacer, settings
``reset``                                  in   1      ``clk_free``    Same edge as the partitions' logic reset
``time_next[15:0]``                        in   16     ``clk_free``    Column time pipe stage
``output_index[2:0]``                      in   3      static          Tied at the top to the output number
``link_valid[7:0]``, ``link_desc[7:0]``    in   520    ``clk_free``    Every partition's ``xbar_valid`` and ``xbar_desc``
``credit[7:0]``                            out  8      ``clk_free``    Flops, bit p to ``u_port_p.xbar_credit[o]``
``cfg_valid``, ``cfg_write``               in   2      ``clk_cal``     One-cycle request, slice already selected
``cfg_addr[2:0]``, ``cfg_wdata[31:0]``     in   35     ``clk_cal``     Word address and data
``cfg_rdata[31:0]``                        out  32     ``clk_cal``     Loaded at the edge that samples a read, held until the next read
``cal_busy``                               out  1      ``clk_free``    Gate term, see gating
``egr_valid``, ``egr_desc[63:0]``          out  65     ``clk_free``    Egress register, one cycle per release
``scan_en``                                in   1                      Test enable for clock gates
=========================================  ===  =====  ==============  ===============================================

Word addresses are 0 control, 1 ``bucket_shift``, 2 ``release_gap``, 3 to 5
the late, overflow and disabled drop counters, and 6 status. Address 7 ignores
writes and reads 0. Settings change at the edge that samples the write. A
counter adds an event one edge after the event, and a clear takes effect one
edge after the request edge, keeping that edge's events.


Top integration
---------------

The register file runs on ``cfg_clk`` and drives every AXI output from a flop.
The ready flops are gated by its synchronized reset, and the response valids
by ``cfg_rst_n`` itself, because a slave in reset must drive both low and the
synchronized reset clears the flops only two edges after the fall. At the
release the flops are already clear, so the gates' path from ``cfg_rst_n`` is
not timed.
The configuration bridge on ``core_clk`` learns the cfg phase from a
``cfg_clk`` toggle flop and takes a request once, at the core edge on K+1.
The unit samples ``cfg_valid`` at the core edge on K+2, and its gate is held
open for that edge and the next two. A write strobe held for both core cycles
of a cfg cycle would clear a counter twice and land at different edges in
gated and running units. Each of the four columns carries one request bus to
partitions c and c+4 and slices 2c and 2c+1, and returns read data at the core
edge on K+3.

The time pipe has three stages: the west register, a column register driving
the partitions' ``time_now`` pins, and the partition's own register. Each slice
registers the column stage itself, as each partition does. The current bucket
is found one edge ahead, from the column time and the next ``bucket_shift``, in
flops on ``clk_free`` together with the time register and the expiry flag, so a
calendar that was gated resumes at the right bucket.

The core reset synchronizer rises at core edge R and the partitions'
``core_reset`` pins at R+1. The pin closes each link through the intake
FIFO's core reset flag, which rises at R+2. The partitions' logic reset and
the slices' reset rise together at R+8, both through six stages (``RESET_LEAD``)
each of which also needs the pin or the synchronizer still high, so every
stage falls at the same edge on release and the reset ends as early as without
them. The register file holds its ready signals low while any of these stages
is set.

The six stages come from the link's side. The core reset flag reaches
``ing_ready`` through two synchronizer stages and the ready flop, so the last
transfer is taken at most four ``pipe_clk`` periods after R+2, one of them for
the first stage's resolution. The core logic takes reset first at R+9, seven
core periods after R+2. Four pipe periods fit in seven core periods, with
about 0.1 ns for the flag's clock-to-output, wire and setup, for every
``pipe_clk`` at 0.6 times the ``core_clk`` frequency or faster: 7.2 ns
against 7.5 ns at 562.5 MHz and the nominal ``core_clk``, and 5.2 ns at the
nominal ``pipe_clk``. A core reset of the minimum 8 cycles gives the logic two
reset edges, or one when the synchronizer resolves its fall late, and every
gate is open for them because ``reset_early`` and ``reset_port`` open it a
cycle ahead. A pulse that the synchronizer holds for fewer than 7 cycles,
which is shorter than the 8-cycle minimum, closes the links and empties the
intake FIFOs but resets no other logic. Each slice's ``egr_valid`` and ``egr_desc`` are registered once
more near the east edge on the ungated branch, with ``egr_desc_N`` loaded only
while the slice's ``egr_valid`` is set.


Clocks, resets and modes
------------------------

``cfg_clk`` and ``core_clk`` are timed together as synchronous clocks, and
``pipe_clk_N`` reaches only the intake write side and ingress of partition N.
The modes are ``func`` and ``shift``. Clock muxes (``kudu_clock_mux``,
selected by ``scan_mode``) put ``scan_clk`` onto the ``core_clk`` and
``cfg_clk`` roots and onto each ``pipe_clk`` ahead of its partition. A pipe
clock mux takes ``scan_clk`` from the ``core_clk`` root after its mux, which
carries ``scan_clk`` in shift mode, through a buffer of its own fed from the
trunk branch ahead of its column's tap. A wire from the ``scan_clk`` port to
each die edge put the pipe chains about 630 ps after the core chains and broke
hold on every crossing in shift mode. In shift mode ``scan_en`` is 1 and every
clock gate passes its clock.

In shift mode the top must deliver ``scan_clk`` at a partition's
``pipe_clk`` pin 0 to 40 ps after its ``core_clk`` pin, at SS and at FF. The
partition's shift-mode hold is repaired at both ends of this window with
the flow's 5 ps hold margin, so flat shift timing passes for any difference
from -5 to 45 ps. The window's lower end is where the two pins are reached together, and
the pipe mux and the wire to the die edge keep the pipe pin from being
reached earlier.

ASAP7 scan flops have no reset pin, so every flop takes its reset through its D
input. ``kudu_reset_sync`` synchronizes assertion as well as release, because
an asynchronous assertion could reach a setting's flops in different cycles.
``core_rst_n`` and ``cfg_rst_n`` are synchronized at the top and
``pipe_rst_n_N`` inside its partition. Every clock gate is open during reset.
The crossings are the intake FIFO pointers, the intake reset handshake, each
partition's ``wake`` and the reset synchronizers, each through ``kudu_sync``
or ``kudu_reset_sync``.


Clock tree and gating
---------------------

``core_clk`` enters at the west edge on the centerline and runs on M6 and M7 to
the die centre, where a balanced binary tree feeds branch points at x = 115 um
and 335 um and from each two column taps at the partition column centres, 55 um
away. Each tap drives the regional gates of its two partitions and of its two
slices' calendars, and an ungated branch for the column's top flops. The
trunk passes over the process monitor keep-out with no buffer inside it. The
second column's tap (x = 170 um) would sit on the keep-out's west edge, so it
is placed west of it with its branch wire kept at 55 um.

Every partition clock pin ends the same path: 225 um to the centre, 110 um to
a branch, 55 um to a tap and about 50 um to the partition's inner edge.

=====================================================  =======  ==================
Segment                                                Budget   Skew
=====================================================  =======  ==================
port to partition clock pin (mux, trunk, gate)         250 ps   30 ps between pins
partition clock pin to flop                            200 ps   70 ps
planned insertion                                      450 ps   100 ps
reserve to the 595 ps limit                            145 ps
=====================================================  =======  ==================

The reserve covers the 5% OCV derate on the trunk (about 23 ps) and the
routed trunk's difference from the plan. The top's own leaves are delayed to
match the partitions'. ``pipe_clk`` (350 ps, 80 ps) enters beside the partition's outer edge
with its scan mux at the port, so its insertion is the partition's own tree
of about 800 flops.

The partition clock pins are timed twice, by the trunk report (``make
trunk-kudu_edf``) and by the targets (``make targets``). Both time the rising
edge of ``core_clk`` at SS at each ``u_port_N/core_clk`` pin of the top, with
the partition read as its timing view, and take the arrival midway between
early and late, which removes the derate. Both compare it with the 250 ps
budget above (``PIN_PLAN_PS``), not with an arrival derived from the trunk
plan, and hold it to the 30 ps window. They differ in their parasitics. The
trunk report extracts the top's routed database itself, as the flow's last
stage does, while the targets read the netlist and SPEF of the sign-off run,
whose extraction of the exported layout also sets a resistance on every via
cut. On release 1.0 the sign-off parasitics put the pins 1.8 to 3.6 ps later,
gained a fraction of a picosecond at each trunk stage, and unevenly enough
that the spread between pins is smaller.

========================================  ==================  ============
Measurement                               Farthest from plan  Between pins
========================================  ==================  ============
trunk report, own extraction (target)     17.7 ps             6.5 ps
targets, sign-off parasitics              20.3 ps             5.9 ps
========================================  ==================  ============

The target is judged on the trunk report's figures. FF is reported by both
and judged by neither.

Each regional gate (``kudu_clock_gate``, test enable ``scan_en``) sees a much
earlier clock than the leaves that launch its enable terms, so its enable is
registered one cycle ahead beside it on the ungated ``core_clk``. An enable
registered at edge n opens the gate at n+1, so a term launched at edge n first
clocks the unit at n+2, and an idle calendar starts one cycle late on its first
descriptor.

============  ==================================================================
Gate          Enable terms
============  ==================================================================
partition N   ``busy_N``, ``wake_N`` synchronized on ``core_clk``, configuration hold, ``reset_early``, ``reset_port``
calendar o    ``cal_busy_o``, configuration hold, ``reset_early``, ``reset_port``, ``reset_top``
============  ==================================================================

``busy`` is a flop of ``core_reset``, its reset stages, the read side not empty
or in reset, the deadline pipeline busy, any staging head, ``xbar_valid``, any
credit below 2, ``cfg_valid`` and a registered request. ``wake`` is a
``pipe_clk`` flop, set while the write half is not linked (in reset or with
the handshake incomplete) or the FIFO is not empty as the write side sees it,
and it falls at the edge at which ``ing_ready`` rises. Without the link term a
pipe reset of an idle partition would leave the read half's release behind a
closed gate.

``cal_busy`` is set by reset, a valid crosspoint, a non-empty calendar, a
merged or filing record in flight, an SRAM access or a read in flight, a
negative pace, a counter step or clear pending, or a ``bucket_shift`` pending
while the output is disabled. When it is clear, no ``clk_cal`` flop changes
without new input.

Storage with load enables sits behind local gates that synthesis infers. On
the ungated column branch synthesis infers none for the crosspoints, so each
crosspoint entry has its own ``kudu_clock_gate`` on its load enable (the
push for the second entry, a push into an empty crosspoint or a pop for the
head). The 32 gates of slices 2c and 2c+1 hang on one buffer for column c,
fed from the trunk branch of those slices' calendar gates, one level ahead of
the tap. A crosspoint and the merge register that takes its head then share
the trunk down to the branch, and the extra level pays for the 32 gates and
their trees of 64 registers, which the placer spreads over up to 110 um of the
band. The buffer stands on the middle line at the mean x of its gates, held
between the branch's two taps, where the branch wire already runs, so it adds
the same load to the branch wherever it stands. Beside the tap, the gates of
slices 0 and 1 lay 60 to 110 um east of their buffer, and their registers
ended 20 ps after the others. The ungated ``core_clk`` flops are the time pipe, gate
enables, reset pipe, synchronizers, configuration bridge and credit flops,
under 1,500 of about 54,000, well inside the 90% target, which the gating
script measures on the final netlists.

Region trees
~~~~~~~~~~~~

The top's ``core_clk`` registers lie in 16 regions, each with one root on the
trunk: the eight calendar gates, the four crosspoint gate buffers and the four
free buffers. Every region is built to one target leaf arrival, that of the
partitions' registers, so that data between any two regions or levels sees
no planned skew. The target follows from the built trunk, which the clock
stage times before any region tree exists.

==========================================  =========  =============================================
Figure at SS, placement estimates           Value      Source
==========================================  =========  =============================================
partition clock pin                         261 ps     trunk plan (250 ps budget), as built
partition's own tree                        152 ps     partition timing view at the pin's slew
target leaf arrival                         413 ps     sum of the two
regional gate clock pin                     230 ps     tap arrival
budget below a calendar gate                183 ps     target less the gate's arrival
gate, its own delay                         35 ps      ``ICGx4``, first wire
one tree level (``BUFx12f`` or local gate)  22-32 ps   calendar trees of release 1.2
depth bound                                 6 cells    (183 - 35) / 22, rounded down
==========================================  =========  =============================================

The depth of a region is the number of buffers and local gates on its
deepest path from the root to a register. Six cells is the deepest tree that
can fit the budget at the fastest level delay, and seven fit at none. The
crosspoint buffers see a clock one trunk level (35 to 45 ps) earlier than a
calendar gate and the free buffers about the same, so the bound holds for
them with room.

The clock stage builds the trees from the leaves up, one depth of listed gates
at a time, so that each tree knows the delay of the gates and trees below its
sinks. Each region's tree is built in a call of its own. Built in one call, the
trees of different regions competed for room and wires, and which calendar
ended 20 to 30 ps late changed with the order of the nets and with small
changes upstream. A region passes when its median register ends by the
target, its last register by the target plus 20 ps (half the build's skew
bound), and its depth is within the bound. One that fails is built once more
with only ``BUFx12f`` and ``BUFx16f`` and a skew bound of 20 ps. The first
build that passes is kept, else the one within the depth bound, else the one
with the earlier median. The clock stage fails if a second build leaves a cell
of the first in the region's tree. A region that ends early gets delay buffers
after its root, at the far end of the root's wire, until its median is within
half a buffer of the target, and the last buffer is then sized so that the
median comes nearest the target. A region that ends late after both builds
stays late, and the clock stage reports it with its figures. The trunk report
gives each region's root arrival and its registers' minimum, median and
maximum arrival against the target at SS and FF on the routed database, and
fails at SS when a region's median lies more than 20 ps, half the standard
build's skew bound, from the target. The clock stage balances on placement
estimates, and once routed and extracted the widest trees end up to 16 ps
earlier against the partitions than estimated, so the window takes half
the skew bound rather than the trim's step.


Floorplan
---------

``u_port_0`` to ``u_port_3`` form the north row from west to east and
``u_port_4`` to ``u_port_7`` the south row, mirrored about the x axis, so every
partition has ingress and ``pipe_clk`` on its outer edge and its ``core_clk``
pins on its inner edge. Channels are at most 12 um. The middle band holds the
eight slices from west to east, column c holding slices 2c and 2c+1 between
``u_port_c`` and ``u_port_(c+4)``, with the register file and time pipe at the
west end. Egress leaves the east edge. From release 1.5 every top pin keeps the layer
and shape that release 1.4 gave it, which the chip's floorplan was made for.
The floorplan takes them from a pin list written from that release's LEF in
place of the pin placer, since placing them again would follow the new
netlist.

Partition size
~~~~~~~~~~~~~~

At ``STAGE_DEPTH`` 8 the partition holds about 5,900 flops: 4,096 in the
staging FIFOs (8 x 8 x 64), 768 in the intake FIFO (16 x 48), 512 in the
budget table and about 500 in pipeline, link, credits, counter and pointers.
Trial synthesis gave 19,064 cells. With scan flops at 0.36 um2 and other cells
at 0.09 um2,

  5,900 x 0.36 + 13,200 x 0.09 = 2,124 + 1,188, or about 3,300 um2,

and 3,300 / 0.58 = 5,700 um2 at 58% utilization. A partition of about
100 x 57 um (211 rows of 0.27 um) holds it. About 180 inner and 70 outer pins
use a small part of a 100 um edge at the M5 pitch of 0.048 um.

The outline was frozen in release 1.4 at 101.196 x 58.86 um, 1,834 sites by
210 rows inside a 1.08 um margin, and the chip floorplan holds it. The
partition's setup states it, and its floorplan takes every pin from a list
written from that release's LEF, as the top's does. A netlist change then moves
neither the outline nor a pin, and only the utilization follows the cell area
(55.3% of the rows at the floorplan for the 3,106 um2 netlist with the core
reset change).

Band height
~~~~~~~~~~~

At the east end about 1,030 wires cross the band: 520 crossbar (8 links of
65), 455 egress (7 slices of 65) and about 55 others. The top's horizontal
layers are M4 (pitch 0.048 um, 20.8 tracks per um) and M6 (0.064 um, 15.6
tracks per um). Beside the last slice's upright SRAM, which is 42 um tall and
blocks M1 to M4, a band of height H has (H - 42) / 0.048 M4 and H / 0.064 M6
tracks. With through wires planned at 60% of the tracks,

  0.6 x ((H - 42) / 0.048 + H / 0.064) >= 1,030, so H >= 71 um.

If egress runs east on M6 over the partition rows, which stop at M5, about 575
wires remain and H >= 50 um. The band is planned at 100 um, where the 1,030
wires use 37% of the 1,208 M4 and 1,562 M6 tracks. The trial global route
replaces the 60% share.

=================  ==================================================================
Dimension          Derivation
=================  ==================================================================
width 450 um       4 partitions of 100 um, 3 channels of 10 um, 10 um at each end
height 225 um      2 partitions of 57 um, a 100 um band, 5.5 um at each edge
columns            x = 10, 120, 230 and 340 um, centres at 60, 170, 280 and 390 um
band               y = 62.5 to 162.5 um
keep-out           20 x 20 um centred at (180, 112.5) um, 40% in from the west
=================  ==================================================================

Each ``fakeram_256x64`` is 16.72 x 42 um with signal pins on its west edge on
M4, supply pins as horizontal M4 stripes, and M1 to M4 blocked. It stands
upright (R0 or MY) with its pins toward its slice's logic, clear of the
keep-out, so its stripes cross the M5 straps and its pins meet horizontal M4.
The SRAM has only a typical model (0.7 V, 25 C), so every timing figure
through it is an estimate.


Port budgets
------------

=============================  =======  =======  ==========================================
Top ports                      Input    Output   Time left inside the top
=============================  =======  =======  ==========================================
``ing_*`` (``pipe_clk_N``)     0.576    0.512    wired straight to the partition, 40 ps of wire
``egr_*`` (``core_clk``)                0.533    1.0667 - 0.533 - 0.032 = 0.502 ns
``time_*`` (``core_clk``)      0.427             1.0667 - 0.427 - 0.032 = 0.608 ns
``axi_*`` (``cfg_clk``)        1.173    1.173    2.1334 - 1.173 - 0.064 = 0.896 ns
=============================  =======  =======  ==========================================

Delays are in ns, every minimum is 0, and the time left includes the clock's
insertion delay. The partition's budgets follow from these.

=============================  =======  =======  ==========================================
Partition pins                 Input    Output   Derivation
=============================  =======  =======  ==========================================
``ing_valid``, ``ing_desc``    0.616             0.576 + 0.040 wire
``ing_ready``                           0.552    0.512 + 0.040 wire
``core_clk`` pins              0.693    0.693    65% of 1.0667 ns for the top's flop, wire and pin
``wake``, ``pipe_rst_n``                         bounded by a maximum delay, not a budget
=============================  =======  =======  ==========================================

The ``core_clk`` pins are ``xbar_*``, ``xbar_credit``, ``time_now``, ``cfg_*``,
``core_reset`` and ``busy``, and the partition keeps 1.0667 - 0.693 - 0.032 =
0.342 ns on its side. The top's wires are the long ones, up to about 390 um
from ``u_port_0`` to the last slice. On ingress the partition keeps
1.28 - 0.616 - 0.0384 = 0.626 ns and 1.28 - 0.552 - 0.0384 = 0.690 ns.

Hold is repaired at FF with the 8 ps hold uncertainty and 5 ps of margin at
every stage of both levels, in both modes. In the partition the margin covers
the few ps by which flat timing reads hold inside a partition worse than the
partition alone. At the top it is kept for the difference between timing
through the partition's view and flat timing. ``make views-check`` reads hold
at the top's registers alike in both, and at the partition ports up to 11.4 ps
better through the view at FF (release 1.1), so flat timing in ``make targets``
is the check that holds the ports. Repair uses the kit's hold cells (``HB1xp67`` to
``HB4xp67``), which the flow otherwise bars with the other weak cells.

After routing, the hold trim takes out the hold cells that a path does not
need for its margin. At the top, a path from an input port keeps 10 ps more.
Its input delay counts from a reference register near the mean clock arrival,
and the flow, the top's sign-off and flat timing each pick their own. On the
layout of the core reset change, ``time_now[8]`` to ``u_time_pipe.west_time[8]``
in shift mode at FF read 8.3 ps in the flow, 1.2 ps in the sign-off and
-0.6 ps in flat timing. The partition keeps no extra margin, since on its
inputs it cost about 80 hold cells.


Power grid
----------

Partitions have M1 and M2 rails and straps up to M5, with their supply pins on
M5. The top adds M6 and M7 straps over the whole die, joined to the
partitions' pins and to M5 straps over the SRAMs, which cross the SRAMs' M4
stripes. The levels' IR drops add, so the 2% limit per rail is divided between them.

=======================================  =====  ========  ===============
Level                                    Share  At 0.7 V  Share of 0.63 V
=======================================  =====  ========  ===============
partition, pins to cells                 0.5%   3.5 mV    0.56%
top, feed points to partition pins       1.5%   10.5 mV   1.67%
total                                    2%     14 mV     2.22%
=======================================  =====  ========  ===============

Each SRAM is taken at 3 mW, and the other cells' power comes from the
workload run's activity. The drop is judged at the typical corner, 0.7 V and
25 C, where the shares are written. The last column gives the same millivolts
as a share of the 0.63 V of the slow corner, at which the timing targets hold.

The grid ends on M7, since the chip owns M8 and above, and the M7 straps
(0.544 um wide, a VDD and VSS pair every 10 um, vertical) are the top's
supply pins. The chip's M8 straps are taken to run east to west every 20 um per
rail, VDD and VSS in turn and symmetric about the centerline, joining each M7
strap of their rail where they cross it. Every such crossing where the M7
strap runs whole under a 1.6 um chip strap is a feed point of the drop
analysis, 490 on VDD and 506 on VSS (45 and 46 straps, less five crossings where the trunk's M7 run over the middle band cuts a VDD strap). The floorplan stage writes them, and the sign-off
configuration includes the committed copy, which must equal the built one.
With the chip's straps every 40 um the drop rose from 0.72% to 1.03%.


Test
----

Every flop except the reset synchronizers' is a scan flop (``SDFH``). Chains
stay within one clock domain, hold at most 1,000 flops and never end on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.

The flops of one clock gate stay together in a chain, because a shift hop
between two leaves of one gate sees almost no skew and needs no hold buffer.
The gate groups of a clock are cut into equal chains by the groups' centres,
so chain lengths differ by at most the remainder of that division (15 flops
at the top). Each chain is walked from its scan input down the gate tree, and
at each level the nearest gate group or flop not yet taken comes next. A
gate's own flops at the top are then reordered by reversing stretches of that
order (2-opt) from the point where the chain enters them, which shortens the
top's scan wire from 63.0 to 58.8 mm on the same placement. The partition
keeps the nearest-first order. The top's chains run across the die from their
ports at the west edge, so they are walked from the scan output and linked in
the reverse order. A chain then ends near its ``scan_out`` port and its long way
back hangs on ``scan_in``, whose functional input budget (427 ps) leaves about
250 ps more for the wire than the output budget of ``scan_out`` (533 ps). Only
the joins between groups, about 1,000 at each level, cross from one gate's
tree to another's.

==========================  =====  ===============  ===========
Chains                      Count  Flops            Per chain
==========================  =====  ===============  ===========
partition ``core_clk``      6      about 5,100      about 850
partition ``pipe_clk``      2      about 800        about 400
top ``core_clk`` (64-82)    19     15,470           at most 815
top ``cfg_clk`` (83)        1      105              105
==========================  =====  ===============  ===========

The top's estimate counts 8,320 crosspoint flops (64 x 2 x 65), 1,792 bucket
state flops (8 x 32 x 7), 1,040 egress flops, 768 counter flops, the release
buffers, settings and configuration path. At least one top chain holds the
``cfg_clk`` flops. The estimates leave 15% to the limit.

Spare cells
-----------

From release 1.5 both levels carry spare cells, as a production block does,
so that a fix found late can be made in the metal layers alone, without
moving a cell. A metal-only change connects spare inputs and outputs to the
logic and cuts them from their tie. It cannot add, move, resize or swap a
cell.

Kinds
~~~~~

A late fix to this logic is most often an inverted condition, an enable or
qualifier added to a decision (the filing, late and horizon checks, credit
and pacing terms), a term added to or taken from an OR of conditions, a
changed reset or compare bit, a longer or reloaded net, or one more cycle of
state. That gives these kinds, one of each gate per island:

==========  ===================  =====  ========================================
Kind        Cell                 um2    What a fix uses it for
==========  ===================  =====  ========================================
``inv``     INVx2                0.058  an inverted condition or a lost polarity
``nand2``   NAND2x1              0.087  an AND-sense term (with ``inv``, an AND2)
``nor2``    NOR2x1               0.087  an OR-sense term (with ``inv``, an OR2)
``ao21``    AO21x1               0.087  a qualified term ORed into a condition
``oa21``    OA21x2               0.102  an alternative ANDed into an enable
``xor2``    XOR2x1               0.175  a compare bit or a conditional inversion
``buf``     BUFx4                0.102  a longer or more heavily loaded net
``dff_*``   DFFHQNx1             0.292  one more cycle of state on a clock
``tie_lo``  TIELOx1              0.044  drives every spare input of the island
``tie_hi``  TIEHIx1              0.044  a constant 1 that a fix may need
==========  ===================  =====  ========================================

Flops are needed on each clock whose logic a fix may change. A partition has
``core_clk`` and ``pipe_clk`` registers and no ``cfg_clk`` (its settings are
written over the ``core_clk`` configuration port). The top has ``core_clk``
and ``cfg_clk`` registers and none of its own on a ``pipe_clk``. The island
nearest each register of a clock holds one flop for that clock (``dff_core``,
``dff_pipe``, ``dff_cfg``), so the flops stand where their clock's logic is
and a fix's clock net to them stays short. The resets of this
design are synchronous, so a fix that needs a reset or a load enable builds
it into D from the island's gates, as synthesis does (the flop with
asynchronous set and reset is barred from the flow). Nine gates and ties make
1.079 um2 per island.

Islands
~~~~~~~

The die of each level is cut into a grid of tiles, row 0 and column 0 at the
south-west corner. Every tile that holds logic cells after global placement
gets one island, at the logic cell nearest the tile's centre, so the island
lands on rows that placement already fills, never in a partition, an SRAM or
its halo, the keep-out, the SRAMs' pin channels or a trunk site, which
placement keeps empty. A tile that has rows but no logic yet gets its island
at the row point nearest its centre, because the clock tree and repair later
put buffers there. Tiles without rows (wholly inside a partition or an SRAM)
get none.

- Partition: 7 x 3 tiles of 14.46 x 19.62 um over the 101.196 x 58.86 um die.
  Logic fills the whole core, so all 21 tiles hold an island.
- Top: 21 x 9 tiles of 21.6 x 25.2 um over the 453.6 x 226.8 um die. The
  top's logic lies in the middle band and also in the channels between the
  partitions (in release 1.4 about 3,600 of its 99,000 logic cells, 2,700 of
  them in the channel at the die's centre) and in the outer margins along the
  ingress ports (about 1,800, mostly port and hold buffers). Islands follow
  the logic there, since a cell in a channel needs a spare within reach as
  much as one in the band. In the release 1.5 layout 136 tiles hold logic
  after global placement and 28 more have rows only (outer margins and die
  ends), 164 in all.

A tile of 14.46 x 19.62 um puts every point within 17.0 um of its centre, and
one of 21.6 x 25.2 um within 23.4 um (Manhattan). The island's spread (about
4 um of cells in two rows) and the anchor's offset from the centre add a few
um, and an island whose tile centre lies in the keep-out or an SRAM stands
off it. The bound below therefore rests on its measurement in the routed
database, which the spare report makes for every kind.

Ties, outputs and clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Each island's ``tie_lo`` drives every input of its gates and the D and clock
inputs of its flops (up to 20 pins), so each spare output is a constant and
nothing reads it: outputs are left unconnected, and so is ``tie_hi``. Every
spare, the flops included, and the tie nets (``spare_r<row>c<column>_low``)
are marked ``dont_touch``, so no repair removes, resizes or buffers them.

A spare flop's clock pin is tied low, so that no clock tree reaches it until a
fix needs it. Release 1.5's first layout hung each flop on its clock's tree
instead: the partition's tree grew from 85 to 102 buffers and the top's from
1,893 to 1,967, for 26 and 110 flops scattered over the islands, and TT power
rose 2.8% and 1.5% (``runs/spare_cells.rst``). A fix that uses a spare flop
cuts its clock pin from the tie net and joins it to the leaf net of its
clock that drives the nearest register of that clock, which the flop kind's
distance bound puts within reach; the flow's clock buffers are not
``dont_touch``, so the leaf net is found by query (the net on that register's
``CLK``). One more sink of about 0.6 fF on a leaf net moves that leaf's
arrival by about 1 ps at SS. A flop for logic behind a regional gate is hung
on that gate's leaf net, so that it follows the gate; a flop on a free leaf
must hold its state itself, and builds the gate's enable into D (``ao21``
and ``nor2``).

Spare flops are plain DFFHQNx1 and join no scan chain: stitching one in would
move the chains' SI wiring for a cell that does nothing until a fix, and a
metal fix that uses one leaves it outside the chains. Their stuck-at faults
are untested by scan. With their clock tied they are no ``core_clk`` flops,
so the gating figure leaves them out, and the timer lists their clock pins as
unclocked, which the flow's constraint check accepts for a spare flop's pin
on its island's tie net and for nothing else. QN is open, so no control output
sees their unknown state, and the scan shift and four-state checks are
unchanged.

Names and placement
~~~~~~~~~~~~~~~~~~~

Every spare is ``spare_r<row>c<column>_<kind>``, row and column being its
tile's, so a change finds them by query (``get_cells spare_*``, the kind by
suffix, the island by ``r<row>c<column>``). The ties answer the same query and
are counted with the spares. The place stage makes them after global
placement and the scan chains, so neither moves for them, beside the island's
anchor. Detailed placement legalizes them with the rest, and they are then
fixed in place (FIRM), so no later stage moves them. The rest of the flow
(clock trees, routing, hold trim, final timing) runs as before.

Distance bound
~~~~~~~~~~~~~~

An ECO net joins a logic cell and a spare. Of length d (Manhattan), it adds
0.173 fF and 32.3 ohm per um (the flow's signal wire figures). Driven by an x1
output of 6.53 ps/fF at SS (AO21x1 rising, the weakest spare; NAND2x1 6.46),
it adds

  t(d) = 6.53 x 0.173 d + 0.5 x 0.0323 x 0.173 d^2 = 1.13 d + 0.0028 d^2 ps.

The top signs off at +63.5 ps of setup at SS (release 1.4) against a target of
+25 ps, which leaves 38.5 ps. A single ECO net stays within it up to 31.6 um
(t(30) = 36.4 ps), so the top's bound is 30 um, and a partition's 20 um adds
23.7 ps. These bounds limit reach, wire and pin load. They are not a timing
guarantee for every fix: a fix that goes out to a spare and back adds the
spare's own delay and two nets, t_gate + 2 t(d), about 101 ps for the
``ao21`` at 30 um and 76 ps at 20 um. Such a fix on a path with less slack
above its target takes a nearer island, or is not a metal-only fix. The spare
report gives this figure for every kind at its farthest measured distance.

The bound is measured from the centre of every logic cell of the level (every
standard cell but spares, taps, fill and decap, clock and hold buffers
included) to the centre of the nearest spare of each gate kind, at most
30 um at the top and 20 um in a partition. For a flop kind it is measured
from each register of its clock.

Share and cost
~~~~~~~~~~~~~~

Spares are about 1% of each level's logic cells and at most 2%: 21 islands of
a partition hold 215 cells of about 14,000 (1.5%, 24 um2, which takes its
placed utilization from 57.6% to 58.0%), and 164 islands at the top hold
1,585 of about 100,300 (1.6%). Their leakage at TT is all they add to
power, since no clock reaches a spare flop until a fix uses it.

Reset value of ``release_gap``
------------------------------

The reset value of ``release_gap`` is 101 from release 1.4 on, and was 32 in
releases 1.0 to 1.3, so that an output enabled without a pacing write is paced
for its 100G port. Nothing else changed, the register map and every other
reset value included. Release 1.4 made the change as ECO 1, a metal and cell
edit of release 1.3's routed top that changed 8 gates in place and added 4,
signed off at release 1.4 and rebuilt from its commit. From release 1.5 the
RTL, the reference model and the testbench hold the change themselves, as an
RTL change after freeze whose reason is ECO 1, and both levels are laid out
again from them. The testbench reads 101 at every output after every core
reset (the first, one alone, one in mid-traffic, and one with a read of
``release_gap`` offered during the reset and taken in the first ready cycle),
checks the first releases of an output enabled without a pacing write against
ceil(101 n / 16), and checks outputs enabled before and after a
``release_gap`` write. Every run that measures a rate writes the pacing it
measures at and prints it. A reset value of 102 in the RTL is a fault of the
top's sign-off that the testbench must catch.
