First synthesis of every level
==============================

Run: ``make synth`` at commits 5a6eb34 (slice), 9a3ca5c (stitch) and
0bf353d (top), slow corner, all three threshold flavors, register policy
keep. The top is synthesized with its partitions as black boxes. Figures come
from ``build/synth/<level>/results.txt`` and ``cells.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - registers
     - area (um2)
     - SLVT share
     - estimated WNS before repair (ps)
   * - ``bf_slice`` (each of four)
     - 21,000
     - 28,665
     - 4,101
     - 5,421
     - 16.1%
     - -188.6
   * - ``bf_stitch``
     - 22,000
     - 17,301
     - 2,817
     - 7,545 (18 macros included)
     - 9.7%
     - -199.6
   * - ``bf_top`` (own logic)
     - 10,000
     - 9,970
     - 2,651
     - 1,469
     - 2.9%
     - -42.9
   * - whole block
     - 116,000
     - 141,931
     -
     -
     -
     -

The slice is 36% over its plan and the stitch 21% under. In the slice, the
complex rotation's products and the weighting are about a third of the area,
and each of the 16 channels carries its own 16-cycle pipeline, so the slice's
count moves with the channel count as the plan expected. The stitch holds
fewer cells than planned because its CORDIC units are iterative and its
buffers are macros. Function was neither padded nor cut. The planned sizes in
the plan (section Levels) were corrected to these counts, and the outline
follows from them (the floorplan document).

The worst slice path before repair runs from ``geo_y_q`` through an
unbuffered fan-out of 13 on a full-adder carry into the split square
products; repair in placement buffers it. The synthesis estimate after
repair met the period with 1 ps to spare, so the slice's placed timing is the
figure to watch.
