Hold buffers of the top
=======================

The closing run left 10,563 hold buffers in the routed top (``runs/closing.rst``), and the share that the
remaining core_clk skew causes had not been measured. ``make hold-buffers-kudu_edf`` reads the sign-off
netlists of both levels and follows every chain of hold buffers (instances named ``hold<N>``) back to its
source and forward to its endpoints, crossing other buffers and inverters. It then counts every scan hop
from a top flop to a top flop's scan input, with and without hold buffers, by whether the two flops are
clocked from one leaf net, from one clock gate, or from different gates.

It ran on the sign-off netlists of the closing run (clean checkout of commit cd23b05), the databases that
were signed off; nothing was rebuilt. ``make hold-buffers-fails`` checks the report on a small case with a
known answer (``tests/cases/hold_buffers_top.v``) and sees it fail on a netlist without hold buffers.

Report
------

::

    hold buffers: 10563 in 7077 chains
    chain lengths: 1: 4485, 2: 1777, 3: 751, 4: 51, 5: 11, 6: 2
     buffers  chains  source -> endpoint
        7625    5359  top flop -> top flop SI
        1053     427  input port ing_desc -> partition input ing_desc
         535     477  top logic -> top flop D
         272     189  top flop -> SRAM input wd_in
         211      86  top flop -> several
         203     186  top flop -> top logic
          97      32  input port axi_wdata -> top flop D
          83      23  input port scan_in -> top flop SI
          76      44  input port scan_in -> partition input scan_in
          73      36  top flop -> SRAM input addr_in
          70      62  top flop -> top flop D
          63      16  input port time_now -> top flop D
          62      60  top logic -> top logic
          33      33  top flop -> output port egr_desc
         ... 13 rows of 27 buffers or fewer (scan_out, ing_valid, SRAM ce_in and we_in, AXI handshakes)
    scan hops from a top flop to a top flop's SI, by where their clocks part
        hops    held  clocks
        5839       0  one leaf net
         829      38  one clock gate
        8887    5390  different gates

What it shows
-------------

- 7,625 buffers (72%) sit on scan hops between two top flops, and 7,811 with the hops from ``scan_in`` and
  to ``scan_out``. They serve the shift mode only: each is a direct path from one flop's output to the next
  flop's ``SI``, with no logic in it.
- The cause is the chain order. The chains are stitched by location in horizontal strips at placement
  (``stitch_scan_chains`` in ``flow/lib.tcl``), and 8,887 of the 15,555 hops join flops behind different
  clock gates; 5,390 of those (61%) need hold buffers. Of the 6,668 hops between flops behind one gate,
  38 do. Neighbours behind different gates see the difference of their gates' trees, up to the 54.1 ps
  of core_clk skew at SS, on a path with no logic in it; the report does not time the hops, so how much
  of each hop's margin that difference takes was not measured.
- No hold buffer sits on a path from a partition output: the balance of the trees removed the cause
  recorded before it (partition outputs launched about 150 ps before the top's capturing clocks).
- About 2,750 buffers serve functional paths: 1,077 on ingress descriptor and valid inputs to the
  partitions (the input budget's minimum delay), 373 on SRAM inputs (the memory's hold need), and about
  1,300 on top register paths, through logic or not.

Flow stages
-----------

The release build (clean checkout of 99ed414), whose layout equals the closing run's byte for byte, was
counted by name in each stage's DEF. The clock stage added 4,763 hold buffers, in functional mode with
``scan_en`` free and 5 ps of margin. Routing added 5,531, of which 4,613 came at global route (10 ps) and
918 on extracted wires (5 ps), and removed 11 of the clock stage's. The shift-mode ECO (5 ps) added 280.
Of the 7,625 buffers on scan hops between top flops, 3,216 came at the clock stage, 4,296 at routing and
113 in the ECO. The partition's counts are in ``runs/kudu_port_hold_buffers.rst``.

What was not done
-----------------

The chains were not stitched again. Stitching each chain within one clock gate's flops first, and joining
the groups in gate order, would remove most of the 7,625; it changes the scan order, the layout and every
sign-off result, and is left for a release after 1.0. The partition's 3,488 hold buffers are classified
in ``runs/kudu_port_hold_buffers.rst``.
