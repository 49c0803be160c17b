Top placement on the real partition abstract
============================================

The top was synthesized with the partitions as blocks, floorplanned from the partition's LEF (101.196 x 58.860
um), scan-swapped and stitched, and placed at 8 threads by ``make place-kudu_edf``. Timing is at the slow corner
with 5% derates and the specified uncertainty, with ideal clocks and the partition's slow-corner view.

.. list-table::
   :header-rows: 1

   * - RTL
     - core_clk WNS (ps)
     - TNS (ps)
     - Worst path
   * - 589a4d8 (before the release buffer change)
     - -37.0
     - -820
     - ``u_port_4/xbar_desc`` to ``u_slice_7`` crosspoint, 353 um of wire
   * - working tree during the refill change
     - -275.0
     - -6,492
     - time pipe to ``u_slice_6.u_calendar.u_dequeue_select.pick_q``, 29 cells
   * - 6bb1a0e with 84 scan chains
     - +43.5
     - 0
     - crosspoint head to ``u_merge_arbiter.merged_desc``

cfg_clk had +443.6 ps and every pipe clock +433.3 ps. The intermediate RTL's failure came from a dequeue
search that waited on the current bucket derived from the time input; the committed refill change takes that
wait off the path.

The first stitching put the top's 15,166 core_clk flops into 15 chains of 1,012, over the limit of 1,000, which
the layout check reported. The top now has 84 chain ports, and its own flops sit in 19 core_clk chains of at most
799 and one cfg_clk chain of 105. The layout check passes every target on this placement: 2:1 outline
(453.600 x 226.800 um), channels of 11.988 um, the keep-out free of cells with placement and M1 to M4 blockages,
eight SRAMs upright and fixed, eight partitions (north R0, south mirrored), pin sides, and every chain traced from
port to port.

The top holds 73,475 cells after synthesis. Not checked in this run: clock trees, hold, routing and the fast
corner.

After the slice change of commit d4be99a every slice endpoint had at least +38.6 ps, but the top's east-edge
egress registers are not held beside their pins: one bit of ``egr_desc_0`` read -128.1 ps in a placement at 8
threads, and the CI run of commit 2644339 at 4 threads read -67.8 ps with a TNS of -320.8 ps. The next step is to
place the egress registers beside the east pins in the top's floorplan script.
