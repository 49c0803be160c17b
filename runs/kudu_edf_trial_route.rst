Trial global route of the top
=============================

The band height was fixed from a trial global route of the top, as the plan's review asked (finding R6). The run
placed the real top netlist (71,353 cells, 15,227 flops) with a placeholder partition abstract of the planned size
(100.224 x 57.240 um) and routed it globally on M1 to M7, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Band height (um)
     - Overflow, first pass
     - Overflow, final
     - Fullest cell
     - Die over 100%
   * - stand-in top (65,000 cells)
     - 86.4
     - 1,802
     - 0
     - 122%
     - 0.7%
   * - stand-in top
     - 101.5
     - 1,616
     - 0
     - 109%
     - 0.1%
   * - real top RTL
     - 101.5
     - 1,823
     - 0
     - 119%
     - 0.5%

Layer use on the real netlist was 21.5% on M4, 11.6% on M6 and 4.9% on M7. The crowded strip lies just below
the SRAMs (y from 85 to 100 um), where the crossbar runs east under the calendars.

.. image:: pictures/kudu_edf_trial_route_congestion.png
   :width: 600

The die is therefore 449.280 x 224.640 um with a band of 101.52 um and channels of 11.664 um. With partitions
100 um wide and channels of at most 12 um, the 2:1 outline allows a band between about 82 and 101 um, so the
widest band was taken.

Not checked in this run: detailed routing, timing with the real partition views, and the congestion map of the
router itself, which would not draw without a display. The map above compares the router's segments with the
free tracks of each cell and is approximate.
