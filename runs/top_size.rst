Cell count of the top
=====================

The top's synthesized netlist holds 73,238 cells that the size check counts (73,459 in all, buffers and ties
aside), against a ceiling of 57,000, which is 1.5 times the 38,000 planned. The partitions are blocks and are not
counted. Run on the RTL of commit 6bb1a0e with the project's synthesis script.

.. code-block:: text

   FAIL  size  1 of 2 items passed
         fail cells: 73238 cells (at most 57000), buffers and ties aside; 38000 planned

The top holds 15,227 registers: 8,320 in the 64 two-entry crosspoints, 1,792 of bucket state, 1,040 at egress and
the rest in the calendars' pipelines, release buffers, counters and configuration path. Of the 15,604 inverters,
10,761 sit directly behind a flop, because the kit's scan flop (``SDFHx1``) has only an inverted output and the
registers keep the polarity of the RTL. About 9,000 more cells are the AND-OR gates of the crosspoint heads and
the merge selects.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - Note
   * - registers kept by name, inferred clock gates (the flow's setting)
     - 72,906 to 73,475
     - over the ceiling by 28%
   * - registers free to hold the complement
     - 70,452
     - the inverters stay; the sign-off comparison with the RTL is then weaker
   * - free polarity with aggressive mapping
     - 70,519
     - no gain
   * - local clock gates on the crosspoint entries (commit 2d18178, for the gating target)
     - 66,410 logic cells in the sign-off count, 67,037 synthesized
     - the 8,320 enable muxes of the crosspoint entries go

The miss stays open at 66,410, 17% over. The next attempt is in the RTL: wide data registers (crosspoints, merge and release
registers, egress) that store the complement of their input, so that the inversion is shared at the input net
instead of repeated behind each flop.
