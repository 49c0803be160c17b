Kudu-EDF interface
==================

``kudu_edf`` takes 64-bit descriptors from eight ingress links, gives each a
deadline from its class budget and the time bus, and releases it on one of
eight egress ports earliest deadline first. A descriptor whose deadline has
passed is dropped and counted instead of being sent. Settings and drop counters
are reached over AXI4-Lite.

Internal units and edges are named only where they decide an outcome at the
ports. Edges are rising edges, and edge n+1 is the next edge of the same clock.


Clocks and ports
----------------

====================  ==========  ============================================
Clock                 Frequency   Relation
====================  ==========  ============================================
``core_clk``          937.5 MHz   Descriptor path, egress, time, settings and counters
``cfg_clk``           468.75 MHz  ``core_clk`` divided by two, each rising edge on a ``core_clk`` rising edge
``pipe_clk_N``        781.25 MHz  Ingress link N, asynchronous to every other clock
``scan_clk``          100 MHz     Scan shift only
====================  ==========  ============================================

N is the link or output number, 0 to 7. Every output is driven from a
register, but for the AXI4-Lite ready and response valid signals: each ready
is its flop gated by the register file's synchronized reset, and
``axi_bvalid`` and ``axi_rvalid`` are their flops gated by ``cfg_rst_n``
itself.

=================  ===  =====  ==============  ============================================
Port               Dir  Width  Clock           Meaning
=================  ===  =====  ==============  ============================================
``core_clk``       in   1                      Core clock
``cfg_clk``        in   1                      Configuration clock
``pipe_clk_N``     in   1                      Clock of ingress link N
``scan_clk``       in   1                      Shift clock
``core_rst_n``     in   1      async           Core reset, active low
``cfg_rst_n``      in   1      async           Configuration reset, active low
``pipe_rst_n_N``   in   1      async           Reset of ingress link N, active low
``ing_valid_N``    in   1      ``pipe_clk_N``  Descriptor offered on link N
``ing_ready_N``    out  1      ``pipe_clk_N``  Link N can take a descriptor
``ing_desc_N``     in   64     ``pipe_clk_N``  Offered descriptor
``egr_valid_N``    out  1      ``core_clk``    A descriptor is released on output N
``egr_desc_N``     out  64     ``core_clk``    Released descriptor
``time_now``       in   16     ``core_clk``    Current time in ticks
``axi_*``                      ``cfg_clk``     AXI4-Lite slave, 16-bit byte address, 32-bit data
``scan_mode``      in   1      static          Puts ``scan_clk`` onto every clock root
``scan_en``        in   1      ``scan_clk``    Shift enable and test enable of every clock gate
``scan_in``        in   84     ``scan_clk``    Scan chain inputs
``scan_out``       out  84     ``scan_clk``    Scan chain outputs
=================  ===  =====  ==============  ============================================

The AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata`` and
``axi_rresp``, without ``prot`` signals. In functional operation
``scan_mode`` and ``scan_en`` must be held low.

=====  ========  ==========================================================
Bits   Field     Use
=====  ========  ==========================================================
63:48  deadline  Ignored on ingress, written by the design and carried to egress
47:43  class     Selects one of 32 budgets
42:40  port      Egress port
39:0   data      Carried unchanged
=====  ========  ==========================================================


Time
----

``time_now`` is a tick count that wraps at 2^16. From the release of
``core_rst_n`` on it must hold or advance by one at each ``core_clk`` edge,
and any other change leaves the outcome undefined. The current time at core
edge n is the value ``time_now`` had at edge n-3, and every unit uses it.

A deadline d is before a time t when bit 15 of d - t (modulo 2^16) is set, and
a descriptor is late when its deadline is before the current time. Where two
compared deadlines are exactly 2^15 apart, an arbiter takes the lower-numbered
input as earlier.


Descriptor path
---------------

A descriptor is transferred on link N at a ``pipe_clk_N`` edge at which
``ing_valid_N`` and ``ing_ready_N`` are both high. ``ing_ready_N`` never depends
on ``ing_valid_N``. Outside reset it stays high while ``pipe_clk_N`` is slower
than ``core_clk``, as at the specified 781.25 and 937.5 MHz, because the
16-entry intake FIFO drains one descriptor per ``core_clk`` cycle and nothing
behind it stalls, so a link takes one descriptor per ``pipe_clk_N`` cycle.

The descriptor becomes visible at the intake FIFO's read side at edge E0. A
partition's clock is gated while it is idle and restarted by a transfer on its
link, so E0 depends on whether the clock was running. E0 is counted in
``core_clk`` edges after the transfer.

=========  ==========  ==========================================================
Partition  E0          Condition
=========  ==========  ==========================================================
running    2nd         Another descriptor was transferred on the link 4 to 6 ``core_clk`` cycles earlier.
gated      5th         In the last 64 ``core_clk`` cycles nothing was transferred on the link, no register of the partition was accessed and no reset was asserted or released, and every descriptor that the link took has been released or dropped.
either     2nd to 5th  Otherwise.
=========  ==========  ==========================================================

These edges hold for a transfer at least 200 ps from every ``core_clk`` edge at
the ports. A transfer closer to a ``core_clk`` edge can become visible one edge
later, because the synchronizer then resolves either way.

The partition reads it at E1 and writes at E2

  deadline = current time at E2 + budget[class] (modulo 2^16),

with the budget of its partition as it stood before E2. At E3 it is written
into its partition's staging FIFO for its port field. A staging FIFO holds 8
descriptors, and a descriptor that finds 8 there at E3, counting one leaving at
E3, is dropped and counted in the staging drop counter. Descriptors leave a
staging FIFO in arrival order.

After a gated partition restarts, several descriptors can become visible at
the same E0. They are read one per edge in transfer order, and the later edges
of each count from its own read edge, its E1.

Each partition sends at most one descriptor per core cycle, at E4 without
contention. It picks the earliest deadline among the heads of its staging
FIFOs whose output holds a credit. Equal deadlines rotate, so after a send to
output g, output g+1 comes first (output 0 after a core reset). When no head
compares earliest (deadlines more than 2^15 apart), the head first in rotation
is sent.

Each output takes one descriptor every second core cycle, the earliest
deadline among the eight partitions' heads. Equal deadlines go to the
partition granted least recently (the lower-numbered one after a core reset),
which also wins when no head compares earliest. Between the staging FIFO and
the calendar nothing is dropped or stalls, so a congested output never slows
traffic to another output.


Filing
------

Each output files what it takes in a calendar of 32 buckets of 8 entries.
Bucket b holds deadlines d with (d >> s) mod 32 = b, where s is the output's
``bucket_shift``. A bucket spans 2^s ticks, and the current bucket is that of
the current time. A taken descriptor is checked at its filing decision edge in
this order, and the first rule that applies decides. Here now is the current
time at that edge.

==========  ===============  ==============================================================
Outcome     Counter          Condition
==========  ===============  ==============================================================
dropped     disabled drop    The output is disabled.
dropped     late drop        The deadline is before now.
dropped     overflow drop    (d >> s) - (now >> s), modulo 2^(16-s), is 32 or more.
dropped     overflow drop    The bucket holds 8 entries, counting one released at that edge.
filed                        Otherwise, at the tail of its bucket, by an SRAM write at the next edge
==========  ===============  ==============================================================

Without contention the SRAM write is at E8 or E9 while the output's calendar
runs. A calendar alternates write and read edges, and an idle calendar keeps
its phase and starts one edge late, so a descriptor that reaches an idle output
is written at E9 or E10.

After a core reset the first descriptor that an output takes is written at E9
if filed. Each event below moves this write by one edge, to E10, and a second
one moves it back to E9. An access lands at the core edge on K+2, as given
under Configuration.

=========================================  ======================================
Event at the output                        Moves the write when
=========================================  ======================================
write of 0 to one of its drop counters     it lands before E4, at E5 or at E6
``bucket_shift`` value applied             it is applied before E4
any other access to its registers          it lands at E4, E5 or E6
=========================================  ======================================

The calendar changes phase at every edge at which its clock runs while it has
work. Each access keeps its clock running at the landing edge and the next
two. A counter clear gives it work at the edge after the landing edge, an
applied ``bucket_shift`` at the edge at which it applies, and the descriptor
from E6 on.

When the current bucket advances, the bucket just left expires. Every entry in
it is late, is counted in the late drop counter at that edge and is removed.
Since an expired bucket's deadlines are all before the current time, no entry
is counted late early.


Release
-------

An enabled output releases whenever its pacing allows and its calendar holds
an entry. It releases the oldest entry of the earliest non-empty bucket,
counting from the current bucket. At the release edge the entry is checked
once more, and if late it is dropped and counted in the late drop counter
instead of being sent. A late drop waits for the pacing and uses up the gap.

Pacing is set by ``release_gap`` in sixteenths of a core cycle. Each release
uses the value in use at its own edge, and a write that lands at that edge
applies from the next release. Let g be the larger of that value and 32. The
next release comes at least floor(g / 16) cycles later, and while the
calendar holds entries the mean spacing is g / 16 cycles (101 gives 6.3125
cycles, a 100G port). An output that has released nothing for ceil(g / 16)
cycles releases at once, and a burst never follows an idle period.

From release 1.4 on, a core reset sets ``release_gap`` of every output to
101, so an output that software enables without writing its pacing releases
on average no faster than a 100G port. Its pacing is ready after the reset,
so its first release is not held. Under a backlog, release n after the first comes exactly
ceil(101 n / 16) cycles after it. Each period of 101 cycles then holds 16
spacings, 7, 6, 6 five times over and a last 6, so the 17th release comes 101
cycles after the first, and no 1,000 consecutive core cycles hold more than
159 releases. Over a short window the output can run one release ahead of the
mean. Once idle for 7 cycles it releases at once. Releases 1.0 to 1.3 reset
``release_gap`` to 32, which gives 2 cycles between releases and up to 500 in
1,000 cycles. A ``cfg_rst_n`` alone keeps the value in use.

Entries of one bucket leave in filing order, so release order can differ from
deadline order by less than 2^s ticks. Of two descriptors of one link to one
output, the one transferred first leaves first unless the later one has an
earlier deadline. Because a staging FIFO keeps arrival order, a
short-budget descriptor can wait behind long-budget ones for the same output.
Let B and b be the largest and smallest budgets of the classes sent to an
output. If descriptor X leaves it after descriptor Y, and X was transferred
before Y was released, then deadline(Y) - deadline(X) is at most
(B - b) + 2^s ticks.

``egr_valid_N`` rises one core edge after the release edge and is high for
exactly one cycle per released descriptor. ``egr_desc_N`` carries the
descriptor, with bits 63:48 replaced by its deadline, and holds it while
``egr_valid_N`` is low. Its value before the first release after a core reset
is not defined. If ``egr_valid_N`` rises at edge n, the deadline is not before
the value ``time_now`` had at edge n-4. Egress has no ready.

An enabled output whose calendar is empty and whose pacing is ready raises
``egr_valid_N`` 4 core edges after the SRAM write. An idle path, to such an
output that has released nothing for ceil(g / 16) cycles, takes at most 23
core cycles from ingress transfer to ``egr_valid_N``. A descriptor that
reaches the calendar sooner after a release waits for the pacing as well,
which at the reset value of 101 can add up to 3 cycles.


Conservation
------------

Every descriptor transferred on ingress is released once on the port of its
port field, or counted in the staging drop counter of its partition, or
counted in the disabled, late or overflow drop counter of its output, or
discarded by a reset. A reset discards only descriptors that a link took
before the logic behind it entered reset, since no link takes one while that
logic is in reset: those in link N's intake FIFO at a pipe reset of link N,
and every descriptor in flight at a core reset. Once ingress stops and the current time has moved more
than 32 x 2^s ticks past the last deadline, the sum is exact unless a counter
has saturated.


Configuration
-------------

The register file handles one AXI4-Lite transaction at a time and ignores
address bits 1:0. K is the ``cfg_clk`` edge at which an address handshake
completes, and a core edge is named by the ``cfg_clk`` edge it coincides with.

===============================  ============================================================
Event                            Timing
===============================  ============================================================
``axi_awready``, ``axi_wready``  High for exactly one cycle. It rises at the first ``cfg_clk`` edge that samples ``axi_awvalid`` and ``axi_wvalid`` both high while the register file is idle and the core side is out of reset. An address without its data is not taken and does not hold back a read.
``axi_arready``                  High for exactly one cycle. It rises at the first ``cfg_clk`` edge that samples ``axi_arvalid`` high while the register file is idle and the core side is out of reset, unless that edge also samples a complete write, which goes first.
``axi_bvalid``                   Rises at K, held until ``axi_bready``.
``axi_rvalid``                   Rises at K+4 for every read, held until ``axi_rready``.
Next ready                       One edge after the response handshake at the earliest, so at most one write per 3 cycles and one read per 7.
Write lands                      Output registers at the core edge on K+2, partition registers one core edge later.
Value read                       Output registers as they stood just before the core edge on K+2, where a drop counter holds the events dated up to the core edge on K+1. Partition registers as they stood just after that edge.
===============================  ============================================================

A write therefore lands before any later transaction is carried out, and a
read offered together with a write returns the written value.

A write with ``axi_wstrb`` other than ``4'b1111``, a write to a status
register, and any access outside the map get SLVERR (``2'b10``) and have no
effect, and such a read returns 0. Every other access gets OKAY, including
writes of values that a register does not keep. p is the partition and o the
output, each 0 to 7. A core reset loads the reset values, and bits outside a
field read 0.

=======================  ======================  ==========  =====  ======================
Byte address             Register                Bits        Reset  Access
=======================  ======================  ==========  =====  ======================
0x0000 + 0x100 p + 4 c   budget of class c       15:0        0      read-write
0x0080 + 0x100 p         staging drop counter    31:0        0      read, write 0 to clear
0x0800 + 0x20 o          control                 0           0      read-write
0x0804 + 0x20 o          ``bucket_shift``        3:0         0      read-write
0x0808 + 0x20 o          ``release_gap``         11:0        101    read-write
0x080C + 0x20 o          late drop counter       31:0        0      read, write 0 to clear
0x0810 + 0x20 o          overflow drop counter   31:0        0      read, write 0 to clear
0x0814 + 0x20 o          disabled drop counter   31:0        0      read, write 0 to clear
0x0818 + 0x20 o          status                  12:4, 1, 0  0x1    read only
=======================  ======================  ==========  =====  ======================

=================  ==============================================================
Register           Behaviour
=================  ==============================================================
budget             Stored as written. The design does not check the software rules.
control            Bit 0 enables the output. From the edge after the write lands, a disabled output reads and releases nothing, and the entry chosen for release goes back to its bucket. It still takes what the partitions send, returns their credits and drops it with a count. Filed entries expire with their buckets. Once the output is enabled again, its first release comes 4 or 5 core edges after the write lands, or later if the pacing holds it.
``bucket_shift``   Bits above 3:0 are ignored, and a field value above 10 stores 10. A written value is pending from the edge at which the write lands, and a later write replaces it. It applies at the first later edge at which the output is disabled and its calendar empty, so a write to an idle output applies one core edge after it lands. A read returns the value in use.
``release_gap``    Stored and read back as written. Values below 32 act as 32. The reset value is 101, and 32 in releases 1.0 to 1.3. A read in the first ready cycle after a core reset returns 101.
counters           32 bits, stopping at ``0xFFFFFFFF``. A write of 0 clears and other values are ignored. After a clear an output counter holds the events from the core edge on K+2 on, and the staging drop counter those from the core edge after it. An event is dated at the filing decision edge for a drop at filing, at the expiry edge, at the release edge for a late drop at release, and at E3 for a staging drop. The late drop counter can gain several counts at one edge.
status             Bit 0 is set while no entry is filed and no descriptor is between its filing decision and its SRAM write, bit 1 while a ``bucket_shift`` write is pending. Bits 12:4 give the number of filed entries (0 to 256), one chosen for release included.
=================  ==============================================================


Requests that meet
------------------

==================================  ===============================================================
Case                                Outcome
==================================  ===============================================================
Budget write and lookup             A lookup of that class at the landing edge uses the old budget, later lookups the new one. A descriptor transferred after the write response handshake uses the new one.
Enable write and filing decision    The enable value before the landing edge decides.
Expiry and filing decision          A descriptor decided at the edge at which its bucket index expires is filed alone in that index, now the farthest bucket.
Expiry and SRAM write               An entry whose SRAM write falls on the expiry edge of its bucket is counted late by the expiry.
Expiry and chosen entry             An entry chosen for release from the expiring bucket is given up and counted once, by the expiry, even if released at that edge. The next entry is released by the 5th core edge after the expiry, or as soon as the pacing allows if that is later, unless its own bucket expires first.
Filing ahead of the chosen entry    At the SRAM write of an entry into an earlier bucket than the chosen entry, the earlier entry becomes the chosen entry and is taken from the write data, so no release is lost. The entry it replaces can still be released at that edge. Otherwise it returns to its bucket and is read again.
Filing, expiry and release          All take effect at one edge together. Filing never stalls.
Two partitions to one output        Both are taken, earliest deadline first, one every second cycle.
Equal deadlines                     One link to one output: transfer order. Different links: least recently granted partition first. One calendar: filing order.
==================================  ===============================================================


Software rules
--------------

Every budget must be below 12,288 ticks (2^14 - 2^12), so that waiting
deadlines stay within 2^15 of each other. For every output o that a class can
reach, its budget plus 10 must be below 31 x 2^s(o) ticks, with s(o) the
``bucket_shift`` of o, so that every filing falls inside the calendar. The
first rule binds at ``bucket_shift`` 9 and 10, the second at 8 and below. If
software breaks them, the design still never stalls and conservation holds, but
release order and which counter takes a drop are not defined.


Resets
------

Each reset is asserted asynchronously, and its assertion and release are both
synchronized to its domain. Only ``axi_bvalid`` and ``axi_rvalid`` also follow
the fall of ``cfg_rst_n`` at once. A reset must be held low for at least 8
cycles of its own clock and 8 ``core_clk`` cycles. No port accepts a transfer
while logic behind it is in reset. ``ing_ready_N`` stays low while either half
of link N's intake FIFO is in reset and until each half has seen the other
leave it. A core reset closes every link first and resets the core logic 6
core cycles later, which covers a link whose ``pipe_clk_N`` runs at 0.6 times
the ``core_clk`` frequency (562.5 MHz at the nominal ``core_clk``). Every
``pipe_clk_N`` must run at that frequency or faster, and must run through a
core reset until ``ing_ready_N`` is low, unless link N is held in its pipe
reset while its clock is stopped. The AXI ready signals stay low while the
register file or the core logic is in reset. ``cfg_rst_n`` is the AXI4-Lite
interface's reset, so the master must be reset with it and drive its valids
low from the fall.

================  ===============================================================
Reset alone       Effect
================  ===============================================================
``pipe_rst_n_N``  Link N's intake FIFO is emptied without a count. Descriptors already read into the core domain carry on, and nothing else is affected.
``core_rst_n``    Every link is closed first, and its intake FIFO is then emptied as for its own pipe reset. Both levels' core logic resets together, so every FIFO, crosspoint and calendar is emptied without a count, settings and counters take their reset values, and a configuration write in flight is undone.
``cfg_rst_n``     Only the register file is reset. Settings, counters and traffic are kept.
================  ===============================================================

=====================================  ===============================================================
Event                                  Timing
=====================================  ===============================================================
``pipe_rst_n_N`` falls                 ``ing_ready_N`` is low from the 3rd ``pipe_clk_N`` edge. Descriptors transferred more than 8 ``pipe_clk_N`` cycles before the fall are delivered. Of the later ones, those delivered are a prefix in transfer order and the rest are discarded.
``core_rst_n`` falls                   Let C be the 4th ``core_clk`` edge after the fall, or the 5th when the fall lies within 200 ps of a ``core_clk`` edge. ``ing_ready_N`` is low from the 3rd ``pipe_clk_N`` edge after C, or the 4th when C lies within 200 ps of a ``pipe_clk_N`` edge. The core logic of both levels enters reset at C+7 and runs normally until then, so ``egr_valid_N`` can rise up to C+6 and is low from C+7, until traffic sent after the reset is released. ``egr_desc_N`` is not defined from C+7. A descriptor taken before its link closed comes out on ``egr_valid_N`` by C+6, or is emptied by the reset without a count.
``cfg_rst_n`` falls                    ``axi_bvalid`` and ``axi_rvalid`` are low from the fall until the reset ends, so a response not taken before the fall is dropped. Let R be the 2nd ``cfg_clk`` edge after the fall. The ready signals are low from R and the register file clears at R+1. A transaction whose handshake completed by R is carried out in the core. Other transactions are abandoned and must be offered again.
Transaction near a core reset          A read whose handshake completes at cfg edge K is answered SLVERR with data 0 if ``core_rst_n`` falls after K-2 and before K+2. A write is answered SLVERR if it falls after K-2 and before K-1. Such a transaction has no effect. Any other transaction gets its normal response, a read returning the value from before the reset, and the reset undoes a write. No handshake completes after the 2nd ``cfg_clk`` edge following the fall until the reset ends. A transaction offered during the reset waits and is then taken normally.
Last reset behind link N released      ``ing_ready_N`` rises within 16 ``pipe_clk_N`` cycles, once the core logic behind the link is out of reset. A transfer in its first high cycle is taken.
``pipe_rst_n_N`` rises alone           Let P be the 3rd ``pipe_clk_N`` edge after the rise and C the 3rd ``core_clk`` edge after P. ``ing_ready_N`` rises at the 3rd ``pipe_clk_N`` edge after C, at most 8 ``pipe_clk_N`` cycles after the rise at the nominal clocks. This holds when P lies at least 200 ps from every ``core_clk`` edge and C at least 200 ps from every ``pipe_clk_N`` edge. Closer edges can add one cycle at each of the two crossings.
``cfg_rst_n`` or ``core_rst_n`` rises  Ready rises at the 3rd ``cfg_clk`` edge after ``cfg_rst_n`` or ``core_rst_n`` rises, whichever is later, for a transaction offered before it. A transaction offered in the first ready cycle is carried out.
=====================================  ===============================================================


Throughput
----------

The workload run measures these figures with ``bucket_shift`` 5,
``release_gap`` 32 and budgets spread over the buckets, and prints each as
``FIGURE name value``. It writes ``release_gap`` 32 on every output before
each measurement window starts, since at the reset value of 101 an output
reads out at most 159 entries in 1,000 cycles, and prints the pacing that
it measures at.

========================  ========  ===============================================================
Figure                    Required  Definition
========================  ========  ===============================================================
``admits_per_kcycle``     1,000     Fewest ingress transfers of any link in 1,000 consecutive ``pipe_clk_N`` cycles of back-to-back offers
``enqueues_per_kcycle``   500       Fewest descriptors taken by any calendar (filed or dropped at filing) in 1,000 consecutive core cycles of saturated traffic, one-to-one traffic included
``dequeues_per_kcycle``   500       Fewest entries read out of any calendar (released or dropped at release) in 1,000 consecutive core cycles in which every calendar holds entries
========================  ========  ===============================================================


Test mode
---------

Scan shift runs with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` puts
``scan_clk`` onto the roots of ``core_clk``, ``cfg_clk`` and every
``pipe_clk_N``, and ``scan_en`` opens every clock gate. Chain 8p + c of the 84
is chain c of partition p (p and c 0 to 7), with chains 0 to 5 of a partition
on ``core_clk`` and 6 and 7 on ``pipe_clk``. Chains 64 to 82 hold the top's
``core_clk`` flops and chain 83 its ``cfg_clk`` flops. No chain holds more than 1,000 flops, and each build's scan
insertion report gives the lengths.
