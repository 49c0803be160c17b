Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and the specified uncertainty. Figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 10 10 10 10 8 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or cells
   * - `stage_depth <stage_depth.rst>`_
     - kudu_port
     - synthesis, depths 5 to 8
     - -13 at depth 8
     - n/a
     - not run
     - n/a
     - n/a
     - 10,120 to 12,613 cells
   * - `kudu_edf_trial_route <kudu_edf_trial_route.rst>`_
     - kudu_edf
     - global route (trial)
     - 0 (trial SDC)
     - 0
     - not run
     - 0 (1,823 after the first pass)
     - not run
     - 71,353 cells, die 449.3 x 224.6 um
   * - `dequeue_rate <dequeue_rate.rst>`_
     - kudu_edf
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - dequeues 379 to 500 per 1,000 cycles
   * - `kudu_edf_place <kudu_edf_place.rst>`_
     - kudu_edf
     - global placement
     - +43.5
     - 0
     - not run
     - not run
     - not run
     - 73,475 cells, die 453.6 x 226.8 um
   * - `kudu_port_first_pass <kudu_port_first_pass.rst>`_
     - kudu_port
     - GDS and whole sign-off (second try)
     - +72.7 (sign-off, SS)
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 3,302 um2, 12,604 logic cells
   * - `kudu_edf_first_pass <kudu_edf_first_pass.rst>`_
     - kudu_edf
     - GDS and whole sign-off
     - +31.6 (sign-off, SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 14,270 um2, 66,410 logic cells
   * - `kudu_edf_first_pass <kudu_edf_first_pass.rst>`_, second run
     - kudu_edf
     - GDS and whole sign-off
     - +8.1 (sign-off, SS)
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 15,538 um2, 66,855 logic cells
   * - `kudu_edf_clock_balance <kudu_edf_clock_balance.rst>`_, trials A to C
     - kudu_edf
     - detailed route (trials)
     - +28.8 to +36.2 (global route)
     - 0
     - not read
     - 0
     - not read
     - skew across both levels 73.7, 52.7, 52.6 ps
   * - `kudu_edf_grid_m7 <kudu_edf_grid_m7.rst>`_
     - kudu_edf
     - GDS; power, ir, grid, routing, drc
     - +8.4 (flow, SS)
     - 0
     - not read
     - 0
     - 0
     - IR drop 0.72% fed every 20 um, 1.03% every 40 um
   * - `closing <closing.rst>`_, cd23b05
     - kudu_port
     - GDS and whole sign-off, SIGNOFF PASS
     - +71.6 (sign-off, SS)
     - 0
     - +19.0 (FF)
     - 0
     - 0
     - 3,518 um2, 12,613 cells
   * - `closing <closing.rst>`_, cd23b05
     - kudu_edf
     - GDS and whole sign-off, SIGNOFF PASS
     - +21.5 (sign-off, SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 15,173 um2, 67,021 cells
   * - `kudu_edf_hold_buffers <kudu_edf_hold_buffers.rst>`_, cd23b05
     - kudu_edf
     - report on the closing run's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,563 hold buffers, 7,811 on scan hops
   * - `kudu_port_hold_buffers <kudu_port_hold_buffers.rst>`_, 99ed414
     - kudu_port
     - report on the release run's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,488 hold buffers, 3,073 on scan hops
   * - `release_1.0 <release_1.0.rst>`_, 99ed414
     - kudu_port
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +71.6 (sign-off, SS)
     - 0
     - +19.0 (FF)
     - 0
     - 0
     - 3,518 um2, 12,613 cells
   * - `release_1.0 <release_1.0.rst>`_, 99ed414
     - kudu_edf
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +21.5 (sign-off, SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 15,173 um2, 67,021 cells
   * - `hold_recovery <hold_recovery.rst>`_, 9249967
     - both
     - GDS, hold cells and 5 ps margin, chains by location
     - +30.6 (flow, SS, top)
     - 0
     - +7.6 (flow, FF, top)
     - n/a
     - n/a
     - 606 and 10,791 hold cells
   * - `hold_recovery <hold_recovery.rst>`_, trials before dbe5744
     - both
     - GDS, chains by gate, first walk
     - +3.9 (flow, SS, top)
     - 0
     - n/a
     - n/a
     - n/a
     - 359 and 2,859 hold cells, top scan wire 109.3 mm
   * - `hold_recovery <hold_recovery.rst>`_, trials before dbe5744
     - both
     - GDS, tree walk, ports by chain end
     - +21.4 (flow, SS, top)
     - 0
     - n/a
     - n/a
     - n/a
     - 369 and 2,612 hold cells, chain ports out of order
   * - `hold_recovery <hold_recovery.rst>`_, after 994c7a9
     - kudu_edf
     - GDS, crosspoint gates by calendar column, not kept
     - -1.0 (flow, SS)
     - -1.0
     - n/a
     - n/a
     - n/a
     - 2,813 hold cells
   * - `release_1.1 <release_1.1.rst>`_, 994c7a9
     - kudu_port
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +92.5 (sign-off, SS)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 3,279 um2, 12,613 cells, 369 hold cells
   * - `release_1.1 <release_1.1.rst>`_, 994c7a9
     - kudu_edf
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +11.7 (sign-off, SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 14,371 um2, 67,021 cells, 3,148 hold cells
   * - `mutant_survivors <mutant_survivors.rst>`_
     - both
     - RTL testbench on release 1.1's mutated design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 of 8 survivors caught, 2 reach no port
   * - `release_1.2 <release_1.2.rst>`_, d1b2f35
     - kudu_port
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +92.5 (sign-off, SS)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - layout equal to release 1.1's; mutants 30/30 and 19/20
   * - `release_1.2 <release_1.2.rst>`_, d1b2f35
     - kudu_edf
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +11.7 (sign-off, SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - layout equal to release 1.1's; mutants 29/30 and 20/20
   * - `flow_signoff_timing <flow_signoff_timing.rst>`_
     - both
     - final timing of the release 1.2 layout against the sign-off's
     - +11.1 top, +88.2 partition (flow, SS; +1.3 and +80.1 before)
     - 0
     - +10.1 top, +12.2 partition (FF)
     - n/a
     - n/a
     - layout unchanged
   * - `hold_trim <hold_trim.rst>`_
     - kudu_port
     - GDS, trim stage, slack sign-off check
     - +92.7 (sign-off, SS)
     - 0
     - +9.3 (FF)
     - n/a
     - n/a
     - 206 hold cells, 163 removed of 369
   * - `hold_trim <hold_trim.rst>`_
     - kudu_edf
     - GDS, trim stage, slack sign-off check
     - +0.7 (sign-off, SS)
     - 0
     - +2.9 (FF)
     - n/a
     - n/a
     - 2,275 hold cells, 1,384 removed of 3,659
   * - `region_trees <region_trees.rst>`_
     - kudu_edf
     - GDS, slack sign-off check (trials K and L)
     - +46.7 and +74.5 (sign-off, SS; +11.7 in release 1.2)
     - 0
     - +2.7 and +6.8 (FF)
     - n/a
     - n/a
     - 1,140 and 1,147 hold cells (3,148 in release 1.2)
   * - `release_1.3 <release_1.3.rst>`_, 5a63f9b
     - kudu_port
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +92.7 (sign-off, SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 3,269.6 um2 cells, 215 hold cells
   * - `release_1.3 <release_1.3.rst>`_, 5a63f9b
     - kudu_edf
     - GDS, whole sign-off and release bars, SIGNOFF PASS
     - +63.5 (sign-off, SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 14,157 um2 cells, 1,246 hold cells
   * - `eco1 <eco1.rst>`_, cbd0257
     - kudu_edf_eco1
     - ECO stage on the routed top, whole sign-off, SIGNOFF FAIL on the goal nets_rerouted (35, at most 34)
     - +63.5 (sign-off, SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8 cells swapped, 4 added, 38 nets routed again
   * - `release_1.4 <release_1.4.rst>`_, 2bd354e
     - kudu_port
     - GDS equal to release 1.3's, whole sign-off and release bars, SIGNOFF PASS
     - +92.7 (sign-off, SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 3,269.6 um2 cells, 215 hold cells
   * - `release_1.4 <release_1.4.rst>`_, 2bd354e
     - kudu_edf
     - GDS equal to release 1.3's, whole sign-off and release bars, SIGNOFF PASS
     - +63.5 (sign-off, SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 14,157 um2 cells, 1,246 hold cells
   * - `release_1.4 <release_1.4.rst>`_, 2bd354e
     - kudu_edf_eco1
     - ECO top, whole sign-off and release bars, SIGNOFF PASS
     - +63.5 (sign-off, SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 14,157.5 um2 cells, 1,246 hold cells
   * - `release_1.5 <release_1.5.rst>`_
     - both
     - release 1.5, make signoff on a clean checkout of f6ac834, SIGNOFF PASS at both levels; flat shift hold at FF missed
     - +39.5 top, +84.8 partition (sign-off, SS)
     - 0
     - +3.4 top, +6.7 partition (FF); flat shift -1.2 (FF)
     - 0
     - 0
     - 14,446.0 and 3,287.6 um2 cells; 1,585 and 215 spares
   * - `spare_cells <spare_cells.rst>`_
     - both
     - spare-cell trials to final timing and three release runs
     - +7.2 to +43.3 top (flow, SS)
     - 0
     - +3.4 to +5.4 (FF)
     - 0
     - 0
     - 1,208 to 1,585 top spares
   * - `core_reset_links <core_reset_links.rst>`_
     - both
     - sign-off (clean checkout of 96ab412), after a run with ``reset_port`` held that stopped at the trim
     - +57.6 top, +52.9 partition (sign-off, SS); -19.6 on ``scan_out[67]`` in the stopped run
     - 0
     - +1.2 top, +6.0 partition (FF); flat shift -0.6
     - 0
     - 0
     - 14,324.4 and 3,286.7 um2 cells; 1,548 and 214 spares
   * - `core_reset_links <core_reset_links.rst>`_ (second layout)
     - both
     - sign-off (clean checkout of 8641f3f), after three working layouts
     - +54.7 top, +81.3 partition (sign-off, SS); +9.4 on ``scan_out[68]`` (flow) before the chain change
     - 0
     - +5.7 top, +5.8 partition (FF); flat shift +2.2 (SS), +5.2 (FF)
     - 0
     - 0
     - 14,317.0 and 3,296.7 um2 cells; 1,533 and 214 spares
