Partition first full pass
=========================

The partition went from its placed database through clock trees, routing, a shift-mode hold ECO, fill
and GDS, and the whole sign-off ran on it. The layout stages ran at commit 6ea7faa, four threads, about
ten minutes together. The sign-off run read a testbench with directed checks that had not landed yet, so
its bench, coverage and mutant figures are of that bench.

First try
---------

The first routed partition missed setup on every input by the depth of its hold buffers::

    fail setup/func/SS: -0.1566 ns (at least 0), core_reset to busy$_SDFF_PP1_/D
    fail hold/shift/FF: -0.003343 ns, u_intake.write_gray[0]$_DFF_P_/QN to u_intake.u_write_gray_sync.stage[0][0]$_DFF_P_/D

The constraints give port delays from the mean clock arrival at the registers, which exists only once
the tree is built. The clock stage had read them before the tree, so every input was timed against an
ideal clock, hold repair padded each input by the tree's latency (seven buffers on ``core_reset``), and
sign-off, which reads them after the tree, found those paths 157 ps late. The clock stage now reads the
constraints again with the tree built. The shift-mode miss was on a synchronizer's first stage, which has
no hold check in functional mode, where all repair ran. A scripted ECO stage on the routed database
now repairs hold with the shift constraints (43 buffers).

Sign-off also listed what the configuration had left out: the unread deadline field of ingress
(``[[allow]]``), the scan that the layout inserts (``[[inserted]]``) and the intake crossings.

Result
------

============================  ==============  ==============
Figure                        First try       After the fix
============================  ==============  ==============
setup, func, SS               -156.6 ps       +72.7 ps
hold, FF (worst mode)         -3.3 ps         +11.7 ps
router violations, DRC        0, 0            0, 0
cell area                     3,355 um2       3,302 um2
utilization                   59.2%           59.2%
core_clk latency, skew        not read        158 ps, 44 ps
static IR drop                0.22%           0.22%
lines, branches covered       98.9%, 98.5%    98.9%, 98.5%
============================  ==============  ==============

The second run passed 24 checks. Still failing were gatesim (the workload from all ones and the incast
run from every random start failed in the testbench, on the RTL too, so the cause was not the netlist),
the mutant score (20 of 30 against 26) and the record of the run.

The gatesim failures were the testbench's. A testbench clock that started high fell at time 0 and woke
the traffic processes early, so a random start ran other traffic, and two checks held only for some
traffic: the model learned of a register write when its response was taken, after the write had landed,
and the incast bystander drew its output at random and overfilled its own staging FIFO. The model now
learns of a write at its handshake, the bystander alternates its outputs, the clocks start low, and new
directed tests took the mutant score to 29 of 30.

Third run
---------

The third run, on the layout of commit 1121a86 (the shift ECO now keeps 20 ps of hold in hand) and the
testbench of commit 8bd5d0f, gives **SIGNOFF PASS** (``runs/excerpts/kudu_port_signoff.txt``, figures in
``runs/signoff.csv``): setup +71.7 ps at SS, hold +12.8 ps at FF, core_clk latency 158 ps and skew 44 ps,
IR drop 0.23%, 3.19 mW, lines 98.9%, branches 98.5%, mutants 29 of 30 and 18 of 20.
