Staging depth from trial synthesis
==================================

The partition was synthesized at the slow corner with STAGE_DEPTH set to 5, 6, 7 and 8, on the RTL of commit
3d4072f with only the depth changed, using the project's synthesis script with inferred clock gates and registers
kept by name.

.. list-table::
   :header-rows: 1

   * - STAGE_DEPTH
     - Cells
     - Registers
     - Worst slack (ps, estimate)
   * - 5
     - 10,120
     - 4,328
     - +0.9
   * - 6
     - 10,786
     - 4,856
     - +11.3
   * - 7
     - 11,866
     - 5,368
     - -1.3
   * - 8
     - 12,613
     - 5,880
     - -13.0

Every depth lies well below the planned 22,000 cells, so the deepest allowed depth, 8, comes nearest and is set
in kudu_pkg (commit c1021fe). The partition holds fewer cells than planned because inferred clock gates
replace the load-enable multiplexers of the intake FIFO, the staging FIFOs and the budget table.

The same script put the top at 72,906 cells with 15,227 registers, against the planned 25,000 and the ceiling of
38,000 (57,000 with the allowed ratio of 1.5). About 15,500 of these cells are inverters, one behind nearly every
flop, because the kit's scan flop has only an inverted output. Not yet checked: whether the sign-off size count
takes them as repeaters.
