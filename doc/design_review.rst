Kudu-EDF design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after its fixes. Every row is a fault
shown with a failing case. R1 to R13 come from the first review and S1 to S5
from the second. T1 to T3 came from the first full pass through layout and
sign-off, which changed the clock structure. U1 to U5 come from the review
of the region trees of release 1.3, by a reviewer who had only the
requirements, the specification's clocking and floorplan sections and the
change. X1 to X5 come from the review of the core reset's link closing
and of the AXI response valids in reset, by a reviewer who had only the
requirements, the specification, the interface and the change. V1 to V11 come from the review of ECO 1, by a reviewer who had only
the requirements, the interface's release, configuration, reset and
throughput sections, the pacer's description and the ECO plan. W1 to W12 come
from the review of the spare-cell plan of release 1.5, by a reviewer who had
only the requirements and the plan. Each fix is in the specification, and none
relaxes a target.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1 intake FIFO halves reset apart
     - A core reset with two entries waiting let the pipe side keep writing,
       so seven descriptors were taken in reset and seven old ones sent again.
       A pipe reset moved the Gray pointer by three bits and 25 entries were
       read from 16. With the handshake in, a core reset of 8 cycles still let
       every link take descriptors up to 8.9 ns after the fall, 3.5 ns after
       the core logic had entered reset at the 5th core edge, and the reset
       dropped them without a count.
     - serious
     - Either reset resets both halves and empties the FIFO through a
       handshake, and ``ing_ready`` stays low until each half has seen the
       other leave reset. A core reset closes the links from the partitions'
       ``core_reset`` pins and resets the core logic of both levels 6 cycles
       later, which holds for every ``pipe_clk`` at 0.6 times ``core_clk`` or
       faster.
     - ``+test=resets``, ``+test=reset_links``
   * - R2 bucket updates collide
     - At ``bucket_shift`` 0 a bucket expires every cycle. A filing into the
       farthest bucket in its expiry cycle was lost or counted late twice, and
       a dequeue of the expiring bucket wrapped its count to 15.
     - serious
     - Expiry, filing and dequeue merge into one update per cycle with stated
       outcomes, and one adder sums every late source.
     - ``+test=calendar``
   * - R3 full staging FIFO stalls intake
     - In a 7:1 incast a bystander flow of the same partition fell from 417 to
       about 62 per 1,000 cycles and admission to about 150 per 1,000. A
       disabled output hung every partition.
     - serious
     - A descriptor that finds its staging FIFO full is dropped and counted. A
       disabled output keeps taking and crediting, and drops with a count.
     - ``+test=incast``, ``+test=config``
   * - R4 one credit per flow
     - A four-cycle credit loop with one credit capped a flow at 234 M/s, so
       one-to-one traffic filed 250 per 1,000 cycles against 500.
     - serious
     - Two-entry crosspoints and two credits per partition and output.
     - ``+test=workload``
   * - R5 calendar gate closes on work in flight
     - After the last read the egress valid flop was set on the region's last
       edge and never cleared, so the port saw a release every cycle.
     - serious
     - The enable covers merges and SRAM accesses in flight and a full
       release buffer. The egress register is on the ungated branch.
     - ``+test=idle_gates``
   * - R6 band too low for its wires
     - About 1,030 horizontal wires cross the band's east end. A 45 um band
       has 703 M6 tracks there and, beside an upright SRAM, 62 M4 tracks.
     - serious
     - The band height comes from its routing cross-section (100 um planned),
       and egress may run on M6 over the partition rows.
     - trial global route of the top (runs/)
   * - R7 turned SRAMs miss the grid
     - Turned SRAMs ran their M4 supply stripes parallel to the M5 straps and
       put their M4 pins on a horizontal edge.
     - serious
     - SRAMs stand upright (R0 or MY) with pins toward their slice. A turned
       SRAM needs an M6 feed and a clean trial route of its pins.
     - top placement macro and grid checks (runs/)
   * - R8 releases only in dequeue cycles
     - Every gap was even, so 6.3 cycles per descriptor became 6 (5% over
       line rate) or 8 (21% under).
     - minor
     - A release buffer filled ahead and ``release_gap`` in sixteenths of a
       cycle through a fractional accumulator.
     - ``+test=pacing``
   * - R9 ``bucket_shift`` changed with entries filed
     - A change from 3 to 0 dropped 8 entries as late 6 to 13 ticks before
       their deadlines, and the reverse broke release order.
     - serious
     - The shift is taken only while the output is disabled and empty, and is
       held pending until then.
     - ``+test=config``
   * - R10 write strobe lasts two core cycles
     - A counter clear was applied twice and wiped an increment, and gated and
       running units took one write at different edges.
     - minor
     - Each write is taken once at a known cfg phase, an increment in the
       clear cycle is kept, and gate enables rise one cfg cycle ahead.
     - ``+test=config``
   * - R11 large budget beyond the horizon
     - At ``bucket_shift`` 10 a budget of 32,767 ticks put 99% of its class
       beyond the horizon as overflow while on time.
     - minor
     - Software keeps each budget plus the 10-cycle transit within 31
       buckets, as the interface states.
     - ``+test=calendar``
   * - R12 enqueue figure counted SRAM writes
     - Once the calendar filled at a release gap of 6 the figure fell to
       about 167 per 1,000 cycles.
     - minor
     - The figure counts descriptors taken, the workload's settings are
       stated, and a dequeue figure is added.
     - ``+test=workload``
   * - R13 inversion behind a staging FIFO
     - Under incast a short-budget descriptor waited behind a long-budget one
       and was dropped late while later deadlines went out.
     - minor
     - Arrival order is kept within a staging FIFO and the interface bounds
       the inversion by the largest budget difference between classes.
     - ``+test=incast``
   * - S1 idle partition hangs after a pipe reset
     - With the partition gate closed, the read half never saw the pipe reset
       end, so ``ing_ready`` stayed low.
     - serious
     - ``wake`` is held from the start of either reset until the handshake
       has completed both ways, and while the FIFO is not empty.
     - ``+test=resets``, ``+test=idle_gates``
   * - S2 prefetch sends a later deadline first
     - An entry fetched into the release buffer left ahead of an earlier
       deadline filed after the fetch.
     - serious
     - The buffered entry keeps its slot until released, and a filing into an
       earlier bucket makes the buffer refill from it.
     - ``+test=calendar``
   * - S3 merge locks up on far-apart deadlines
     - Budgets up to 2^15 let waiting deadlines differ by more than half the
       range, so no head compared earliest and the merge stopped.
     - serious
     - Budgets stay below 12,288 ticks. When no head compares earliest, the
       send arbiter takes its rotating pick and the merge arbiter its least
       recently granted head.
     - ``+test=config``
   * - S4 reset assertion corrupts a setting
     - An asynchronous assertion into synchronous-reset flops reached a
       setting's flops in different cycles.
     - serious
     - Assertion and release of every reset are synchronized.
     - ``+test=resets``
   * - S5 pacing stops with the calendar clock
     - The gate closed while the release gap was still running, so the
       accumulator froze and the next release was mistimed.
     - minor
     - ``cal_busy`` includes the running release gap.
     - ``+test=pacing``, ``+test=idle_gates``
   * - T1 crosspoints without clock gates
     - Synthesis inferred no gate for the 8,320 crosspoint flops on the
       ungated column branch, so 84% of ``core_clk`` flops were behind a gate
       against the 90% target.
     - serious
     - Each crosspoint entry has its own gate on its load enable, hung on a
       buffer of its own on the column tap so that its registers end with the
       free tree.
     - ``make targets`` (gating 98.5%), ``+test=send_order``, mutants
   * - T2 pipe chains late in shift mode
     - The pipe clock muxes took ``scan_clk`` from its port on the west edge,
       so the pipe registers were clocked about 630 ps after the core
       registers in shift mode, and every intake crossing missed hold there
       in flat timing (-541 ps at SS).
     - serious
     - The pipe clock muxes take ``scan_clk`` from the core root, which
       carries it in shift mode, through a buffer on the column tap.
     - ``make targets`` (flat timing, shift mode), ``make scan-shift-kudu_edf``
   * - T3 functional clock through an idle mux input
     - With the core root on the pipe muxes' scan input, the timer carried
       ``core_clk`` to every pipe register in functional mode, past the
       constant select.
     - minor
     - The functional constraints cut that arc, with a written reason.
     - ``make targets`` (core_clk registers per partition)
   * - U1 a second tree build could grow below the first
     - A region built again with strong cells would, with a builder that walks
       down through standing buffers, get a new tree under every leaf of the
       old one: a calendar at 430 ps would end near 455 ps, and a third build
       near 480 ps, 122 ps from the earliest partition registers against the
       100 ps skew target.
     - serious
     - The layout tool's builder replaces the net's tree (46, 48 and 43
       buffers in three builds of calendar 4, with the cell count following).
       The clock stage now also fails when a region's tree holds a cell that
       its last build does not use.
     - clock stage with the target lowered by 40 ps, so that every region is
       built again (``runs/region_trees.rst``)
   * - U2 the kept tree could break the depth bound
     - A standard tree of median 405 ps and depth 7 fails the bound, a strong
       one of 410 ps and depth 5 passes, and "keep the earlier" took back the
       tree of depth 7.
     - minor
     - The first build that passes is kept, else the one within the depth
       bound, else the one with the earlier median.
     - clock stage report, ``region trees`` lines
   * - U3 depth bound rounded the wrong way, last register unchecked
     - (183 - 35) / 25 = 5.9 rounded up to 6 gives 150 ps over the 148 ps
       budget, and a region passed on its median alone while its deepest
       registers could end 44 ps late.
     - minor
     - The bound is (183 - 35) / 22 rounded down, and a region also passes
       only if its last register ends by the target plus 20 ps.
     - clock stage report, ``region trees`` lines
   * - U4 a late region was only reported
     - A region left late after both builds passed the clock stage and the
       trunk report without a verdict.
     - minor
     - The trunk report fails at SS when a region's median lies more than
       20 ps, half the build's skew bound, from the target. The 10 ps asked
       for would fail a routed layout whose trees are balanced on placement
       estimates (calendar 0 at -18.3 ps in one trial, 11.7 ps at most on
       the release layout).
     - ``make trunk-kudu_edf``, ``make trunk-kudu_edf-fails``
   * - U5 the delay trim compared stale and fresh figures
     - A region 10 ps early got a new delay buffer whose first figure was
       taken before the parasitics were estimated again, so the choice of its
       size and whether to keep it compared unlike figures.
     - minor
     - The parasitics are estimated again before the first figure.
     - clock stage report, ``balance`` lines
   * - V1 pacing bounds read the register, not the value of the release
     - A release at edge 0 at 32, then a write of 101 that lands at edge 1,
       gives the next release at edge 2, 2 cycles apart where the text asked
       for floor(101 / 16) = 6. The other way round, 101 then 32, the next
       release comes at 7 where the text said it releases at once.
     - serious
     - Each release uses the value in use at its own edge, and the bound on
       the next one follows from that value. A write that lands at a release
       edge applies from the next release.
     - testbench ``pacing`` run, outputs enabled before and after a
       ``release_gap`` write; the model checks every spacing against the
       values in use since the last release
   * - V2 spacings at 101 misstated
     - The spacings are 7, 6, 6 five times over and then 6, so 16 spacings
       make 101 cycles. "7, 6, 6 and so on" gives 102 for the 17th release.
     - minor
     - The period of 16 spacings is stated with ceil(101 n / 16).
     - testbench ``resets`` run, first releases after a core reset against
       ceil(101 n / 16)
   * - V3 "no faster than a 100G port" only holds on average
     - 11 of every 16 spacings are 6 cycles, and 159 releases fit in 1,000
       cycles where the mean gives 158.4.
     - minor
     - The text says on average, and that the output can run one release
       ahead of the mean over a short window.
     - testbench ``resets`` run, as V2
   * - V4 workload run pacing not stated
     - A run that relied on the reset value would read out at most 159
       entries in 1,000 cycles, and one that wrote 32 after enabling would
       count a window that started at 101.
     - minor
     - The run writes 32 on every output before each window and prints the
       pacing it measures at.
     - testbench ``workload`` run output
   * - V5 the patches were not described
     - A 1.3 check of 32 after a core reset fails on 1.4, and the plan did
       not say which checks change or are added. A reset value of 100 or 102
       had no test that must catch it.
     - minor
     - The specification lists what each patch changes. The ECO's sign-off
       configuration plants a reset value of 102 in the RTL patch as a fault
       that the testbench must catch.
     - ``kudu_edf_eco1`` sign-off, bench and faults
   * - V6 frozen comparison and sign-off set-up not in the plan
     - The plan named neither the limits, the ECO's own targets, the patched
       copy as the design under check, nor ``make signoff``, and a frozen
       placement that reads the rebuilt database would compare it with
       itself.
     - minor
     - The ECO's configuration includes the top's limits, adds goals on the
       frozen figures, names the patched copy and starts from the routed
       release 1.3 DEF in the same build. ``make signoff`` runs it. The
       command's own frozen check is not tested here, as for every check
       that the command makes.
     - ``kudu_edf_eco1`` sign-off, frozen
   * - V7 no hand-off views of the ECO top
     - The plan wrote a database, netlist, DEF, GDS and SPEF only.
     - minor
     - The top's views are written from the ECO database as for the frozen
       top, and the views check compares them.
     - ``make views views-check``
   * - V8 reset polarity taken on trust
     - If the reset register held the active-low value, an odd count of
       inversions would pick the active-low net, and a write of 32 would
       read back as 101.
     - minor
     - The stage stops unless each AND2's reset input is odd and bit 5's
       OR2 input is even, counted from the register's state. Equivalence
       against the patched RTL proves the result.
     - ECO stage log, the equivalence checker, sign-off ``equiv`` and ``rtl``
   * - V9 swap or new cell chosen per bit
     - Had a rebuilt bit-2 gate also fed another flop, the swap would make
       that flop reset to 1.
     - minor
     - The choice is made for each gate from its loads, and the stage stops
       on any other gate.
     - ECO stage log and cell report
   * - V10 nets rerouted after a swap undefined
     - The OR2's pins need not lie where the AND2's did.
     - minor
     - Every net on a pin of a changed or new cell is routed again, and the
       swapped master must have the same width.
     - ECO stage cell report, sign-off frozen figures
   * - V11 idle path bound at the reset value
     - An entry filed one edge after a release at 101 waits for the pacing
       until edge 7, 3 cycles past the idle path's 23.
     - minor
     - An idle path is one to an output that has released nothing for
       ceil(g / 16) cycles, and the added wait after a release is stated.
     - testbench idle latency checks, which run on idle outputs
   * - W1 distance bound counts one net and no gate
     - A fix that ORs a qualifier into the top's worst path (38.5 ps above target)
       with the ``ao21`` at 30 um adds two nets and the gate, about 101 ps, and
       76 ps at 20 um in a partition.
     - serious
     - The bounds are stated as limits of reach, wire and pin load, and the added
       delay of a fix as t_gate + 2 t(d). A fix on a path with less slack than
       that takes a nearer island or is not a metal-only fix.
     - ``make spares-kudu_port spares-kudu_edf`` (fix delay at SS for each kind at its
       farthest distance)
   * - W2 islands made before later buffers
     - A margin tile without logic at global placement got no island, and a clock leaf
       buffer put there later was 31.7 um from the nearest ``xor2`` in a trial
       of the top (bound 30 um).
     - serious
     - A tile with rows but no logic yet gets an island at the row point nearest its
       centre (24 more at the top), and the bound is measured on the routed
       database.
     - ``make spares-kudu_edf`` on the routed top in ``make signoff``
   * - W3 top spare flops on the root net
     - The plan put a ``dff_core`` on the root after the scan clock mux and also on a
       tap's free tree, and a spare beside gated logic is free-running.
     - serious
     - First built as stated: the flop on the root net, moved by the clock stage to
       the nearest free tree. That layout's trees grew by 17 buffers in the
       partition and 74 at the top, and TT power missed its 1% target, so each
       spare flop's clock pin is now tied low with its D, on no tree. A fix
       joins it to the leaf net of the nearest register of its clock, behind
       the same gate where the logic is gated, or builds the enable into D
       with the island's ``ao21`` and ``nor2`` on a free leaf.
     - ``make spares-*`` (``clocks``: every spare flop's clock pin on its tie
       net), ``make spares-fails`` (untied clock), sign-off ``clocks`` and
       ``constrained``, ``make targets``
   * - W4 a flop in every top island
     - Margin islands near no ``core_clk`` register took a ``dff_core`` each, with at
       least 58.86 um of clock wire to the die edge.
     - minor
     - Every flop kind goes only to the island nearest each register of its clock, and
       its reach is measured from those registers.
     - ``make spares-kudu_edf`` (``distance/dff_core`` over ``core_clk`` registers)
   * - W5 gating figure with spares
     - Counting spare flops as ungated lowers the gated share, and the plan gave no
       figure.
     - minor
     - With their clocks tied they are no ``core_clk`` flops and the gating figure
       leaves them out; the run record gives the figure of the layout that
       clocked them as well.
     - ``make targets``, ``runs/spare_cells.rst``
   * - W6 power of the spares
     - Clock pins of the spare flops, their tree share and leakage were not given a
       figure.
     - minor
     - TT power of both levels is compared with release 1.4 on the sign-off's
       workload, and the spares' leakage comes from the report.
     - sign-off ``power``, ``make spares-*``, ``runs/spare_cells.rst``
   * - W7 ``cfg_clk`` in a partition
     - If a partition's settings port ran on ``cfg_clk``, a fix there would have no
       flop on its clock.
     - minor
     - None needed: the partition has no ``cfg_clk`` port, and its settings are
       written over the ``core_clk`` configuration port. The plan says so.
     - sign-off ``crossings`` of the partition (two clocks)
   * - W8 spare flops without reset or enable
     - A cycle of control state needs a reset, and a setting a load enable, which a
       DFFHQNx1 lacks.
     - minor
     - The design's resets are synchronous, so a fix builds reset and enable into D
       from the island's gates; the flop with asynchronous set and reset is
       barred from the flow. A four-state run belongs to the ECO that uses a
       spare flop.
     - none until such an ECO (not run here)
   * - W9 no tie-high
     - A fix that needs a constant 1 would take the island's ``inv``.
     - minor
     - Each island gets a TIEHIx1 with its output open. The tie-low drives up to 20
       pins; neither Liberty nor the constraints limit fanout, and its slew and
       load are checked.
     - ``make spares-*`` (kinds), sign-off ``electrical``
   * - W10 tile argument short of the bound
     - An island is about 4 um wide, and the tile whose centre lies in the keep-out
       has its island 7.8 um away from it.
     - minor
     - The bound rests on its measurement on the routed database for every kind, which
       fails the report when broken.
     - ``make spares-*``, ``make spares-fails``
   * - W11 flow position, CI and equivalence
     - Spares made after CI's placement would not be seen by CI, and the non-scan
       spare flops could fail the scan and structure checks.
     - minor
     - The place stage makes them, with their clock pins tied, and CI runs it.
       The placed partition is proved equivalent to the RTL with them, the
       floorplan and scan check holds them to the plan, and only flops of the
       plan pass as plain flops.
     - CI ``ci-layout`` (``equivalence-kudu_port``, ``layout-check-*``, ``spares-fails``), sign-off ``structure``, ``equiv``, ``rtl``
   * - W12 figures and names
     - The top's count did not add up, the tie's name was not given and the tile
       origin not stated.
     - minor
     - Counts come from the run, the ties are ``tie_lo`` and ``tie_hi`` and answer the
       spares' query, r0c0 is the south-west tile, and the reason for spares is
       stated.
     - ``make spares-*``, ``make views-check`` (spare list)
   * - X1 short core reset
     - A core reset synchronized for 6 cycles or fewer closed the links and
       emptied the intake FIFOs, but the six reset stages never filled, so
       neither level's logic was reset.
     - minor
     - None in this layout. Such a pulse is shorter than the 8-cycle minimum
       of the interface, and every pulse of the minimum, even one that the
       synchronizer resolves late, fills the stages. A hold of ``reset_port``
       until the last stage was tried, but its layout missed functional
       setup on a scan output by 19.6 ps and was not kept. The specification
       states the behaviour.
     - none, outside the interface
   * - X2 one reset edge
     - A minimum 8-cycle reset whose fall the synchronizer resolves late gives
       the logic one reset edge, and a gate opened only by ``reset_top`` or
       ``cal_busy`` would miss it.
     - minor
     - Every partition and calendar gate is opened by ``reset_early`` and
       ``reset_port`` one cycle ahead, so the single edge reaches every
       register. The specification names the terms.
     - ``+test=reset_links``, ``+test=idle_gates``; the edge is reasoned, since a
       late resolution cannot be simulated
   * - X3 write taken after the fall of ``cfg_rst_n``
     - A write whose handshake completes between the fall of ``cfg_rst_n`` and
       the 2nd ``cfg_clk`` edge is carried out, but its response is held low
       and then cleared, so a master that is not reset waits for ever.
     - serious for such a master
     - ``cfg_rst_n`` is the interface's reset in the sense of AXI, so the
       master must be reset with it and drive its valids low from the fall.
       The interface and the integration notes say so.
     - ``+test=resets``
   * - X4 stopped pipe clock
     - A link whose ``pipe_clk`` stopped with ``ing_ready`` high, and started
       again after a core reset, took three or four descriptors before closing
       and then emptied them.
     - minor
     - Every ``pipe_clk_N`` must run through a core reset until its
       ``ing_ready_N`` is low, or the link must be held in its pipe reset while
       the clock is stopped. The interface states the rule.
     - none, a rule on the chip
   * - X5 close edge
     - A fall within 200 ps of a core edge can make the close edge the 5th
       core edge after the fall.
     - minor
     - The interface counts the close edge C from the synchronizer and allows
       the later edge.
     - ``+test=reset_links``
