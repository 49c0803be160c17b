Hold buffers of the partition
=============================

The partition's sign-off netlist of release 1.0 holds 3,488 hold buffers (instances named ``hold<N>``,
cells BUFx2 and BUFx4), which had not been classified. ``make hold-buffers-kudu_port`` reads the partition
alone and follows every chain of them back to its source and forward to its endpoints, as
``make hold-buffers-kudu_edf`` does at the top (``runs/kudu_edf_hold_buffers.rst``). Sources and endpoints
are the partition's ports, its flops (by pin, ``D`` or ``SI``), logic, and the first stages of the
synchronizers, which are told apart by name. The report then counts the scan hops by where the two flops'
clocks part, and the buffers by the clock port behind their endpoints' clock pins.

What was run
------------

Everything ran on the release build (clean checkout of commit 99ed414, ``runs/release_1.0.rst``), and
nothing was rebuilt.

1. ``make hold-buffers-kudu_port hold-buffers-kudu_edf`` with ``TOP_NETLIST`` and ``PORT_NETLIST`` set to
   the release build's ``kudu_edf/final.v`` and ``kudu_port/final.v``. Both targets read the netlists
   through these two variables, whose defaults are the sign-off run's copies. The copies give the same
   report at both levels. The top's report equals the one in ``runs/kudu_edf_hold_buffers.rst`` line for
   line.
2. ``make hold-buffers-fails``. It checks both small cases with known answers
   (``tests/cases/hold_buffers_top.v`` and ``hold_buffers_port.v``). It then sees the report fail on a top
   without hold buffers, and on three copies of the partition case: one without hold buffers, one with an
   undriven net and one with an unknown cell.
3. The hold buffers of each stage were counted in the stage's DEF (``cts.def``, ``route.def``, ``eco.def``)
   and in ``final.v``, by name, at both levels. The stage of each buffer was then matched with its chain's
   class. The insertion counts of the stage logs split the stages further.
4. Min paths at FF were reported through a few hold buffers, on the release build's ``final.odb`` and
   ``final.spef``. The corners were loaded as ``flow/kudu_port/setup.tcl`` loads them, with the constraints
   of either mode (in shift mode also with 40 ps of source latency on ``pipe_clk``). Nothing was written
   to the release build, and the session's script was not committed.

Report
------

::

    hold buffers: 3488 in 3141 chains
    chain lengths: 1: 2896, 2: 148, 3: 92, 4: 5
     buffers  chains  source -> endpoint
        3052    2946  flop -> flop SI
         166      77  input port ing_desc -> flop D
          96      33  input port cfg_wdata -> flop D
          48      17  input port time_now -> flop D
          45      29  logic -> flop D
          25      13  flop -> synchronizer first stage D
          19       8  input port scan_in -> flop SI
          18       6  input port cfg_addr -> flop D
         ... 11 rows of 3 buffers or fewer (cfg_write, core_reset, ing_valid, cfg_valid, synchronizer stages)
    scan hops from a flop to a flop's SI, by where their clocks part
        hops    held  clocks
        1853       3  one leaf net
          27       7  one clock gate
        3990    2940  different gates
    hold buffers by the clock port behind their endpoints' clock pins
     buffers  chains  clock
        2915    2669  core_clk
         570     470  pipe_clk
           3       2  no clocked endpoint

The 27 hops counted under one clock gate all join two ungated flops, whose first cell behind the clock pin
is the port itself. Every hop between two flops behind one gate is on that gate's leaf net.

What it shows
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Class (rows of the report)
     - Buffers
     - Clock stage
     - Routing
     - Shift ECO
   * - Scan hops (flop or ``scan_in`` to ``SI``)
     - 3,073
     - 142
     - 206
     - 2,725
   * - Ingress inputs (``ing_desc``, ``ing_valid``)
     - 168
     - 38
     - 20
     - 110
   * - Core-side inputs (``cfg_*``, ``time_now``, ``core_reset``)
     - 170
     - 112
     - 19
     - 39
   * - Register paths (logic or flop to ``D``)
     - 48
     - 17
     - 3
     - 28
   * - Synchronizers (into and out of first stages)
     - 29
     - 1
     - 0
     - 28
   * - SRAM inputs
     - n/a
     - n/a
     - n/a
     - n/a
   * - Total
     - 3,488
     - 310
     - 248
     - 2,930

- 3,073 buffers (88%) serve the shift mode only, on direct paths into a flop's ``SI``. 2,940 of the 3,990
  hops between flops behind different clock gates are held, against 3 of the 1,853 hops on one leaf net.
  This is the top's pattern (the chains are stitched by location, ``stitch_scan_chains``). But where the
  top got its scan-hop buffers at the clock stage and at routing (113 of 7,625 in its ECO), the partition
  got 2,725 of these in the shift-mode ECO, whose margin is 20 ps. The earlier stages repair to 10 ps and,
  on extracted wires, to 5 ps.
- The ingress inputs have a minimum input delay of 0 from the mean ``pipe_clk`` arrival, so a bit whose
  flop is clocked late in the tree needs delay behind the input buffer. In shift mode the capture moves
  40 ps later at the far end of the ``pipe_clk`` window. The second ECO pass put 110 of the 168 buffers
  there.
- The core-side inputs have the same zero minimum against ``core_clk``. Most of their buffers (112 of 170)
  came at the clock stage.
- 2,915 buffers serve endpoints on ``core_clk`` and 570 on ``pipe_clk``. The rest end at logic only.
- The synchronizers hold 29 buffers, all but one from the shift ECO. They sit on the crossings into the
  first stages (25), which functional mode does not check for hold.
- The partition has no SRAM, so no buffer sits on a memory input.

Flow stages
-----------

Counted by name in each stage's DEF of the release build. The counts in parentheses come from the stage's
log (global route and extracted wires, or the ECO's two passes). The top's margins are given where they
differ.

.. list-table::
   :header-rows: 1
   :widths: 16 38 20 26

   * - Stage
     - Repair in the partition
     - kudu_port
     - kudu_edf
   * - Clock stage
     - functional, ``scan_en`` free, 10 ps
     - 310
     - 4,763 (5 ps)
   * - Routing
     - functional, 10 ps at global route, 5 ps on extracted wires
     - +248 (153, 95)
     - +5,531 (4,613, 918), and 11 of the clock stage's removed
   * - Shift ECO
     - 20 ps, at ``pipe_clk`` latency 0 and then 40 ps
     - +2,930 (2,512, 418)
     - +280 (5 ps, one pass)
   * - Sign-off netlist
     - ``final.v``
     - 3,488
     - 10,563

The ECO's second pass (``pipe_clk`` at 40 ps) added 418 buffers. Of these, 108 went on ``ing_desc`` and 13
on crossings into ``pipe_clk`` first stages, which the latency moves. Another 287 went on ``core_clk`` scan
hops, which it does not move. That pass begins with a new extraction, which read 789 endpoints below the
margin, and some hops that the first pass had left just at 20 ps fell below it there.

Example paths
-------------

Min paths at FF through one chain of each of the three largest classes, on the release build. The launch
of an input path is the arrival at the reference register of the port budget, where the input delay of 0
is counted.

.. list-table::
   :header-rows: 1
   :widths: 34 14 8 8 9 10 8 8

   * - Path (endpoint pin)
     - Mode
     - Launch (ps)
     - Capture (ps)
     - Data delay (ps)
     - Hold buffers in it (ps)
     - Hold time (ps)
     - Slack (ps)
   * - ``g_output[5].u_stage.ring[0][49]`` to ``ring[3][49]`` (``SI``)
     - shift
     - 83.5
     - 104.8
     - 66.5
     - 31.1
     - 8.1
     - 31.7
   * - ``g_output[6].u_stage.head_desc[49]`` to ``g_output[2]`` (``SI``)
     - shift
     - 87.7
     - 102.6
     - 63.2
     - 21.3
     - 2.8
     - 40.2
   * - ``ing_desc[31]`` to ``u_intake.entries[9][31]`` (``D``)
     - functional
     - 67.1
     - 81.6
     - 76.1
     - 45.0
     - -0.8
     - 54.4
   * - the same
     - shift, ``pipe_clk`` at 40 ps
     - 80.8
     - 121.6
     - 76.1
     - 45.0
     - -0.8
     - 28.1
   * - ``cfg_wdata[2]`` to ``u_config.request_data[2]`` (``D``)
     - functional
     - 84.1
     - 102.7
     - 63.4
     - 45.6
     - 6.2
     - 30.6

Every path also carries the 8 ps of hold uncertainty, and the two scan hops carry 2.7 ps of reconvergence
pessimism.

- Scan hops. The capturing flop's clock comes 15 to 21 ps after the launching one's, through another gate.
  The path is the flop's clock-to-output alone (35.4 ps on the first hop), against an ``SI`` hold time of up
  to 8.1 ps. Without its two buffers the first hop would have under 1 ps of slack. The clock stage's buffer
  (19.1 ps) lifted it to just under 20 ps, and the ECO added a second one for its margin. The second hop got
  its only buffer from the ECO. Without it the slack would be about 19 ps, above the routing's 5 ps but
  below the ECO's 20 ps.
- Ingress. The reference register of the ``pipe_clk`` budget is clocked at 67.1 ps, and the ``intake``
  entry 14.5 ps later. In shift mode the reference is a ``core_clk`` register (``scan_clk`` spans both
  pins) at 80.8 ps. At 40 ps of latency the entry is clocked at 121.6 ps, 40.8 ps after the data may
  change. The input buffer and wire give 31 ps. The clock stage added 12.3 ps for functional mode, and the
  ECO added 32.7 ps for the shift window.
- Core-side inputs. The ``u_config`` register is clocked 18.6 ps after the reference register, and its
  ``D`` hold time is 6.2 ps. The input buffer gives about 18 ps, so three buffers (45.6 ps) were added.

What was not done
-----------------

The flow was not changed. Two changes follow from the classes, and each needs a new build and sign-off.
First, the shift ECO's 20 ps margin could be kept for the paths that the top's skew between the
partition's clock pins can reach (crossings and ports). Inside one clock pin that skew cancels. Second, the
chains could be stitched within each gate's flops first, as recorded for the top. Whether flat timing at
the top needs the 20 ps on the partition's internal hops was not checked. Nor was it counted how many of
the 2,725 ECO buffers on scan hops would be needed at the sign-off bar of 0 ps, rather than at the
margin. Only the paths above were timed. The classes of the other chains rest on the netlist alone.
