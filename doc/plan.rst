Plan of reefing-bf
==================

reefing-bf is the coherent stitching beamformer of a 3D ultrasound imaging
processor. A tiled sparse matrix probe fires one tile at a time. For each
firing the block loads a 256-sample window of baseband data for each of the
tile's 16 channels, then forms the 1,024 voxels of one zone, one voxel per
cycle, and adds them coherently into that zone's accumulator. Overlap voxels
of consecutive tiles are cross-correlated, and the angle found corrects the
same tile in the next acquisition. A finished zone drains over the voxel
stream while the other zone accumulates. Ports and registers are specified in
the interface document.

Function
--------

This section is bit-exact; the reference model in ``model/`` follows it.
``>>`` is an arithmetic shift right (rounding towards minus infinity) and
``isqrt`` is the integer square root, rounded down.

Length unit
~~~~~~~~~~~

Positions and path lengths are in units ``u`` of one sixteenth of the
distance that sound travels in one sample period. A round-trip path of
``L`` units is a delay of ``L / 16`` samples.

Voxel geometry
~~~~~~~~~~~~~~

A zone holds 8 x 8 x 16 voxels. Voxel ``v`` (0 to 1,023) has ``ix = v[2:0]``,
``iy = v[5:3]`` and ``iz = v[9:6]``, so X varies fastest. The zone index
``k`` counts the firings marked last tile since the most recent firing marked
new acquisition, modulo 16, so zones stack in depth.

::

    X = ORIGIN_X + ix * STEP_X                      (wrapped to signed 14 bits)
    Y = ORIGIN_Y + iy * STEP_Y                      (wrapped to signed 14 bits)
    Z = ORIGIN_Z + (16 k + iz) * STEP_Z             (wrapped to unsigned 14 bits)
    x = X - TILE_X[t]                               (wrapped to signed 14 bits)
    y = Y - TILE_Y[t]                               (wrapped to signed 14 bits)
    z = Z
    tx = isqrt(x^2 + y^2 + (z + VSRC)^2) - VSRC     (unsigned 16 bits)

``t`` is the firing's tile. The transmit path ``tx`` is measured from a
virtual source ``VSRC`` units behind the tile's origin, so VSRC = 0 is a
diverging wave from the origin. The sequencer sends ``x``, ``y``, ``z`` and
``tx`` on ``geo_*``.

Delay, sample and phase, for each channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel ``c`` of a slice has its element at ``(ex, ey, 0)`` from the tile
origin (register ELEM[c]).

::

    dx = x - ex, dy = y - ey, dz = z                (exact, 15 bits)
    rx = isqrt(dx^2 + dy^2 + dz^2)                  (15 bits)
    total = tx + rx                                 (17 bits)
    rel = total - 16 * WIN_START                    (signed)
    inwin = (0 <= rel < 4096)
    addr = (rel >> 4) mod 256                       (window address)
    phase = ((total * FDEMOD) >> 8) mod 4096        (turns / 4096)

The sample is the window word at ``addr``: I is bits 15 to 0 and Q bits 31
to 16, both signed.

Cosine and sine come from a quarter-wave table of 65 entries,
``T[j] = round(2047 * sin(pi j / 128))`` for ``j`` = 0 to 64. With
``p = phase >> 4``, ``q = p >> 6`` and ``i = p mod 64``:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - T[64 - i]
     - T[i]
   * - 1
     - -T[i]
     - T[64 - i]
   * - 2
     - -T[64 - i]
     - -T[i]
   * - 3
     - T[i]
     - -T[64 - i]

Apodization, rotation and the aperture gate:

::

    wI = (I * APOD[c]) >> 8,  wQ = (Q * APOD[c]) >> 8
    rI = (wI * cos - wQ * sin) >> 11
    rQ = (wI * sin + wQ * cos) >> 11
    open = (APER == 0) or ((dx^2 + dy^2) * APER <= dz^2 * 4)
    contribution = (rI, rQ) if inwin and open, else (0, 0)

APER = 16 F^2 gives an f-number F: the element is used when its lateral
distance is at most z / 2F. The partial sum of a slice is the sum of its four
channels' contributions, 20 bits signed for I and Q; it cannot overflow.

Combiner and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~

::

    SI = psum0_i + psum1_i + psum2_i + psum3_i      (and SQ alike, 21 bits)
    (cc, cs) = cordic_rotate(CORR[t])               (signed 16 bits)
    RI = (SI * cc - SQ * cs) >> 14
    RQ = (SI * cs + SQ * cc) >> 14
    A[v] = sat32(RI)            for the first tile of the zone
    A[v] = sat32(A[v] + RI)     for the later tiles, and alike for Q

``sat32`` clamps to -2^31 .. 2^31 - 1. The correction for a tile is taken
from the active table when its load starts.

``cordic_rotate(a)`` for a 16-bit angle ``a`` (2^-16 turn):

::

    q = ((a + 0x2000) >> 14) mod 4
    r = a - 16384 q, taken as signed 16 bits (within -8192 .. 8191)
    x, y, z = 9949, 0, r
    for i in 0 .. 15:
        if z >= 0: x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:      x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    then rotate by q quarter turns:
        q = 0: (x, y); 1: (-y, x); 2: (-x, -y); 3: (y, -x)

``ATAN[i] = round(65536 * atan(2^-i) / (2 pi))``. The start value 9949 is
``round(16384 * K)`` with the CORDIC gain ``K = 0.607253``, so ``cc`` and
``cs`` are scaled by about 2^14.

Correlator and angle estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A voxel is an overlap voxel when ``OVL_BASE <= v < OVL_BASE + 256``; its
overlap address is ``o = v - OVL_BASE``. For each overlap voxel the stitch
keeps the tile's rotated value, scaled and saturated:

::

    cur = sat16((RI + 16) >> 5), and alike for Q

``sat16`` clamps to -32,767 .. 32,767. A full-scale sum of 16 channels fits
after the shift, and the clamp keeps 256 products within the 40-bit sum.

The first tile of a zone is the reference: it only stores its values. Every
later tile of the zone also reads the previous tile's value ``prev`` at the
same address and accumulates, over its 256 overlap voxels from zero:

::

    CR += curI * prevI + curQ * prevQ               (40 bits)
    CI += curQ * prevI - curI * prevQ               (40 bits)

A tile is correlated only if the previous tile stored its values in the same
zone and acquisition; otherwise, and after a core reset, it is treated as a
reference. After the tile's last overlap voxel, the residual angle is

::

    theta = cordic_vector(CR, CI)                   (16 bits)

    cordic_vector(x, y):
        z = 0
        if x < 0: x, y, z = -x, -y, 0x8000
        for i in 0 .. 15:
            if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
            else:      x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        return z mod 65536

``theta`` is the angle by which this tile, as corrected, leads the previous
one. The residual of a tile against the zone's reference is the running sum
``R = R_previous + theta`` (16 bits, wrapping), with ``R = 0`` for the
reference. The entry for the next acquisition is

::

    NEXT[t] = CORR[t] - (R >> SHIFT)                (R signed 16 bits, result mod 2^16)

so that a constant error is removed in one acquisition with SHIFT = 0 and
approached geometrically with a larger SHIFT. Every tile writes its NEXT
entry, the reference too (with ``R = 0``). When several zones of one
acquisition contain the same tile, the last one written is kept.

Correction tables
~~~~~~~~~~~~~~~~~

The active table (CORR) is read by the combiner and the next table (NEXT) is
written by the estimator. At the load of a firing marked new acquisition, once
the estimator has finished, the tables swap: every NEXT entry that was not
written during the acquisition first takes the CORR value, and then NEXT
becomes CORR. Both tables are zero after a core reset.

Drain
~~~~~

The drain sends ``A[0]`` to ``A[1023]`` of a completed zone, each as
``{AQ, AI}``.

Pipeline and latency
--------------------

Every partition port is registered. Voxel issue is the sequencer's output
register (cycle 0). The requirements fix at most 24 cycles from issue to the
accumulator write, with the slices in lockstep.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - sequencer output register to slice input register
     - 1
   * - slice input register to ``psum`` output register
     - 16
   * - slice output to stitch input register
     - 1
   * - stitch input register to bank write
     - 5
   * - spare
     - 1

The slice's 16 cycles:

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - 0
     - ``geo_*`` input register
   * - 1
     - differences and the first half of the squares
   * - 2
     - ``dx^2 + dy^2 + dz^2``; the aperture product starts
   * - 3 to 10
     - square root, two result bits a stage
   * - 11
     - ``total`` and the window address into the SRAM; phase product, first half
   * - 12
     - sample from the SRAM; ``phase``
   * - 13
     - weighted sample; cosine and sine
   * - 14, 15
     - complex rotation and the aperture gate
   * - 16
     - channel sum, the ``psum`` output register

The stitch's 5 cycles: input register; sum of four partial sums; two stages
of rotation by the correction, with the bank read issued during the second;
the saturating add, written at the next edge.
