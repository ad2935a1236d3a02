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
       between, so no top port changes. The bench drives the top only
       (see the last section).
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
       after the load starts. Caught since by ``test=one_tile`` (last
       section).
   * - ``bf_stitch``
     - 94: zone state 1 opens during a reset
     - It needs a one-cycle reset at the stitch that meets a first tile's
       load start in buffer 1. Caught since by ``test=core_reset`` (last
       section).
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

Directed cases at load starts
-----------------------------

Runs: ``signoff run -j 4 signoff/<level>.toml --only
lock,design,bench,coverage,mutants`` on the RTL of 26534a3 and the bench of
this change, in ``build/signoff/mut7-slice``, ``build/signoff/mut7-stitch``
and ``build/signoff/mut7-top``. The figures before are those of the whole
sign-off runs of runs/006 for the slice and the stitch, and of
``build/signoff/top7a`` for the top, whose draw moved with the reset bypass
of 26534a3. The draws are the same before and after at every level.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``bf_slice``
     - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - ``bf_slice``
     - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - ``bf_stitch``
     - all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - ``bf_stitch``
     - control
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - ``bf_top``
     - all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - ``bf_top``
     - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The stitch's 93 and 94 are caught now, and so is the top's 20 (the test
bypass's pin input stuck, so that a reset pin in test mode does nothing).
Coverage stays at 99.6% of lines and 99.2% of branches in the slice, 97.4%
and 94.9% in the stitch and 99.5% and 98.6% at the top. The slice and the
stitch each count one line and two branches fewer than in runs/006, which is
the reset synchronizer's test mux that 26534a3 moved into a kit cell. The
twelve runs take 4.3 s in the stitch's bench item (3.7 s in ``verif-4``)
and 3.3 s at the top (2.6 s in ``top7a``).

Mutant 93 loads the CORDIC's quadrant on every busy cycle instead of at the
start, so a tile whose CORR entry changes during the 17 cycles of rotation
gets the fine rotation of the old angle with the quarter turns of the new
one. The one_tile run now has a third acquisition in which six one-tile
zones each meet a ring write to their own CORR entry. The bench holds each
firing's first beat until the write frame has ended, then offers it 0, 2,
4, 6, 9 or 12 cycles later. How close to the load start a write still
counts is not specified, so we give each of these zones both signatures and
accept either. Tiles offered 0 to 6 cycles after the frame kept the old
angle, and those at 9 and 12 took the new one. Each new angle differs from
the old one in both its quarter turns and its fine part, so the mutant's mix
matches neither and fails the first four of these zones.

Mutant 94 lets a first tile's load start open zone buffer 1 in a reset
cycle, and the next reset cycle clears the state again. It therefore shows
only when the stitch's reset lasts one cycle, which the synchronizer never
gives in functional mode. Outside sign-off, a core reset stepped over 60
cycles around such a load start, on the draw's ``mutated.v``, changed no
port and no read. In test mode the reset pin drives the domain resets
directly, so a pulse on ``rst_n`` across one clock edge gives a one-cycle
reset. The core_reset run now ends with seven resets at the load of a first
tile in buffer 1. ``rst_n`` falls 3 cycles before the first beat is offered
and 0, 3 and 8 cycles after it, and one-cycle pulses in test mode come 1, 2
and 3 cycles after it. Each functional reset meets an APOD write that
waits for the reset's end and is performed in its first cycles, and the
next sync goes out in the first cycle that ``sync_ready`` allows. After
each pulse the bench reads the stitch's STATUS and the top's STATUS before
the next zone opens. They must read 0x00 and 0x003, and with the mutant the
pulse at 2 cycles leaves buffer 1 accumulating, so they read 0x01 and 0x002.
The pulse needs ``test_mode`` held for 8 cycles after it, since the pin also
clears the synchronizer's first flops, whose reset would otherwise follow
once ``test_mode`` falls. The specification gives no port timing for a reset
in test mode, so the bench checks no port window for these pulses and
pauses its stream checks for 16 cycles after each.

A one-cycle reset with voxels still in the slices trips the stitch's
assertion ``partial_sums_meet_tag`` on the RTL (seen in a trial outside
sign-off), since the slices take the reset a cycle after the stitch. The
pulses therefore come only at load starts after the zones before have
drained.

The ring_reset run has three more ring resets, 8 cycles before, at and 8
cycles after the offer of a first beat, each followed in the first ring
cycle that takes frames again by reads of TILE_ORIGIN[15] and a slice's
APOD.

The slice's 105 still survives. The interface specifies that the slice's
``cfg_rdata`` holds until the next read, and the mutant breaks that at the
partition port, but no port of the top can show it. The ring core takes
``cfg_rdata`` only at step 4 of a read, the slice's ``cfg_addr`` then still
holds the read's offset, and no write can come between the read and that
step, so the value taken is the same. Sign-off does not let a bench reach
inside the design, so the top's bench cannot watch the partition port. Only
a bench of the slice alone could catch it.

The held firings use three new fields of the firing descriptor, which is
now 192 bits wide, and a zone flag for a second signature. The files in
``tests/cases`` are written again by ``model/gen_vectors.py``, and those of
the other nine runs hold the same values. The changed runs also pass from
all ones and from two random starts on the top's final netlist of
``build/signoff/top7a``, run outside sign-off. The partitions' netlists
were not run with the new bench.

