Release 2.6: the tiles run takes Z past 8,192 and through its wrap
===================================================================

A one-line fault in the geometry sequencer passed all twelve runs of the
bench: the adder that forms a zone's start depth,
``ORIGIN_Z + 16 k STEP_Z``, made 13 bits wide instead of 14
(``u_z_start`` in ``bf_geometry_sequencer``). Z then comes out modulo
8,192 instead of 16,384. Release 2.6 adds the missing trial to the
``tiles`` run and signs the block off again. The RTL and every layout are
release 2.5's.

Why no run saw it
-----------------

Every run configured ORIGIN_Z = 320 with STEP_Z of 12 or less (or left
both at their reset values), so the deepest voxel of any run was at
Z = 320 + 255 x 12 = 3,380. Bit 13 of Z was never set and Z never wrapped,
and a zone start taken modulo 8,192 gave the same outputs. In the
simulator, on a copy of release 2.5's sources with the 13-bit adder, all
twelve runs printed ``BENCH PASS``.

The trial
---------

The bench's author wrote it from the Plan of reefing-bf (Function, Voxel
geometry, where Z wraps to unsigned 14 bits) and from the Interface of
reefing-bf (Registers). It is the last part of the ``tiles`` run, not a run
of its own, because the sign-off command allows twelve bench runs at most
and a thirteenth failed its design check::

    fail bench/runs: 13 runs (at most 12)

After the run's earlier zones have drained, a checkpoint set writes new
geometry and two acquisitions follow:

.. list-table::
   :header-rows: 1

   * - register
     - first acquisition
     - second acquisition
   * - ORIGIN_XY
     - (-840, -840)
     - kept
   * - ORIGIN_Z
     - 12,300 (bit 13 set)
     - 6,000
   * - STEP (X, Y, Z)
     - 240, 240, 120
     - 240, 240, 255
   * - WINDOW of slices 0 to 3 (APER, WIN_START)
     - (8, 1,024), (0, 1,536), (16, 1,792), (4, 0)
     - kept
   * - zones x tiles
     - 3 x 2 (tiles 0 and 1), zones 3 to 5 of the run
     - 3 x 1 (tile 2), zones 6 to 8

Slices 0 to 2 watch 2,048 units of depth from Z = 8,192, 12,288 and
14,336, and slice 3 the first 2,048 units, so voxels on both sides of the
wrap contribute. In the first acquisition zone 5 passes 16,383 after three
layers and goes on from Z = 116. In the second, ORIGIN_Z has bit 13 clear,
zone 7's start passes 8,192 through the zone index alone and zone 8 wraps
after nine layers. The generator asserts from the model that every voxel
of zone 3 contributes at Z of 8,192 or more (2,048 over its two tiles),
that zone 7 has at least 256 such voxels (512), and that zones 5 and 8
each have at least 256 contributing voxels on each side of the wrap (278
and 1,053, 576 and 281). The ``tiles`` run grew from 21 to 30 firings and
from about 152,500 to 197,000 cycles. Its first three zones, and the
vectors of the other eleven runs, are unchanged.

In the simulator the run passes on the RTL. On the copy with the 13-bit
adder it fails at the first deep zone, with zones 3, 4, 5, 7 and 8 and
three table reads wrong (zone 6 starts at 6,000 and is not touched)::

    BENCH FAIL 135637590 ps cycle 162635: zone 3: signature 51d88627df287325, expected cf74a589a014cac2
    BENCH FAIL 152041536 ps cycle 182304: zone 8: signature e4d92c31f010a68d, expected 751a7f350fcd6f5f
    BENCH FAIL: 8 errors

The sign-off command's bench, which uses another simulator, fails the same
copy at the same zone (``signoff run signoff/bf_top.toml --only
design,bench`` in a clone of e356381 with the one line changed)::

    FAIL  bench        15 of 16 items passed, 39 s
            fail run/test=tiles,period_ns=0.833: BENCH FAIL 135637590 ps cycle 162635: zone 3: signature 51d88627df287325, expected cf74a589a014cac2, after: FIGURE traffic_start_ns 73662; see ...

Sign-off run
------------

``make signoff RECORD=1`` in a clean clone of e356381 with ``build/``
empty, 11:35 to 13:32 UTC, exit 0. It rebuilt every level from synthesis.
Every level's layout came out as release 2.5's: ``runs/signoff.csv`` came
back unchanged, and both revisions' hand-off manifests, which hold the
checksums of the merged GDS and of every SPEF, equal the committed ones
(sign-off's rebuilt check passed as well). Verdict lines::

    SIGNOFF PASS bf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_stitch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    SIGNOFF PASS bf_top-rev2: 30 passed; not applicable: lock, antenna, faults, record

The own checks passed, 14 of 14 for the first revision with 62 of 62
negative cases, and 12 of 12 for the second. ``signoff lock`` in the
working tree gives LOCK PASS. With the layouts unchanged, every timing,
clock, power and area figure is release 2.5's (runs/024). The bench's
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.5
     - release 2.6
   * - bench runs, RTL simulation time in sign-off (top)
     - 12
     - 12, 9.1 s
   * - coverage of lines and branches (slice / stitch / top)
     - at least 97.4, 93.9% at every level; top 99.5, 98.3%
     - 99.6, 97.5 / 97.4, 93.9 / 99.5, 98.3%
   * - mutants caught, all and control (slice / stitch / top)
     - 93.3, 85 / 96.7, 95 / 93.3, 95%
     - 93.3, 85 / 96.7, 95 / 93.3, 95%
   * - flat timing, setup and hold, first / second revision (ps)
     - +21.3, +9.3 / +7.5, +9.3
     - +21.3, +9.3 / +7.5, +9.3

The drawn mutants and their survivors (14, 26 and the control draw's 109,
the equivalent mutants that runs/013 explains) are the same, because the
sign-off command draws them from the RTL's text, which did not change.
No ECO or metal-change script exists for this release or is needed, and
``eco/`` stays empty.

Open
----

- A lost firing of the sync behind the head as well leaves the head
  waiting until a core reset, and more than 14 firings of earlier syncs
  waiting ahead of a new acquisition's first firing drop its head. Both are
  the rule's stated limits, and no bench trial covers them.
- The bench's ``lost_mid_acquisition`` trials end the run at the first
  wrong zone, so on a failing RTL only the first index shows.
- Flat setup of the second revision is +7.5 ps at ``sync_newacq``; the
  sync inputs still carry four to six hold buffers each.
- Slice utilization is still 0.03 points under the bar, as since 2.2, and
  the read-side ring race still has no failing test.
