Placement of every level
========================

Runs: ``make pnr-place-bf_slice``, ``pnr-place-bf_stitch`` and
``pnr-place-bf_top`` at commits 76edc4f to 4e8d3bd, four threads, slow
corner with 5% derates and 28 ps setup uncertainty, ideal clocks. The slice
and the stitch were placed from their synthesized netlists with scan flops
swapped in after the floorplan and chains stitched by location after a first
global placement. The top was placed with the partitions' views.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - chains
   * - ``bf_slice``
     - 64.6 x 180.4
     - -10.7
     - -122
     - -10.4
     - 5,910
     - 4, 1,023 to 1,026 flops
   * - ``bf_stitch``
     - shared height 180.4
     - +3.5
     - 0
     - -6.8
     - 8,122 (macros included)
     - 4, 702 to 705 flops
   * - ``bf_top``
     - 393.7 x 197.4
     - +53.6
     - 0
     - -6.7
     - top's own cells
     - 3 (two ``clk``, one ``ring_clk``)

Each level is within the 47 ps (5% of the period) that the trial netlist
aimed at after placement. The first slice placement, with the height of
170.1 um that the plan's first estimate gave, missed by 50.5 ps, and its
worst path went to ``scan_out[3]``: the chain's last flop lay far from the
pin. The partition height rose to 180.36 um once the slice and the stitch
were sized with their scan flops at 52%, and each chain now ends on the
flop nearest its ``scan_out`` pin. The second revision's outline (95% of the
width) was floorplanned too: no west, north or south pin moved, and the
``ch_*`` pins moved west in their order (floorplan document).
