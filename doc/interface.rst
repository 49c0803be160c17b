Kudu-EDF interface
==================

``kudu_edf`` takes 64-bit descriptors from eight ingress pipelines, gives each
a deadline from its class budget and the time bus, and releases it on one of
eight egress ports earliest deadline first. A descriptor whose deadline has
passed is dropped and counted instead of being sent. Settings and drop counters
are reached over AXI4-Lite.

Internal units are named below only where they decide an outcome at the
ports.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 937.5 MHz
     - Clocks the descriptor path, egress, the time bus and every setting
       and counter.
   * - ``cfg_clk``
     - 468.75 MHz
     - ``core_clk`` divided by two. Its rising edges coincide with every
       second rising edge of ``core_clk`` at the ports.
   * - ``pipe_clk_0`` to ``pipe_clk_7``
     - 781.25 MHz
     - One per ingress link. Asynchronous to each other and to every other
       clock.
   * - ``scan_clk``
     - 100 MHz
     - Scan shift only.


Ports
-----

In the table N is the link or output number, 0 to 7. Every output is driven
from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock.
   * - ``pipe_clk_N``
     - in
     - 1
     -
     - Clock of ingress link N.
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration reset, active low.
   * - ``pipe_rst_n_N``
     - in
     - 1
     - async
     - Reset of ingress link N, active low.
   * - ``ing_valid_N``
     - in
     - 1
     - ``pipe_clk_N``
     - Descriptor offered on link N.
   * - ``ing_ready_N``
     - out
     - 1
     - ``pipe_clk_N``
     - Link N can take a descriptor.
   * - ``ing_desc_N``
     - in
     - 64
     - ``pipe_clk_N``
     - Offered descriptor.
   * - ``egr_valid_N``
     - out
     - 1
     - ``core_clk``
     - A descriptor is released on output N in this cycle.
   * - ``egr_desc_N``
     - out
     - 64
     - ``core_clk``
     - Released descriptor.
   * - ``time_now``
     - in
     - 16
     - ``core_clk``
     - Current time in ticks.
   * - ``axi_awvalid``
     - in
     - 1
     - ``cfg_clk``
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - ``cfg_clk``
     - Write address ready.
   * - ``axi_awaddr``
     - in
     - 16
     - ``cfg_clk``
     - Write byte address.
   * - ``axi_wvalid``
     - in
     - 1
     - ``cfg_clk``
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - ``cfg_clk``
     - Write data ready.
   * - ``axi_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Write byte strobes.
   * - ``axi_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - ``cfg_clk``
     - Write response ready.
   * - ``axi_bresp``
     - out
     - 2
     - ``cfg_clk``
     - Write response.
   * - ``axi_arvalid``
     - in
     - 1
     - ``cfg_clk``
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - ``cfg_clk``
     - Read address ready.
   * - ``axi_araddr``
     - in
     - 16
     - ``cfg_clk``
     - Read byte address.
   * - ``axi_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - ``cfg_clk``
     - Read data ready.
   * - ``axi_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data.
   * - ``axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - Read response.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` onto every clock root.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 80
     - ``scan_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 80
     - ``scan_clk``
     - Scan chain outputs.

The AXI4-Lite port has no ``prot`` signals. In functional operation
``scan_mode`` and ``scan_en`` must be held low. ``scan_in`` is then ignored and
``scan_out`` has no defined value.


Descriptor format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 63:48
     - deadline
     - Ignored on ingress. Written by the design and carried to egress.
   * - 47:43
     - class
     - Selects one of 32 budgets.
   * - 42:40
     - port
     - Egress port, 0 to 7.
   * - 39:0
     - data
     - Carried unchanged.

A released descriptor is the ingress descriptor with bits 63:48 replaced by its
deadline.


Time
----

``time_now`` is a tick count that wraps at 2^16. From the release of
``core_rst_n`` on it must either hold its value or advance by one (modulo 2^16)
at each ``core_clk`` edge. Any other change breaks the calendar's bucket
rotation and its outcome is not defined. The value at reset release is free.

The design samples ``time_now`` through a fixed pipeline, so every unit sees
the same value in the same cycle, at most 4 core cycles behind the port. This
sampled value is called the current time below.

Deadlines are compared modulo 2^16. A deadline ``d`` is before a time ``t`` when
bit 15 of ``d - t`` (modulo 2^16) is set. A descriptor is late when its deadline
is before the current time. A deadline equal to the current time is not late.


Ingress
-------

A descriptor is transferred on link N at a rising edge of ``pipe_clk_N`` at
which ``ing_valid_N`` and ``ing_ready_N`` are both high. ``ing_desc_N`` is
sampled only at such an edge. ``ing_ready_N`` never depends on ``ing_valid_N``
in the same cycle, and the offer may be withdrawn before it is taken.

Outside reset ``ing_ready_N`` stays high. The intake FIFO (16 entries) drains
one descriptor per ``core_clk`` cycle, which is faster than ingress can fill it,
and nothing behind it stalls. A link therefore takes one descriptor at every
``pipe_clk_N`` edge for as long as it is offered.


Deadline assignment
-------------------

Each descriptor gets deadline = t + budget[class] modulo 2^16, where
budget[class] is the budget of its class in the partition of its link and t is
the current time at the lookup. Seen at the ports, t is a value that
``time_now`` held at a ``core_clk`` edge from 4 cycles before the ingress
transfer to 8 cycles after it.

Descriptors of one link are looked up in the order they were transferred.


Routing to an output
--------------------

Each partition keeps a staging FIFO of 6 descriptors for every output. A
descriptor is written into the staging FIFO of its port field, or dropped and
counted in the partition's staging drop counter when that FIFO is full.
Descriptors leave one staging FIFO in the order they entered it.

Each partition sends at most one descriptor per core cycle to the outputs,
choosing the earliest deadline among the heads of its staging FIFOs whose
output has room for it (a credit). Equal deadlines are served in a rotating order of outputs.

Each output merges the descriptors sent to it by the eight partitions and takes
one of them every second core cycle, choosing the earliest deadline among the
eight heads. Equal deadlines are served in a rotating order of partitions, so
the order of two descriptors with equal deadlines from different partitions is
free. When two partitions send to one output, both are taken and none is lost.
Between ingress and the calendar a descriptor is dropped only at a full
staging FIFO, so a congested output never slows traffic to another output.


Filing and drops
----------------

Each output files what it takes in a calendar of 32 buckets of 8 entries.
Bucket b holds deadlines ``d`` with ``(d >> s) mod 32 = b``, where s is the
output's ``bucket_shift``. A bucket therefore spans 2^s ticks and the calendar
32 x 2^s ticks. The current bucket is the one of the current time.

A taken descriptor is checked in this order, and the first rule that applies
decides its outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Condition at filing
     - Outcome
     - Counter
   * - Output disabled
     - dropped
     - disabled drop counter of the output
   * - Deadline before the current time
     - dropped
     - late drop counter of the output
   * - ``(d >> s) - (now >> s)``, modulo 2^(16-s), is 32 or more
     - dropped
     - overflow drop counter of the output
   * - Bucket of the deadline holds 8 entries
     - dropped
     - overflow drop counter of the output
   * - Otherwise
     - filed at the tail of its bucket
     -

Here ``now`` is the current time at filing. Without contention and with s of 9
or less, a budget from 32 x 2^s + 10 to 32,767 ticks is always counted as an
overflow. A budget that keeps the software rules below never reaches the
horizon.

When the current bucket advances, the bucket just left has expired. Every entry
still filed in it is late and is counted in the late drop counter in that
cycle, and the bucket is emptied. An entry already chosen for release is not
counted at expiry. It is checked at release instead, so no entry is counted
twice. An entry is never counted as late before its deadline is before the
current time.


Release and pacing
------------------

An enabled output releases whenever its pacing allows and its calendar holds an
entry. A release is not held back until the deadline approaches. The entry
released is the head of the earliest non-empty bucket at or after the current
bucket. At release the entry is checked once more. If it is late it is dropped
and counted in the late drop counter, and nothing is sent in that cycle.

Releases are paced by ``release_gap`` in sixteenths of a core cycle. Let g be
the larger of ``release_gap`` and 32. Two releases of one output are never
fewer than floor(g / 16) core cycles apart, and while the calendar holds
entries the mean spacing is g / 16 core cycles. A value of 101 (6.3125 cycles)
matches a 100G port. Pacing does not hold back the first release after an
output has been idle for ceil(g / 16) cycles or more, and a burst never follows
an idle period.


Release order
-------------

An output releases earliest deadline first to the resolution of one bucket.
Of two entries filed in its calendar at the same time, the one in the earlier
bucket leaves first. Entries of one bucket leave in the order they were filed,
so two released descriptors can differ from deadline order by less than 2^s
ticks. Equal deadlines leave in filing order.

Because a staging FIFO keeps arrival order, a short-budget descriptor can wait
behind long-budget descriptors for the same output while other partitions'
later deadlines are filed. Under incast this inverts the release order by at
most the largest budget difference between the classes sent to that output.
Let B be the largest budget and b the smallest among those classes. If
descriptor X leaves an output after descriptor Y, and X was transferred on
ingress before Y was released, then ``deadline(Y) - deadline(X)`` is (B - b) + 2^s ticks. Descriptors of one link to one output are filed in the
order they were transferred.


Egress
------

``egr_valid_N`` is high for exactly one ``core_clk`` cycle per released
descriptor, and ``egr_desc_N`` carries that descriptor in the same cycle.
Egress has no ready, so the receiver must take every descriptor.
``egr_desc_N`` holds its last value while ``egr_valid_N`` is low. Its value
before the first release after a core reset is not defined.

No released descriptor has a deadline before the value ``time_now`` held 8
core cycles before its ``egr_valid_N`` cycle.


Conservation
------------

Every descriptor transferred on ingress, and not discarded by a reset, ends in
exactly one of these ways:

* released once on the egress port of its port field,
* counted in the staging drop counter of its partition,
* counted in the disabled, late or overflow drop counter of its output.

Until then it is held in the design. Once ingress stops and the current time
has moved more than 32 x 2^s ticks past the last deadline, nothing is held
and the sum above is exact. Each drop counter counts one per descriptor until
it saturates.


Latency
-------

Without contention a descriptor is written into its calendar no later than 10
core edges after the edge at which it becomes visible at the read side of the
intake FIFO. It becomes visible there 2 or 3 ``core_clk`` edges after its
ingress transfer, depending on the synchronizer.

An enabled, idle output with an empty calendar releases a filed descriptor on
``egr_valid_N`` no later than 10 core edges after its calendar write, so an
idle path takes at most 23 core cycles from ingress transfer to egress. A busy
output releases in the order and at the pace given above.


Configuration
-------------

Transfers
~~~~~~~~~

The register file is an AXI4-Lite slave with 32-bit data on ``cfg_clk``. It
handles one transaction at a time. A write address and its write data are
taken together, so ``axi_awready`` and ``axi_wready`` rise in the same cycle and
only when both ``axi_awvalid`` and ``axi_wvalid`` are high. While a transaction
is outstanding, up to and including the cycle of its response handshake, no
new address is taken. When a read and a write are offered in the same cycle the
write is taken first. Bits 1:0 of the address are ignored.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Timing
   * - Read response (``axi_rvalid``)
     - A fixed number of ``cfg_clk`` cycles after the read address handshake,
       at most 8 and the same for every mapped address.
   * - Write response (``axi_bvalid``)
     - At most 8 ``cfg_clk`` cycles after the write handshake.
   * - Write effect in the unit
     - At one ``core_clk`` edge between the write handshake and the
       write response.
   * - Value returned by a read
     - The register's value at one ``core_clk`` edge between the read
       address handshake and the read response.
   * - Unmapped or refused access
     - Answered within the same bounds.

A response is held until the master takes it.

Responses
~~~~~~~~~

Every response is OKAY (``2'b00``) or SLVERR (``2'b10``). These accesses get
SLVERR and have no effect:

* a write with ``axi_wstrb`` other than ``4'b1111``,
* a write to a status register,
* a read or write of an address not in the map (``axi_rdata`` is 0).

Writes of values that a register does not keep (a non-zero value to a counter,
bits outside a field) get OKAY.

Address map
~~~~~~~~~~~

Addresses are byte addresses on ``axi_awaddr`` and ``axi_araddr``. p is the
partition (ingress link) and o the output, each 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 12 24

   * - Address
     - Register
     - Bits
     - Reset
     - Access
   * - 0x0000 + 0x100 p + 4 c
     - budget of class c (0 to 31)
     - 15:0
     - 0
     - read-write
   * - 0x0080 + 0x100 p
     - staging drop counter
     - 31:0
     - 0
     - read, write 0 to clear
   * - 0x0800 + 0x20 o
     - control (bit 0 enable)
     - 0
     - 0
     - read-write
   * - 0x0804 + 0x20 o
     - ``bucket_shift``
     - 3:0
     - 0
     - read-write
   * - 0x0808 + 0x20 o
     - ``release_gap``
     - 11:0
     - 32
     - read-write
   * - 0x080C + 0x20 o
     - late drop counter
     - 31:0
     - 0
     - read, write 0 to clear
   * - 0x0810 + 0x20 o
     - overflow drop counter
     - 31:0
     - 0
     - read, write 0 to clear
   * - 0x0814 + 0x20 o
     - disabled drop counter
     - 31:0
     - 0
     - read, write 0 to clear
   * - 0x0818 + 0x20 o
     - status
     - 12:4, 1, 0
     - 0x1
     - read only

Every other address is unmapped. Bits outside the fields read 0 and are
ignored on writes. The reset values are loaded by a core reset.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Behaviour
   * - budget
     - Stores bits 15:0 as written. The design does not check the software
       rules.
   * - control
     - Bit 0 enables the output. A disabled output still takes what the
       partitions send and returns their credits, and drops it with a count in
       the disabled drop counter. It releases nothing. Entries already filed
       stay filed and expire as their buckets pass. An entry that was chosen
       for release when the output was disabled returns to its bucket. When
       the output is enabled again, release resumes from the earliest
       non-empty bucket at or after the current bucket.
   * - ``bucket_shift``
     - A write of a value above 10 stores 10. The new value is pending until
       the output is disabled and its calendar is empty, and is applied at the
       first edge at which both hold (at once if they already hold). A second
       write while pending replaces the pending value. A read returns the value
       in use.
   * - ``release_gap``
     - Stores bits 11:0 as written and reads back the stored value. Values
       below 32 act as 32.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Calendar empty. Nothing is filed and no entry is chosen for release.
   * - 1
     - A ``bucket_shift`` write is pending.
   * - 12:4
     - Number of entries filed, 0 to 256, an entry chosen for release
       included.

Counters
~~~~~~~~

Every counter is 32 bits and stops at ``0xFFFFFFFF``. A write of 0 clears it,
and a write of any other value is ignored. Drops counted at the edge at which
the clear takes effect are kept, so the counter then reads the number of those
drops (1 for a single drop), and drops at later edges add to it. The late drop
counter can gain several counts in one cycle (an expiring bucket, a late
filing and a late release). The staging drop counter of a partition counts the
drops of all its staging FIFOs.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Counter clear and a drop in the same cycle
     - The drop is kept. The counter reads the drops of that cycle.
   * - Counter at ``0xFFFFFFFF`` and a drop
     - The counter stays at ``0xFFFFFFFF``.
   * - Budget write and a lookup of that class in the same cycle
     - The lookup uses the old budget. Lookups from the next cycle use the
       new one. Seen at the ports, a descriptor transferred after the write
       response uses the new budget, one transferred 8 core cycles or more
       before the write handshake uses the old one, and either is correct
       between.
   * - ``bucket_shift`` write with entries filed or the output enabled
     - Held pending (status bit 1) and applied after the output is disabled
       and has drained. No filed entry is moved or dropped because of it.
   * - Enable cleared with entries filed
     - They are neither released nor dropped early. They expire with their
       buckets and are counted late.
   * - Enable set with entries filed
     - Release resumes from the earliest non-empty bucket at or after the
       current bucket.
   * - Enable write and a descriptor taken in the same cycle
     - The enable value before the write's edge decides for that descriptor.
   * - Bucket expiry and a filing into the expiring index
     - The expiring index is now the farthest bucket. Its old entries are
       counted late and the new entry is filed alone in it.
   * - Bucket expiry and a release choice from the expiring bucket
     - The release choice skips the expiring bucket. An entry already chosen
       from it is checked late at release.
   * - Filing into a bucket earlier than the entry chosen for release
     - The choice is withdrawn and the earlier bucket's head is released
       first.
   * - Back-to-back filings, expiry and release in one cycle
     - All take effect together. Filing never stalls.
   * - AXI read and write to one register in the same cycle
     - The write is taken first. The read returns the value after the write.
   * - Two partitions to one output
     - Both descriptors are taken, earliest deadline first, one every second
       cycle.
   * - Equal deadlines
     - From one link to one output, transfer order. From different links, the
       order is free (rotating priority). In one calendar, filing order.


Software rules on budgets
-------------------------

Two rules keep the deadlines that wait at one time inside the calendar and
within half the time range of each other:

* every budget must be below 12,288 ticks (2^14 - 2^12),
* for every output o that a class can reach, its budget plus 10 must be below
  31 x 2^s(o) ticks, with s(o) the ``bucket_shift`` of o.

The first rule keeps any two waiting deadlines less than 2^15 apart, so that
the modular comparison orders them correctly. The second keeps every filing
inside the horizon despite the 10 cycles from intake to calendar. The first
rule binds at ``bucket_shift`` 9 and 10, and the second at 8 and below.

If software breaks them, the design still never stalls, and conservation still
holds. Release order and which counter takes a drop are then not defined.


Resets
------

Each reset input is asserted asynchronously and its assertion and release are
both synchronized to the clock of its domain. A reset must be held low for at
least 8 cycles of its own clock and at least 8 ``core_clk`` cycles.

No port accepts a transfer while logic behind it is in reset.
``ing_ready_N`` stays low while either half of link N's intake FIFO is in
reset, and until each half has seen the other leave reset. ``axi_awready``,
``axi_wready`` and ``axi_arready`` stay low while the register file or the
core logic is in reset. ``egr_valid_N`` stays low while the core logic is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``pipe_rst_n_N``
     - Both halves of link N's intake FIFO are reset and its contents are
       discarded without a count. Descriptors that have already left the
       FIFO carry on. Budgets, counters, other links and the outputs are not
       affected.
   * - ``core_rst_n``
     - All core logic of both levels returns to reset together. Every intake
       FIFO, staging FIFO, crosspoint and calendar is emptied without a
       count, and every budget, setting and counter returns to its reset
       value. Every link refuses transfers as for its own pipe reset, and AXI
       transfers wait. A transaction outstanding when the core reset takes
       effect is answered with SLVERR (read data 0).
   * - ``cfg_rst_n``
     - Only the register file is reset. Settings and counters keep their
       values and traffic is not affected. A transaction already handed to
       the core logic completes there (a write takes effect) but gets no
       response. A transaction not yet handed over is abandoned without
       effect or response.

Discards and timing at the ports:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Bound
   * - ``ing_ready_N`` falls after ``pipe_rst_n_N`` or ``core_rst_n`` falls
     - Within 10 ``pipe_clk_N`` cycles. Transfers taken in between are
       discarded.
   * - Descriptors that may be discarded by a pipe reset
     - Those transferred from 8 ``pipe_clk_N`` cycles before the reset falls
       onward. Earlier ones carry on as normal. None is delivered twice.
   * - ``ing_ready_N`` rises after the last reset behind link N is released
     - Within 16 ``pipe_clk_N`` cycles. A transfer at the first edge at which
       it is high is taken and delivered.
   * - ``egr_valid_N`` after ``core_rst_n`` falls
     - May still pulse in the first 8 ``core_clk`` cycles for descriptors
       already released, and stays low from then until new traffic after the
       reset is released.
   * - AXI ready signals after the later of ``core_rst_n`` and ``cfg_rst_n``
       is released
     - Within 8 ``cfg_clk`` cycles. A transaction offered in the first cycle
       of readiness is carried out.


Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Definition
     - Required
   * - ``admits_per_kcycle``
     - Smallest number of ingress transfers of any link over 1,000
       consecutive ``pipe_clk_N`` cycles of back-to-back offers.
     - 1,000
   * - ``enqueues_per_kcycle``
     - Smallest number of descriptors taken by any output's calendar (filed
       or dropped at filing) over 1,000 consecutive core cycles of saturated
       traffic, one-to-one traffic included.
     - 500
   * - ``dequeues_per_kcycle``
     - Smallest number of entries read out of any calendar (released or
       dropped at release) over 1,000 consecutive core cycles in which every
       calendar holds entries.
     - 500

The figures are measured with ``release_gap`` at 32 (2 cycles) and budgets
spread over the buckets. The workload run prints each as
``FIGURE name value``.


Test mode
---------

Scan shift uses ``scan_mode`` and ``scan_en`` high with ``scan_clk`` running.
``scan_mode`` puts ``scan_clk`` onto the roots of ``core_clk``, ``cfg_clk``
and every ``pipe_clk_N``, and ``scan_en`` opens every clock gate. There are 80
chains. Chain 8p + c is chain c of partition p (p and c each 0 to 7). Chains 0
to 5 of a partition hold its ``core_clk`` flops and chains 6 and 7 its
``pipe_clk`` flops. Chains 64 to 79 hold the top's own flops. No chain holds
more than 1,000 flops. The chain lengths are given by the scan insertion
report of each build.
