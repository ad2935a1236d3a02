Mutants of the bench at every level
===================================

Runs: ``signoff run -j 4 signoff/<level>.toml --only
lock,design,bench,mutants``, with the draws that the sign-off files give.
Before the changes the slice was measured in ``build/signoff/mut-slice-1``,
the stitch in ``build/signoff/stitch-mutants`` and the top in
``build/signoff/verif-1`` (commit 804ad69). After them the slice was
measured in ``build/signoff/verif-2`` (commit e9e504c), the stitch in
``build/signoff/verif-4`` and the top in ``build/signoff/verif-5`` (both at
commit 1ef8b2e). A stitch run at e9e504c (``verif-3``) was stopped when the
bench changed. The one change after e9e504c is a renderer pause in the stall
run, and the slice's draw, repeated outside sign-off on the bench of
1ef8b2e, left the same five survivors. Survivors were tried that way
first: the bench built on a draw's ``mutated.v`` and run with
``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``bf_slice``
     - all
     - 22 of 30 (73%)
     - 28 of 30 (93%)
   * - ``bf_slice``
     - control
     - 16 of 20
     - 17 of 20
   * - ``bf_stitch``
     - all
     - 25 of 30 (83%)
     - 29 of 30 (97%)
   * - ``bf_stitch``
     - control
     - 16 of 20
     - 17 of 20
   * - ``bf_top``
     - all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - ``bf_top``
     - control
     - 19 of 20
     - 19 of 20

Most slice survivors lived because every run configured the slices alike.
The aperture factor was 8 everywhere, so its high nibble, its bit 5 and the
closing of the aperture were never seen. FDEMOD was 0x3C00, whose low byte
is zero, so the low half of the transmit phase product stayed zero. Channel
2 of every slice had its element at x = 12, with bit 4 clear. The tiles run
now gives every element its own position off the grid and every slice its
own window, aperture and demodulation step, and reads all of them back
slice by slice. In the first zone the apertures of slices 1 to 3 (0x24,
0x3B and 0x6A) close 38% to 98% of a tile's channel voxels, slice 0 keeps
APER = 0, and the late window of slice 3 drops another 6% to 13%. A low bit
of the transmit phase product shows only when it carries into the phase
index, which needs a voxel whose phase lies within four counts of a carry.
Whether any does depends on the step, and with the first steps tried none
did. The steps of slices 1 to 3 (0x3A51, 0x483D and 0x28CD) were picked from
the run's histogram of path lengths so that several hundred channel voxels
do.

The slice's mutant 106 (the reset value of ``geo_valid_q``) is caught by
the stitch's assertion ``partial_sums_meet_tag``, back since 804ad69.

The stitch survivors needed reads at other times and one more zone. The
stitch's STATUS was only read while idle, where it is zero whether or not
its decode hits and whether or not the first tile opened the zone. The
tiles run now reads the stitch's and the top's STATUS during the voxel pass
of the run's first tile, where they must be 0x01 and 0x000. The estimator's
tile register with bit 1 inverted flips at every cycle in which it holds,
and it names the wrong entry only when a reference tile writes. That write
differs from a correct one only when the entry was written earlier in the
acquisition, so the tiles run has a second zone whose reference, tile 5,
was correlated in the first. A skid entry of the drain written at the wrong
place shows only when the next zone's first words wait behind voxel 1,023,
so the stall run's renderer now holds voxel 1,022 for 12 cycles. The core
reset run also reads most of the configuration after its reset.

What is left:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run fails
   * - ``bf_slice``
     - 12, 95: ``sram_enable`` stuck at 1
     - The window SRAM also reads for voxels outside the window and with no
       voxel in flight. A voxel inside the window makes its own read, and the
       gate in register 15 zeroes the contribution of any voxel outside it,
       so only power changes.
   * - ``bf_slice``
     - 97: the SRAM model's read condition stuck at 1
     - The same, with reads during loads as well. A load never overlaps a
       voxel pass.
   * - ``bf_slice``
     - 25: ``aperture_off_q`` stuck at 0
     - With APER = 0 the aperture product is zero and the comparison passes
       anyway, so the flag is redundant.
   * - ``bf_slice``
     - 105: ``read_strobe`` stuck at 1 on ``cfg_rdata``
     - The slice's ``cfg_rdata`` follows the addressed register instead of
       holding. The top keeps ``cfg_addr`` between accesses, takes
       ``cfg_rdata`` at a fixed step of each read and cannot write in
       between, so no top port changes. The bench drives the top only.
   * - ``bf_stitch``
     - 19: reset value of ``stage_first_voxel[5]``
     - One false tile start after the reset clears the correlation sums,
       which every tile restarts at its voxel 0 before the estimator reads
       them.
   * - ``bf_stitch``, ``bf_top``
     - 102, 108: one entry of the tag delay line shifts through the reset
     - The entry (14 in the stitch's draw, 3 in the top's) takes the cleared
       entry before it one cycle later, and the synchronizer never gives a
       reset shorter than two cycles in functional mode.
   * - ``bf_stitch``
     - 93: the rotating CORDIC loads its quadrant while busy
     - It differs only if CORR of the loading tile changes in the 17 cycles
       after the load starts. A ring write would have to be timed to that
       window from internal latencies, which was not tried.
   * - ``bf_stitch``
     - 94: zone state 1 opens during a reset
     - It needs a core reset whose first cycle at the stitch meets a first
       tile's load start in buffer 1, one exact cycle. Not tried.
   * - ``bf_top``
     - 11: ``pass_buffer`` loaded every cycle
     - Tile control holds ``fire_buffer`` between load starts, so the
       register differs only in the cycle after a load start, when no voxel
       issues.
   * - ``bf_top``
     - 22: slice 1's pipeline clock gate always enabled
     - The pipeline registers have no enables and each voxel's sum depends
       only on its own 16 cycles, so only the partial sums between valid
       voxels change, which the stitch ignores.
   * - ``bf_top``
     - 27: a window SRAM's address bit 3 inverted
     - Writes and reads are inverted alike. Sign-off sets this kind aside,
       but at the top its analysis does not finish.

The twelve runs take 6.9 s together in the stitch's run after the changes
(4.0 s before, on a less loaded machine), and the workload's ``FIGURE
zone_cycles`` is still 1,559. Both draws of the slice and the stitch now
pass their bars, so the slice's run fails only on its row in
``signoff/pending``, which has nothing left to excuse. Coverage and the
gate-level runs of the changed bench were not run.
