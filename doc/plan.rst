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
``k`` counts the loaded firings marked last tile since the most recent firing
marked new acquisition, modulo 16, so zones stack in depth. Discarded firings
do not count, and neither does the firing itself, so every tile of a zone,
its last tile included, has the same ``k``. The geometry registers are captured when a load starts and hold
for the whole firing.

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

    SI = psum0_i + psum1_i + psum2_i + psum3_i      (and SQ alike, 22 bits)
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
reference. The sums restart at voxel 0 of every tile, and the estimator
starts after voxel 1,023. With OVL_BASE above 768 only the overlap voxels
below 1,024 count. After the tile's last overlap voxel, the residual angle is

::

    theta = 0                       if CR = 0 and CI = 0
    theta = cordic_vector(CR, CI)   otherwise       (16 bits)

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
approached geometrically with a larger SHIFT. ``CORR[t]`` is the active
table's entry when the estimator writes ``NEXT[t]``, so a ring write to
``CORR[t]`` during the tile's firing is used. Every tile writes its NEXT
entry, the reference too (with ``R = 0``). When several zones of one
acquisition contain the same tile, the last one written is kept.

A correlated tile's sums are both zero when every overlap voxel of the tile,
or of the previous one, is zero. This happens when the overlap lies outside
every channel's receive window, or when the aperture gate or the apodization
closes it. Such a tile has nothing to measure. Its ``theta`` is 0, and its
residual is the previous tile's. ``cordic_vector(0, 0)`` itself would return
18,182, the sum of the ATAN table (about 100 degrees). Release 1.1 took that
value, and the running sum carried it into every later tile of the zone and
NEXT into the next acquisition. A reference tile still has ``R = 0``.

The rule covers sums that are exactly zero and nothing else. A sum that is
nearly zero still gives the CORDIC's angle, and that angle can be far off:
CR = 0 and CI = 1, from one overlap voxel of (1, 0) against (0, -1), gives
18,182 as well, and CR = 1 with CI = 0 gives 63,738 (about -10 degrees).
Sums that small come only from a nearly empty overlap, and a threshold or a
normalization ahead of the CORDIC would need new registers, so the base's
spares cannot carry it.

Correction tables
~~~~~~~~~~~~~~~~~

The active table (CORR) is read by the combiner and the next table (NEXT) is
written by the estimator. At the load of a firing marked new acquisition, once
the estimator has finished, the tables swap: every NEXT entry that was not
written during the acquisition first takes the CORR value, and then NEXT
becomes CORR. Both tables are zero after a core reset. The swap waits until every tile
whose voxel 0 has entered the stitch has written its NEXT entry, and after
the swap NEXT equals the new CORR. A ring write to CORR does not mark the
entry as written.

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

The slice's 16 cycles, counted from its input register:

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - 0
     - ``geo_*`` input register
   * - 1
     - coordinate differences, split into high and low parts, with their
       partial products
   * - 2
     - ``dx^2 + dy^2 + dz^2`` and the first square-root stage; lateral and
       depth squares
   * - 3, 4
     - aperture product, then the open flag
   * - 3 to 9
     - the other square-root stages, two result bits each; ``rx`` in 9
   * - 10
     - window address and in-window flag into the SRAM; first half of
       ``rx * FDEMOD``
   * - 11
     - SRAM output; phase index ``p``
   * - 12
     - sample register; table magnitudes
   * - 13
     - weighted sample; cosine and sine with their signs
   * - 14, 15
     - complex rotation; the aperture gate in 15
   * - 16
     - channel sum, the ``psum`` output register

Only bits 19 to 12 of ``total * FDEMOD`` are used, so the phase is formed as
``(tx * FDEMOD + rx * FDEMOD) mod 2^20``, with the transmit term computed once
for the slice. The last window read of a firing happens 12 cycles after the
voxel issue, which the 14-cycle rule for ``ch_tready`` covers.

The stitch's 5 cycles: input register; sum of four partial sums; two stages
of rotation by the correction, with the bank read issued during the first and
the bank word registered before the add; the saturating add, written at the
next edge. A voxel is valid when the delayed tag and all four partial sums
are valid, and an assertion checks that they agree.

At 0.833 ns the stage split above stands. The slices and the stitch keep
their cycles, and the latency from issue to the accumulator write stays at
23 of the 24 cycles. Placed at 0.833 ns with release 1.2's RTL, each unit's
worst path at SS read as below (placement with ideal clocks, so these are
estimates that routing and the tree move by tens of picoseconds).

.. list-table::
   :header-rows: 1

   * - unit
     - worst path
     - slack placed
     - logic levels
     - full-adder and majority cells on it
   * - slice phase and apodization
     - apodization weight to the weighted sample
     - +13.1 ps
     - 15
     - 7
   * - slice delay unit
     - coordinate difference, high by low part
     - +15.8 ps
     - 19
     - 10
   * - slice channel adder
     - channel contributions to ``psum``
     - +41.4 ps
     - 16
     - 13
   * - stitch correlator products
     - overlap value to a partial product
     - -16.0 ps
     - 17
     - 7
   * - stitch correlator accumulate
     - 40-bit complex sum, one cycle
     - +27.3 ps
     - 22
     - look-ahead gates, 7 in a row, look-ahead gates again
   * - stitch combiner
     - sine to the rotated partial sum
     - +12.4 ps
     - 15
     - 5
   * - stitch vectoring CORDIC
     - step count to the 40-bit ``y``
     - +14.6 ps
     - 18
     - 3
   * - top geometry sequencer
     - square root stage, squares, cross product
     - -107 to +30 ps, varying from placement to placement
     - 15 to 23
     - 9, ripple chains of up to 25
   * - top ingress and tile control
     - ``ch_*`` pins to the beat and ``ch_tready`` flops
     - -130.1 ps
     - 1
     - none (200 um of wire)
   * - top scan ports
     - ``scan_in`` to slice 3 in the functional mode
     - -45.9 ps
     - 0
     - none (300 um of wire)

Four things change at the new period. The channel stream's control flops
(the beat's number, last and valid flags, and ``ch_tready``) are kept in a
region by their pins at the northeast corner, because placed freely they
went 190 um west towards tile control and the 425 ps port budget left no
time for the wire. Tile control therefore reads the beat's number, its
waiting flag and ``ch_tready`` through copies registered beside it, and
``ch_tready`` rises from the registered load or discard decision, one
cycle after it. A firing now waits one or two cycles longer on the port
before its first beat is taken (two when the beat arrives just as the
decision could be made), which the zone time does not count (Sizes and
margins). ``ch_tready`` rises 15 cycles after the last voxel issue, against
the 14 that the window rule asks for. In the functional mode the scan ports are not timed for setup,
because ``scan_en`` is 0 and a scan input reaches only unselected scan
multiplexer inputs (the placement stage checks that it reaches nothing
else). The geometry sequencer's lead path takes one more stage: the squares
are kept as carry-save rows and added in two 16-bit halves, and the square
root takes one base-4 digit a stage, trying the digits 1, 2 and 3 side by
side in prefix adders. Its refill loop grows from 13 to 14 cycles, still
inside the 16-entry queue, and its setup after a firing takes one more
cycle, long before a 512-beat load ends, so the voxel issue is unchanged.
The sequencer's worst path placed went from -106.8 to +51.5 ps, for 2,260
more cells at the top.

Inside the block the ports keep what the specification's budgets leave of
the period after the 28 ps setup uncertainty: 380 ps for ``ch_*``, 425 ps
for ``vox_*`` and 305 ps for ``sync_*``. The pins stay at release 1.0's
places.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - where
     - use
   * - ``fakeram7_256x32`` (1RW)
     - 16
     - one for each slice channel
     - sample window, ``{Q, I}`` at the sample index
   * - ``fakeregfile_128x64`` (1R1W)
     - 16
     - stitch
     - two zone buffers of eight banks; voxel ``v`` of buffer ``b`` is in
       bank ``8b + v[9:7]`` at address ``v[6:0]``
   * - ``fakeram7_256x32``
     - 2
     - stitch
     - overlap values of this tile and the previous one, swapped each tile

Each macro sits behind a wrapper (``bf_sram_256x32``, ``bf_regfile_128x64``),
and the project has its own behavioral models of both macros, written from
their LEF pins. The models behave as follows, and the RTL relies on nothing
else:

- A read returns the word one cycle later, at the macro's output, and the
  output then holds until the next read.
- A write leaves the output unchanged.
- A read and a write of one register-file address at the same edge have no
  defined order, since the two ports are clocked by separate gates. The
  design never does this, and an assertion in the wrapper checks it.
- With the enable low the macro does nothing and its output holds.

A window SRAM is either written (load) or read (voxel pass), never both in
one cycle, because tile control never overlaps the two. A bank serves either
the accumulating or the draining buffer, so bank conflicts cannot occur. Each
voxel's bank word is read once and written once per tile, more than 1,500
cycles apart from the next tile's access, so there is no read-after-write
hazard.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.833 ns (1.2 GHz)
     - everything but the ring's shift segment
   * - ``ring_clk``
     - 10 ns
     - the ring's shift register, response and request, asynchronous to
       ``clk``

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.833 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 0
     - 1
     - both 10 ns

The specification's core clock is 0.943 ns (1.06 GHz). Release 2.0 closes
the same design at 0.833 ns (1.2 GHz), the block's second speed grade, so
that the chip can bin a faster part in the same slot. Every mode's
constraints read the period from one file (``constraints/core_clock.tcl``),
and each level's sign-off holds the grade as its own goal on ``period_ns``.
A layout closed at 0.833 ns meets the specification's 0.943 ns as well,
because every other budget of the specification is in nanoseconds and stays
as it was (Levels, and Pipeline and latency at 0.833 ns).

The only signals that cross between the clocks are the ring's request (with
its held command, address and data) and the core's acknowledge (with its held
read data). Each handshake signal passes two flops, and the held data is
sampled only once the handshake says it is stable. The crossing paths are
bounded to one core period.

Both resets are asserted asynchronously and released through a synchronizer
of two flops with asynchronous clear, followed by two plain flops. The plain
flops make the assertion synchronous too, so that the port flops and the reset
tree never see a reset edge that is unrelated to their clock. The core reset
then runs through a pipelined tree to the partitions and the top's units. The
port flops (``ch_tready``, ``sync_ready``, ``vox_tvalid`` and the ring's
accept) close on the first edge of the synchronized reset, before the tree
reaches the logic behind them, and they open last. In ``test_mode`` the reset
pins drive the domain resets directly, so a scan test controls them. Resets
are synchronous everywhere else, since ASAP7's scan flops have no
asynchronous reset. Datapath registers have none.

Clock gating uses the kit's integrated clock-gate cell behind the wrapper
``bf_clock_gate``, with its test enable on ``scan_en``. The gate latches its
enable while the clock is low, so the enable must settle before the rising
edge at the gate's own clock pin. That edge comes ahead of the edge at the
registers or the memory behind it by the gate and the buffers after it,
about 70 ps for a memory's gate at SS, up to about 170 ps for the slice's
pipeline gate, which drives 3,480 flops, and about 190 ps for the ingress
broadcast gate at the top, whose leaf tree alone is 183 ps.

.. list-table::
   :header-rows: 1

   * - group
     - registers or pins
     - enable
   * - slice channel pipelines
     - transmit path, delay units, phase and apodization, channel adder
     - a voxel in the pipeline
   * - window SRAM clock (each of 16)
     - ``clk``
     - the SRAM's ``ce``, a write during a load or a read in a voxel pass
   * - bank write clock (each of 16)
     - ``wclk``
     - the bank's write enable
   * - bank read clock (each of 16)
     - ``rclk``
     - the bank's read enable
   * - overlap SRAM clock (each of 2)
     - ``clk``
     - the SRAM's ``ce``
   * - correlator
     - products and sums
     - an overlap voxel in the pipeline
   * - CORDIC units (2)
     - iteration registers
     - a rotation or vectoring in progress
   * - correction tables
     - CORR, NEXT and the written flags (528 flops)
     - reset, a ring write, a swap or an estimate
   * - drain skid entries (each of 4)
     - a 64-bit word with its flags
     - a bank word landing in that entry
   * - ingress broadcast word
     - ``win_data`` (256 flops)
     - a beat written to the windows

A memory's clock pin draws its full energy on each edge whether or not the
memory is enabled, and a gate costs less than one memory edge in a hundred,
so every memory clock is gated on exactly its own enable. The memory keeps
its enable pin as well, so a gated edge and a disabled edge do the same
thing, and the rules of the Memories section hold unchanged. The gate passes
an edge only in a cycle where the enable was high at that edge, which is the
cycle the memory acts in, so a read's data still arrives one cycle later and
then holds, as the models state, while the clock stays off.

The other groups hold their value on most cycles. Registers that take a new
value on nearly every cycle of traffic stay on the free clock: the ingress
port register (its enable would be ``ch_tvalid``, which arrives late in the
cycle from the east edge), the combiner and the accumulator (busy through
each voxel pass), and the port registers of the voxel stream (whose enable
is high whenever the stream is idle).

With ``scan_en`` high every gate is open, so a shift clocks every register
and every memory. The memories' enables then follow the scan flops and can
write a word. That is harmless, because the memories are outside the scan
test and a test leaves their contents undefined, as power-up does. In
``capture`` the gates follow their functional enables. Both were the same
before the memories had gates, since their clock then ran in every mode.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - macros
   * - ``bf_slice``
     - ``u_slice0`` to ``u_slice3``
     - 28,700 each
     - 4
   * - ``bf_stitch``
     - ``u_stitch``
     - 17,300
     - 18
   * - ``bf_top``
     - the top's own logic
     - 10,000
     - the five partitions

The planned cells are the first synthesis's counts (about 142,000 in all,
against the first estimate of 116,000 with 21,000 in each slice and 22,000 in
the stitch). The slice's complex rotation and weighting took more than
estimated, and the stitch's iterative CORDIC units less.

The slice and the stitch are hardened once and placed as blocks at the top.
Their port budgets split a cycle between the levels: 20% of the period from
a partition's port to its register at each end, 40% for the top's wire and
20% for uncertainty, on-chip variation on the unshared clock path and skew
between the ends. With 833 ps this is 167 ps inside each partition and 333 ps
for the top, against about 220 ps of buffered wire on the longest top path
(slice 3's partial sums to the stitch, about 400 um at 0.5 ps/um). The
partition constraints therefore set an input and an output delay of 80% of
the period (666 ps) at every partition port. The top also guarantees that an
input of a partition holds for 5% of the period (42 ps) after the clock, so
hold padding for a short top branch goes into the top once rather than into
every slice. The stitch's voxel-stream pins are the exception: they lie right
under the top's north pins and take the top's budget of 380 ps plus 60 ps of
wire. ``vox_tready`` reaches the stitch from the top's pin through one
buffer, and padding its hold in the top would eat that budget (a buffer costs
about 44 ps of setup at SS for 21 ps of hold at FF), so the stitch pads it
against a change at the clock edge itself (a minimum input delay of 0).

The first split (15% in each partition, 50% for the top's wire) left each
partition's share to carry the setup uncertainty, the derate on its own
clock path and two hold buffers, and the routed slice missed its input paths
by 36 ps (runs/003).

Sizes and margins
-----------------

Zone time. With the streams never stalling, a firing's first beat is taken
at edge 0 and its last at edge 511. The first voxel issues at most 4 cycles
later (edge 515), the last at edge 1,538, and its accumulator write comes 23
cycles after that, at edge 1,561: at most 1,561 cycles against the limit of
1,600. At the 1.2 GHz grade 1,561 cycles are 1,300 ns. Each channel per slice adds 128 load cycles, so five channels would
need 1,689 and miss the limit. Four channels per slice give the 34 macros
(16 window SRAMs, 16 banks and 2 overlap SRAMs).

Number widths. The largest channel contribution is ``32,640 x 2,047 x
sqrt(2) / 2,048``, about 46,140, so four channels fit the 20-bit partial sum
with room to spare, and the sum of 16 channels (738,000) fits 21 bits. The
correction rotation keeps the magnitude, so the rotated value stays under
2^21 and the 32-bit accumulator cannot saturate within one acquisition of 16
tiles. After the overlap value's shift by five a full-scale sum is about
23,070, and with the clamp at 32,767 the 256 products of a tile add up to at
most 2 x 32,767^2 x 256, just under 2^39, so the 40-bit sum cannot wrap.

Floorplan
---------

The floorplan follows the data flow from east to west: channel data enter at
the east, spread to the four slices, converge on the stitch at the west end
and leave at the north above it. A spine along the south carries the top's
cells, the clock trunk and all of the top's horizontal wiring, because over a
partition the top routes only on M7, which is vertical. The outline, the
partitions' sizes and the east reserve for the second revision are derived
in the floorplan document.

Clock tree and power
--------------------

``clk`` enters at the southwest corner. A buffered trunk runs east along the
spine and taps up to each partition's clock pin on its south edge. The
top's tree is placed by script, stage by stage, so that its depth is the
same in both revisions: 7 cells to each partition pin and 16 to each of the
top's registers (the floorplan document, Clock tree). The budget
at the slow corner is at most 300 ps to a partition pin, 250 ps inside a
partition and 550 ps to any flop, against the limit of 590 ps, with the
arrivals at all flops of both levels within 60 ps (the limit is 100 ps).
Registers on port paths are held within 30 ps of their level's mean
arrival, since sign-off allows 5% of the period (42 ps) at every corner.

The top guarantees the edge at each partition's clock pin, and the
partitions are constrained with it. Their constraints drive ``clk`` from a
BUFx5, which gives 39.0, 26.5 and 19.4 ps at the slice's pin and 38.5, 26.0
and 18.8 ps at the stitch's (SS, TT and FF). The top drives every
partition pin from a BUFx12f placed by the tree, and delivers at most 26.2,
20.4 and 17.7 ps there. With the edge that a partition sees in the chip
also in its own sign-off, hold inside a partition reads the same alone and
in flat timing to within a few picoseconds. Release 1.0 drove the pin like
any input, from a BUFx4 (47, 32 and 24 ps), and flat hold inside the slice
was 4.9 ps below the slice's own.

The partitions route and strap power on M1 to M6 with their supply pins on
M6. The top adds M8 and M9 straps over the whole outline, joined to the
partitions' M6 through stacked vias, and keeps M7 for signals. The static
drop limit of 3% is shared as 2.5% at the top, from its feed points, and
0.5% inside each partition, from its pins. The macros count 1.2 mW for each
256x32 SRAM and 2.0 mW for each register file at full activity, 53.6 mW for
all 34.

Power is judged over the workload's traffic, from the first channel beat
accepted to the last voxel sent (``FIGURE traffic_start_ns`` and
``traffic_end_ns`` of the bench), because the idle start and tail of the
run would dilute it. The memories' clock pins draw their Liberty energy on
every edge, so each is gated on its own enable (Clocks, resets and modes).
The specification's fixed 53.6 mW of memory power stays whatever the
enables do. The whole block's power in that window is at most 70% of
release 1.0's, which was 253.4 mW, so 177.4 mW, and release 2.0 holds it at
1.2 GHz. Everything but leakage scales with the clock (943/833, or 13%), so
release 1.2's 149.25 mW becomes about 169 mW. The levels' own goals share
the 177.4 mW as four slices at 28 mW, the stitch at 55 mW and the top's own
logic at 10 mW.

Test
----

Full scan uses the kit's SDFH flops, swapped in after the floorplan and
stitched by location after global placement, in chains of at most 2,000
flops: four chains in each partition and three in the top, the last of them
for the ring domain alone. No chain ends on a synchronizer's first stage, and
the asynchronously cleared flops of the reset synchronizers are not scanned.
The two plain flops after them are on the chains. The flow means to keep
them off as well, but synthesis puts an inverter between the cleared pair
and the first plain flop, which the flow's search does not follow. At the top, each
partition's chains go straight to the top's ``scan_in`` and ``scan_out``.

Spare cells
-----------

The base layers are fixed for tape-out, and later functional changes are
made in metal only, on spare cells placed in the base. Every level holds
about 1% of the standard cells it had after routing in release 1.1, fill
and tap cells not counted. The spares come in clusters of twelve gates and
one tie cell.

.. list-table::
   :header-rows: 1

   * - level
     - routed cells in release 1.1
     - clusters
     - spare cells with their ties
   * - ``bf_slice``
     - 31,455
     - 24
     - 312
   * - ``bf_stitch``
     - 20,699
     - 16
     - 208
   * - ``bf_top``
     - 15,587
     - 12
     - 156

The second revision keeps the first revision's 156 cells.

Most late fixes invert or gate a signal, add a term to a condition or an
enable, or give a net more drive, and two-input gates with inverters and
buffers do most of that. A wide test, such as a word compared with zero or
a new decode, takes half as many cells and levels of three-input gates.
Every cluster therefore holds an INVx2, a BUFx2, two NAND2x1, two NOR2x1, a
NAND3x1, a NOR3x1, an AND2x2 and an OR2x2. Two more cells come from one of
four sets in turn, so that every four clusters hold one of each complex
gate and a flop for a signal that must move by a cycle:

.. list-table::
   :header-rows: 1

   * - cluster number modulo 4
     - cells
   * - 0
     - AOI22x1, XOR2x1
   * - 1
     - AO22x1, DFFHQNx1
   * - 2
     - OAI22x1, XNOR2x1
   * - 3
     - AOI21x1, OAI21x1

An AO22 with an inverter makes a two-input mux, and the AOI and OAI gates
fold a changed cone into one level. A NAND2 with both inputs on one signal
stands in for a second inverter. The tie cell holds every input of its
cluster and also serves a change as a constant. It is a TIELOx1 in even
clusters and a TIEHIx1 in odd ones, so both constants are close to any
spot. Every spare is RVT, the flavor of most of the synthesized logic,
because an idle spare should leak little and a change should time like the
logic it joins. None of the sizes that the flow bars (``*xp*``, ``*x1p*``)
is used.

.. list-table::
   :header-rows: 1

   * - kind
     - ``bf_slice``
     - ``bf_stitch``
     - ``bf_top``
   * - NAND2x1, NOR2x1, each
     - 48
     - 32
     - 24
   * - INVx2, BUFx2, NAND3x1, NOR3x1, AND2x2, OR2x2, each
     - 24
     - 16
     - 12
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1, XOR2x1, XNOR2x1,
       DFFHQNx1, each
     - 6
     - 4
     - 3
   * - TIELOx1, TIEHIx1, each
     - 12
     - 8
     - 6

A third of each level's clusters stand by the regions where a late change
is likeliest, in even shares: the register decode, the pipeline's valid
and reset flops and the window writer in the slice, the ring's core and
tile control at the top. The stitch has ten of its sixteen there, eight of
them by the angle estimator, whose CORDIC and residual decide the
correction loop in cases that a probe seldom shows (an empty or tiny
overlap), one by the correction tables and one by the register decode. A
test of a whole CORDIC register for zero needs about 15 gates of two and
three inputs at its first level alone, and with four clusters by the
estimator such a test reached spares 60 um away and missed setup by
153 ps. The floorplan document shows where they are.

A change script finds the cells by name. Cluster ``k`` holds
``spare_<12k>`` to ``spare_<12k+11>`` in the order of the lists above, its
tie cell is ``spare_tie_<k>`` and the tie's net is ``spare_tie_net_<k>``.
Every input of a spare is on its cluster's tie net, the clock and data of
the flops included, and every output is left open. No spare is on a scan
chain.

Releases and the metal-only change
----------------------------------

Each release is named in the README by the commit of its release run, and
builds from a checkout of that commit with ``make signoff``.

Release 1.2 was built the way a functional change is made once the base
layers are fixed for tape-out. Its base was release 1.1's RTL, laid out with
the spare cells, release 1.0's pins and the top's grid to M9 (Floorplan,
and the floorplan document), and its change, the zero correlation rule and
the new ID, was wired onto spares in metal only. Its checkout holds the
change as patches in ``eco/``, so ``make signoff`` there rebuilds the base,
applies the patches and signs off the ECO's layouts.

Release 2.0 starts a new base. The sources in ``rtl/``, ``tb/``, ``model/``
and ``tests/`` hold release 1.2's function with the patches folded in, and
``eco/`` is empty. The metal-only stage stays for the next late change.
Such a change stands in ``eco/`` as patches to the sources (the model and
its vectors, the testbench case, the RTL), and ``make eco`` applies them in
order to a copy in ``build/eco/src`` and synthesizes the copy. For each
level that the change touches it then finds the patch against the routed
layout, maps it onto the kinds of spare cell that the layout holds in
several ways, binds each gate to the nearest free spare of its kind, keeps
the mapping whose longest path (wire plus a fixed length a gate) is
shortest and wires it in. Only the nets whose pins changed are routed
again. No cell is added, removed or moved. The second revision takes the
first revision's patch, so that both revisions carry the same logic, and
binds it to its own spares. The spare flops are for a change that must move
a signal by a cycle. Such a change costs more than metal, since the flop's
clock pin has to be taken off its tie onto a leaf of the tree and the flop
stays off the scan chains, so the mapping uses only the spare gates.
``make signoff-eco`` signs off the patched copy (``designs/eco``) on the
ECO's layouts, whose ``[frozen]`` checks hold the cells, fill, pins and
outline to the routed layouts, with its runs named ``LEVEL-eco``. With
``eco/`` empty, ``make eco`` stops at once.
