Top first full pass
===================

The top went from its placed database through the scripted trunk and leaf trees, routing, a shift-mode
hold ECO, fill and GDS at commit 19ff763 with the RTL changes of 2d18178 in the working tree, and the
whole sign-off ran on it (``runs/excerpts/kudu_edf_signoff_first.txt``). All layout stages took about
twenty minutes on four threads. The sign-off run took 75 minutes, 72 of them in DRC.

Clock stage
-----------

The first tree with local gates on the crosspoint entries hung those gates on the column's free tree.
The builder does not balance a listed gated net against the tree above it, so the crosspoint registers
ended up to 623 ps after the port, 245 ps of spread, and hold repair added 15,467 buffers against partition
outputs that arrive 200 ps earlier. The gates now hang on a buffer of their own on the column tap, as
the regional gates do, and the pipe clock muxes' scan inputs on another, which keeps their wires to the
die edge off the free tree.

=====================================  ==============  ==============
Figure at SS, clock stage              Gates on free   Gates on tap
=====================================  ==============  ==============
top registers, earliest to latest      378 to 623 ps   380 to 431 ps
partition clock pins                   250.6 to 252.3  252.1 to 254.8
setup WNS, TNS                         -17.8, -367 ps  +27.8, 0 ps
hold buffers                           15,467          6,402
=====================================  ==============  ==============

Sign-off
--------

21 checks pass, among them slack in both modes at every corner (setup +31.6 ps, hold +9.6 ps), DRC,
routing, LVS as traced, equivalence with the synthesized netlist and with the RTL, the grid, power
(77.1 mW) and static IR drop (0.68% against 1.5%), the bench, coverage (99.4% of lines, 98.7% of
branches) and gate simulation. Misses, and what followed each:

- ``electrical``: 196 ports met logic with no buffer, and 41 scan-enable pins had 0.35 ns of slew
  against 0.32. Placement now buffers the ports, and the ECO frees ``scan_en`` so that repair reaches its
  tree.
- ``clocks``: 62 egress registers had 126 ps of clock slew at TT against 60, behind a local gate with six
  loads that got no tree because it had few loads, although they lie at the east edge. Gates with loads
  more than 15 um apart now get a tree.
- ``sdc``: sign-off refuses a source latency on a generated clock, which the flow had needed for
  ``cfg_clk``. ``cfg_clk`` is now a clock of its own at its port, related to ``core_clk`` in the
  configuration.
- ``structure`` and ``crossings``: the unread address bits 1:0 and the top's crossings were not listed.
- ``size``: 66,410 logic cells against at most 57,000, pending.
- ``levels`` and ``record``: the partition's run had failed, and neither run was recorded.

Own checks on these databases (``make targets``): gating 98.5%, SLVT 0%, partition clock pins 258.0 to
264.8 ps (within 14.8 ps of the plan, 6.8 ps apart), flat timing met in functional mode at SS and FF.
Two misses were the script's and the constraints' view of the new pipe clock muxes: core_clk was carried
through their idle input to every pipe register, which read as 330 ps of core_clk skew, and flat hold in
shift mode was -6.2 ps at FF on the intake synchronizers. The functional constraints now cut that arc,
and the partition's shift ECO keeps 20 ps of hold in hand.

Second run
----------

The layout of commit e2bfc42 (ports buffered, the scan-enable tree repaired at global route, gates with far
loads given trees, the shift ECO repairing hold alone) went through the whole sign-off again, with
``--record`` (``runs/excerpts/kudu_edf_signoff.txt``, figures in ``runs/signoff.csv``). 27 checks pass,
among them electrical, sdc, crossings, structure, levels (the partition's run passes on the same GDS),
DRC, gate simulation, coverage (100% of lines, 99.6% of branches) and mutants (28 of 30, 16 of 20).
Setup is +8.1 ps at SS and hold +11.2 ps at FF, power 77.7 mW and IR drop 0.68%.

Open are ``size`` (66,855 logic cells, pending) and a new miss in ``clocks``::

    fail port_skew/func/SS/core_clk: 0.10297 ns (at most 0.053335), egress_desc[222]$_DFFE_PP_/CLK at 0.5312, mean 0.4282; 78 of 563 port registers over

The egress registers' local gates, whose loads lie far from them, now get trees of their own, which cured
their clock slew (126 ps at TT before). The tree builder does not balance those trees against the free
tree that the gates hang on, so the egress registers end about 100 ps late, and the crosspoint registers
behind their tap buffers up to 140 ps late once routed (core_clk skew across both levels 178.3 ps in
``make targets``). The next clock stage has to balance each listed gate tree against its parent, for
instance by putting the egress gates beside their registers and by measuring the crosspoint trees after
global route. The miss stands in signoff/pending until then.
