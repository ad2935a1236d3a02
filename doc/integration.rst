Integration of reefing-bf
=========================

``bf_top`` is the coherent stitching beamformer of the 3D ultrasound imaging
processor, a hard block in ASAP7. Releases 2.0 to 2.6 run at 1.2 GHz, the block's
second speed grade, and meet the specification's 1.06 GHz as well. For each firing it
takes one tile's channel samples from the channel store at its east edge,
adds the voxels of a zone coherently across tiles, and streams each finished
zone to the renderer at its north edge. The sequencer announces firings on
the south edge, and the west edge holds the clocks, the resets, the register
ring and scan.

Inside, the stitch and four slices stand in a row above a spine of the top's
own cells, and the 34 SRAM macros sit in those partitions. The protocols
behind the ports are specified in the interface document (Interface of
reefing-bf). What releases 2.6, 2.5, 2.4, 2.3, 2.2, 2.1, 2.0 and 1.2 change for the chip is in
the next sections.
The figures in the later sections are those of release 1.1's release run
(``make signoff`` at commit 009bc53), whose parts are listed at the end,
except the clock arrivals under Clocks, which are release 2.5's.
They were not read again for release 1.2, whose sign-off figures are in the
README and in run records 014 and 015.

Release 2.6
-----------

Release 2.6 changes nothing that the chip sees. Its bench has one more
trial, which takes the voxel depth past 8,192 and through its wrap, and its
RTL and layouts are release 2.5's. The hand-off views of both revisions,
with the GDS and SPEF checksums in their manifests, are the same files.

Release 2.5
-----------

Release 2.5 is release 2.4 with the resync rule mended a third time. The
slice and the stitch are release 2.4's layouts; both revisions of the top
are laid out again in the same outline and on the same pins. What the chip
sees change:

- In the resync state a firing that matches neither the new-acquisition
  head nor the sync queued behind it is discarded whatever its number, and
  a sync that joins behind the head with the number of any firing
  discarded under it drops the head (interface document, Sync stream and
  pairing). The firings of a broken acquisition that still wait in the
  channel store are therefore discarded under the next new acquisition,
  which is then loaded with its own firing. Release 2.4 dropped that
  acquisition's head once six or more such firings waited, and hung when
  two firings came before the sync behind a lost first firing.
- A head whose own firing never comes waits for a firing numbered as the
  sync behind it, for a sync behind it with a discarded number, or for a
  core reset. At most 14 firings of earlier syncs may wait ahead of a new
  acquisition's first firing, since syncs are numbered in order modulo 16.
- The timing views are new. The worst setup at the top is ``sync_seq[0]``
  (+25.2 ps at SS) in the first revision and ``sync_newacq`` (+18.5 ps) in
  the second, and hold is +15.7 / +16.1 ps at FF (+9.3 ps in flat timing in
  both).
- Port registers sit within 21.0 / 7.4 ps of the top's mean clock arrival
  at SS.
- Whole-block power at TT over the traffic window is 163.58 / 163.46 mW.

Run record 024 gives the figures of its sign-off run.

Release 2.4
-----------

Release 2.4 is release 2.3 with the resync state mended again. The slice
and the stitch are release 2.3's layouts; both revisions of the top are laid
out again in the same outline and on the same pins. What the chip sees
change:

- In the resync state the new-acquisition head is also dropped when a sync
  joins behind it with the number of the last firing discarded under it,
  and at the second misnumbered firing under it while a sync is queued
  behind it (interface document, Sync stream and pairing). A lost first
  firing therefore no longer holds ``sync_ready`` low when the next
  firing's first beat comes before its sync, or when the firings carry
  wrong numbers. Firings numbered as one of the four syncs before the head
  are still discarded as late ones, so the sequencer must number its syncs
  in order, modulo 16.
- The top's hold repair counts the stream inputs as flat timing does, so
  they carry more hold buffers. The worst setup at the top is
  ``sync_seq[1]`` (+9.9 ps at SS) in the first revision and ``ch_tvalid``
  (+16.6 ps) in the second, and hold is +13.9 / +14.8 ps at FF (+0.4 /
  +9.3 ps in flat timing). The timing views are new.
- Port registers sit within 10.3 / 21.4 ps of the top's mean clock arrival
  at SS, within the plan's 30 ps again.
- Whole-block power at TT over the traffic window is 163.81 / 163.65 mW.

Run record 023 gives the figures of its sign-off run.

Release 2.3
-----------

Release 2.3 is release 2.2 with two faults of the top's logic mended. The
slice and the stitch are release 2.2's layouts; both revisions of the top
are laid out again in the same outline and on the same pins. What the chip
sees change:

- In the resync state a firing numbered as the sync queued behind the
  new-acquisition head drops that head, so a lost first firing no longer
  holds ``sync_ready`` low until a core reset. The sequencer still restarts
  with a new-acquisition sync.
- A core reset keeps the ring's acknowledge up while the request is, so a
  write the core had acknowledged is performed again after the reset, and
  such a read returns the value from before it (Resets).
- ``ring_rst_n`` also resets the core's half of the ring crossing, through
  a synchronizer in ``clk`` that test mode holds out of reset.
- The timing views are new. The worst setup at the top is ``vox_tready``
  (+18.0 ps at SS) in the first revision and ``ch_tdata[83]`` (+22.6 ps) in
  the second; hold at the channel data inputs is +11.3 / +7.0 ps at the top
  (+5.3 / +6.3 ps in flat timing). Port registers sit within 33.9 / 36.4 ps
  of the top's mean clock arrival at SS.
- Whole-block power at TT over the traffic window is 163.53 / 163.44 mW.

Run record 022 gives the figures of its record runs.

Release 2.2
-----------

Release 2.2 is release 2.1 with its area recovered: the same function,
grade (0.833 ns), outline, partitions' outlines and pins in both revisions,
laid out again from synthesis. What the chip sees change:

- Standard-cell area falls from 4,790.3 to 4,638.8 um2 in each slice, from
  2,977.5 to 2,969.3 um2 in the stitch and from 2,514.7 / 2,515.7 to
  2,487.7 / 2,475.9 um2 in the top's own cells (first / second revision).
  The slice and the stitch start their outlines at 53.0% and 52.9% again.
- Whole-block power at TT over the traffic window is 163.49 mW (first
  revision) and 163.48 mW (second), 0.7 mW under release 2.1.
- The timing views (``views/``) are new. The top's mean clock arrival, the
  reference of the port budgets, is 426.5, 323.4 and 265.7 ps at SS, TT and
  FF in the first revision and 421.9, 319.0 and 261.4 ps in the second. The
  worst setup at the top is ``vox_tready`` (+22.7 / +13.7 ps at SS), and
  hold at the channel data inputs is +11.0 ps at the top (+6.8 ps in flat
  timing, first revision), since the top now pads those inputs' hold 6 ps
  short of its margin.
- The stitch pads ``vox_tready``'s hold itself, so its view asks 81.7 ps of
  hold and 60.7 ps of setup at that pin at FF.

Run record 021 gives the figures of its record runs and of its release run.

Release 2.1
-----------

Release 2.1 is release 2.0 with the top's clock tree placed by script
instead of by the tree builder: the same function, grade, outline, pins
and partitions, with the top laid out again from the tree on. What the chip
sees change:

- The clock's arrival at the top's registers, the reference of the port
  budgets, is new (mean 425.1 ps at SS in the first revision); the table
  under Clocks and the Liberty views give it at each corner.
- Setup slack at the top is thinner (+9.1 and +15.3 ps at SS against +36.2
  and +42.2 ps), at the ``sync_*`` inputs; hold at the channel stream's
  inputs in flat timing is +23.2 ps (release 2.0: +0.3 ps).
- Whole-block power at TT over the traffic window is 164.15 mW (first
  revision) and 164.11 mW (second), 1.2 mW over release 2.0.

Run record 020 gives the figures of its record runs and of its release run.

Release 2.0
-----------

Release 2.0 closes the same function at 0.833 ns (1.2 GHz) at SS 0.63 V
100 C with 5% OCV, in the same outline and on the same pins, so that the
chip can bin a faster part in the same slot. The function, the ID
(``0x42460002``), the registers, the outline of both revisions and every
pin (release 1.0's, from the block's pin definition) are those of release
1.2. The port budgets in nanoseconds are unchanged (``ch_*`` 425 ps,
``vox_*`` 380 ps, ``sync_*`` 500 ps, the ring 4 ns), and the ring and scan
still shift at 100 MHz.

What the chip sees change:

- ``ch_tready`` rises one or two cycles later after a firing is paired
  with its sync, since it now comes from a registered decision. It still
  falls on the edge that takes the beat with ``ch_tlast``.
- The timing views (``views/``) are written at the grade's constraints:
  the Liberty of each corner times ``clk`` at 0.833 ns, and the SDCs give
  0.833 ns. A chip that runs the block at 1.06 GHz reads the same views
  with more slack.
- Power in the traffic window rises with the clock (run record 018 and the
  README).
- The top's own logic is larger (the geometry sequencer's square root and
  squares, about 2,300 cells).

Release 2.0 is signed off by its release run (commit 6117d82, run record
019). It gave whole-block power of 162.94 mW (first revision) and 162.72 mW
(second) at TT over the traffic window at 1.2 GHz, against 149.25 mW at
1.06 GHz in release 1.2, setup slack at SS of +36.2 and +42.2 ps at the top,
and clock insertion of 502.5 and 461.3 ps with 41.1 and 43.0 ps of skew
across both levels.

Flat timing across the levels reads hold at the channel stream's data
inputs (``ch_tdata``) +0.3 ps at FF in the first revision, where the top's
own sign-off reads +7.6 ps. Flat timing counts the input delays from the
mean clock arrival over the flops of both levels, which is earlier than the
top's own mean, so the chip should time the ``ch_*`` hold with its own
clock arrival at the block's pin.

Release 1.2
-----------

Release 1.2 changes one rule of the function. A correlated tile whose
correlation sums CR and CI are both zero (every overlap voxel of this tile
or of the previous one is zero) now has ``theta = 0`` and keeps the
previous tile's residual, where release 1.1 added the CORDIC's 18,182 (about
100 degrees) to the running sum and so into the next acquisition's
correction table. Every other case is unchanged. ID reads ``0x42460002``
(``0x42460001`` in releases 1.0 and 1.1). Software that checks ID must
accept the new value.

The change was made in metal only, on spare cells placed in the base. No
cell was added, removed or moved, and the base layers (every layer below
M1, and M1 itself), M8, M9, the outline and every pin are those of the base.
The masks that changed are M2 to M7 and V1 to V6 in the first revision and
M2 to M6 and V1 to V5 in the second, inside the stitch and the top's own
wiring (run record 015). The pins are release 1.0's in both revisions, as
below. The slices are unchanged. The hand-off views under ``views/`` are
those of release 1.2, written from the ECO's layout.

Ports
-----

The budgets below are the delays allowed outside the block in ``func`` mode,
as the constraints set them (``constraints/bf_top.func.sdc``). They do not
count from the ``clk`` pin. They count from the moment the clock reaches the
block's registers, taken at the register whose arrival lies nearest the mean
of all of them (the ``-reference_pin`` of each delay). An input must be at
its pin within its budget after that moment, and an output leaves its budget
to the logic behind the pin. Every minimum delay is 0, so the block meets
hold for inputs that change no earlier than that moment, and its outputs
change no earlier than it.

The constraints drive every input with a ``BUFx4_ASAP7_75t_L`` and load
every output with 5 fF. Clock uncertainty is 28 ps for setup and 8 ps for
hold, and cell and wire delays are derated by 5% either way.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget in ``func``
   * - ``clk``
     - in
     - 1
     -
     - clock (see Clocks)
   * - ``rst_n``
     - in
     - 1
     - async
     - none (see Resets)
   * - ``ring_clk``
     - in
     - 1
     -
     - clock (see Clocks)
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - none (see Resets)
   * - ``ring_frame``, ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - 4,000 ps (40%)
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - 4,000 ps (40%)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - constant in each mode, not timed
   * - ``scan_in[21:0]``
     - in
     - 22
     - ``clk``
     - 471.5 ps (50%)
   * - ``scan_out[21:0]``
     - out
     - 22
     - ``clk``
     - 471.5 ps (50%)
   * - ``scan_in[22]``, ``scan_out[22]``
     - in, out
     - 1
     - ``ring_clk``
     - 5,000 ps (50%)

All west pins are on M4. ``clk`` is at y = 1.5 um, next to the southwest
corner. The others follow from y = 3.0 um upwards at a pitch of 0.384 um in
this order: ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_frame``,
``ring_sdi``, ``ring_sdo``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
``scan_in[22]`` and ``scan_out[0]`` to ``scan_out[22]``.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget in ``func``
   * - ``vox_tdata``
     - out
     - 64
     - ``clk``
     - 380 ps (40%)
   * - ``vox_tvalid``, ``vox_tlast``
     - out
     - 1
     - ``clk``
     - 380 ps (40%)
   * - ``vox_tready``
     - in
     - 1
     - ``clk``
     - 380 ps (40%)

The north pins are on M5 over the stitch, with their lower left corners
from x = 44.256 to 74.496 um, in release 1.0's order rather than in bit
order. The stitch's own pins stand under them.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget in ``func``
   * - ``sync_valid``, ``sync_first``, ``sync_last``, ``sync_newacq``
     - in
     - 1
     - ``clk``
     - 500 ps (53%)
   * - ``sync_tile``, ``sync_seq``
     - in
     - 4
     - ``clk``
     - 500 ps (53%)
   * - ``sync_ready``
     - out
     - 1
     - ``clk``
     - 500 ps (53%)

The south pins are on M5 under slice 1, where tile control sits in the
spine. Their lower left corners start at x = 165.984 um and follow at a
pitch of 0.768 um in name order (``sync_first``, ``sync_last``,
``sync_newacq``, ``sync_ready``, ``sync_seq[0]`` to ``[3]``,
``sync_tile[0]`` to ``[3]``, ``sync_valid``).

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget in ``func``
   * - ``ch_tdata``
     - in
     - 256
     - ``clk``
     - 425 ps (45%)
   * - ``ch_tuser``
     - in
     - 4
     - ``clk``
     - 425 ps (45%)
   * - ``ch_tvalid``, ``ch_tlast``
     - in
     - 1
     - ``clk``
     - 425 ps (45%)
   * - ``ch_tready``
     - out
     - 1
     - ``clk``
     - 425 ps (45%)

The east pins are on M4 in bus order, from y = 3.0 um upwards at a pitch of
0.768 um: ``ch_tdata[0]`` to ``[255]``, ``ch_tuser[0]`` to ``[3]``,
``ch_tvalid``, ``ch_tlast`` and ``ch_tready``.

Test modes and pin files
~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` and ``capture`` both clocks run at 10 ns, and every port other
than the clocks, ``scan_en`` and ``test_mode`` has 4,000 ps in or out against
its own clock. ``ring_frame``, ``ring_sdi``, ``ring_sdo``, ``ring_rst_n``,
``scan_in[22]`` and ``scan_out[22]`` belong to ``ring_clk``, and the rest to
``clk``.

The block's pins are defined in ``constraints/bf_top.pins.tsv``, one row
for each pin with its name, direction, edge, layer, lower left corner,
width and height in um. An east pin's x counts from the die's east edge, so
the same file serves both revisions. The layout places every pin of the top
from it, and the partitions' pins follow the top's. The abstract,
``views/<revision>/bf_top.lef``, and the pin table
``views/<revision>/bf_top.pins.tsv`` give the same shapes in each
revision's own coordinates. Both are written by ``make views`` from the
routed layout, and the own checks fail on any pin of a routed revision
that differs from the definition.

Release 1.1 had moved 80 pins against release 1.0 (the 67 ``vox_*`` pins
and the 13 ``sync_*`` pins), because the top then placed its north pins
over the stitch's pins and its south pins from slice 1's edge. Release 1.2
returns to release 1.0's pins, and the definition keeps them from now on. A
change of a partition's layout no longer moves a pin of the block, and a
chip built on release 1.0's pin table takes release 1.2 without change.
Within each release the second revision keeps every west, north and south
pin of the first (run record Kept-edge pin comparison).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``, ``capture``
     - domain
   * - ``clk``
     - 0.833 ns (1.2 GHz), 0.943 ns (1.06 GHz) in the specification
     - 10 ns
     - everything but the ring's shift segment
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring's shift register, response and request

``ring_clk`` is asynchronous to ``clk``. Only the ring's request and the
core's acknowledge cross between them, through a four-phase handshake inside
the block, so the chip needs no phase relation between the two.

The block buffers ``clk`` from its pin at the southwest corner along the
spine to its own registers and to the partitions. The table gives the mean
arrival at the top's own registers at each corner, which is the reference of
the port budgets, and the largest distance of a port register from that
mean, both from each revision's sign-off with extracted wires (release
2.5's sign-off run, run record 024). Sign-off
allows 5% of the period at every corner (42 ps at 0.833 ns).

.. list-table::
   :header-rows: 1

   * - corner
     - revision
     - ``clk`` mean arrival (ps)
     - ``clk`` port registers from the mean (ps)
     - ``ring_clk`` mean arrival (ps)
   * - SS, 0.63 V, 100 C
     - ``bf_top``
     - 428.1
     - 21.0
     - 113.3
   * -
     - ``bf_top_rev2``
     - 417.7
     - 7.4
     - 107.9
   * - TT, 0.70 V, 25 C
     - ``bf_top``
     - 325.6
     - 19.8
     - 85.0
   * -
     - ``bf_top_rev2``
     - 317.0
     - 8.5
     - 79.9
   * - FF, 0.77 V, 0 C
     - ``bf_top``
     - 268.1
     - 20.6
     - 69.1
   * -
     - ``bf_top_rev2``
     - 260.8
     - 12.7
     - 64.1

Inside the partitions the clock arrives later. The project's clock check
times every sink of ``clk`` across the levels at SS, with wires estimated
from placement rather than extracted, and finds the latest at 487.8 ps
(487.4 ps in the second revision). The skew over all 22,034 sinks is 48.5
ps in the first revision and 51.9 ps in the second (release 2.5). The specification allows 590 ps and
100 ps. The top's tree is placed by script with the same stages in both
revisions (the floorplan document, Clock tree).

The channel store, the renderer and the sequencer that drives ``sync_*`` run
on ``clk`` synchronously with the block. Their port registers must see the
clock when the block's registers do, so the chip's tree has to reach the
block's ``clk`` pin earlier than those registers by the insertion above, at
each corner. Any difference that remains comes out of the port budgets. The
Liberty views carry the insertion as min and max clock tree path arcs
on ``clk`` and ``ring_clk``, so a tree builder that reads them balances the
block without these numbers.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring and the
core's half of the ring crossing. Both are active low and may be asserted
and released at any time, but both clocks must run while their resets are
asserted. Each passes a synchronizer of two flops with asynchronous clear,
followed by two plain flops, in every domain that it resets, so the domain
sees a synchronous reset. In ``func`` mode the reset
pins have no input delay. Their paths from the pins are bounded to one
core period, and hold is not checked on them. At the ports a reset looks as
follows (interface document, section Resets).

.. list-table::
   :header-rows: 1

   * - ports
     - core reset (``rst_n``)
     - ring reset (``ring_rst_n``)
   * - ``ch_tready``, ``sync_ready``, ``vox_tvalid``
     - low from the fourth ``clk`` edge after ``rst_n`` falls until the
       tenth edge after it rises (the interface allows 8 to 16 cycles), so
       ``sync_ready`` is high again from the eleventh
     - not affected
   * - ``ch_*``, ``sync_*`` inputs
     - no beat or sync is accepted while the ports above are low, and syncs
       that arrive are ignored
     - not affected
   * - ``ring_sdo``, ``ring_frame``
     - the ring keeps shifting, and a request waits for the end of the reset
     - ``ring_sdo`` is low, and frames are ignored from the fourth
       ``ring_clk`` edge after ``ring_rst_n`` falls until 4 cycles after it
       rises

A core reset returns every core register to its reset value, the
configuration included. It clears the sync queue, both zone buffers and both
correction tables, and a zone that was draining is lost. The block then
stays in the resync state until a sync marked new acquisition arrives, so the
sequencer must start again with one. A ring request that is pending, or that
arrives during the reset, is performed and acknowledged after it. One that
the core had already acknowledged, with the request still up, keeps its
acknowledge until the ring drops the request; a write is performed again
after the reset, so it holds, and a read returns the value from before it.

A ring reset leaves the core running with its configuration. A request that
was in flight may or may not be performed, and its response is lost.

With ``test_mode`` high, each reset pin bypasses its synchronizer through a
single AND-OR cell and drives its domain's reset tree directly, so the
tester controls the resets like any other input. The ``shift`` and
``capture`` constraints time ``rst_n`` against ``clk`` and ``ring_rst_n``
against ``ring_clk``, with 4,000 ps like the other ports. In ``func``
mode ``scan_en`` and ``test_mode`` are held low.

Power
-----

The block has one supply (``VDD`` and ``VSS``). Its supply pins are the M9
straps, which run over the whole height of the block. The partitions' M6
supply pins join the M9 straps through stacked vias where they cross, and
the top's own rows in the spine and the ingress column repeat the
partitions' rails and M5 and M6 straps. The straps of the top, as the
floorplan script sets them:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - where
   * - M9
     - vertical
     - 0.54
     - 3.6, with ``VDD`` and ``VSS`` 1.8 apart
     - the whole outline, as the block's supply pins
   * - M8
     - horizontal
     - 1.6
     - 10.8, with ``VDD`` and ``VSS`` 5.4 apart
     - the spine, the ingress column and the channel between slices 0
       and 1, in both revisions

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the chip routes nothing across the block and reaches it only at its pins.

Every M9 strap is a supply pin, and the drop analysis feeds each rail over
all of them at once (131 pin shapes for ``VDD`` and 132 for ``VSS`` in the
first revision, 125 and 126 in the second). That stands for a bump array
finer than any real one. The top's drop figures below are therefore lower
bounds until the chip's bump map is given to the analysis as feed points,
and any drop in the chip's grid on the way to the straps comes on top. The
specification's static drop limit of 3% is split into 2.5% for the top, from
its feed points, and 0.5% inside each partition, from its M6 pins.

The workload is the bench run ``test=workload`` (53.3 us) in ``func`` mode
at the TT corner, and power is judged over its traffic, from 30,142 to
48,693 ns, where the block works at its stated throughput. Each revision's
sign-off gives the power and drop of the top, counting each partition at the
power of that partition's own run. The drop inside a partition comes from
the partition's run. The current is computed here as the power over the
0.70 V supply.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bf_top``
     - ``bf_top_rev2``
     - limit
   * - power in the traffic window
     - 149.2 mW
     - 148.9 mW
     - 177.4 mW
   * - of which ``bf_stitch``
     - 46.8 mW
     - 46.8 mW
     -
   * - of which each ``bf_slice``
     - 23.8 mW
     - 23.8 mW
     -
   * - of which the top's own cells (the rest)
     - 7.4 mW
     - 7.1 mW
     -
   * - power over the whole workload
     - 98.4 mW
     - not run
     -
   * - current in ``VDD`` and out of ``VSS`` in the window (computed)
     - 213 mA
     - 213 mA
     -
   * - static drop of ``VDD`` at the top
     - 1.75% (12.2 mV), worst in the ingress column at (369.8, 54.8) um
     - 2.06% (14.4 mV), worst in the ingress column at (374.2, 58.1) um
     - 2.5%
   * - static drop of ``VSS`` at the top
     - 0.40% (2.81 mV), worst at ``u_stitch``, (45.3, 113.1) um
     - 0.40% (2.81 mV), at the same place
     - 2.5%
   * - static drop inside ``bf_slice``
     - 0.18% (``VDD``, 1.26 mV)
     - the same partition
     - 0.5%
   * - static drop inside ``bf_stitch``
     - 0.13% (``VSS``, 0.88 mV)
     - the same partition
     - 0.5%

Every memory clock pin is behind a clock gate on its own enable, so the
memories' power follows the traffic. The specification's fixed power of the
34 memories (53.6 mW) is counted whatever their enables do.

Scan
----

The block has 23 scan chains, each between ``scan_in[i]`` and
``scan_out[i]``. The partitions' chains are wired straight to the top's scan
pins. Both revisions have the same chains, and the scan shift check of the
release run shifted every chain of each revision at 10 ns without a
mismatch.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops in each chain
   * - 0 to 15
     - the slices, four each, slice 0 first
     - ``clk``
     - 1,023, 1,026, 1,026, 1,026
   * - 16 to 19
     - the stitch
     - ``clk``
     - 705, 705, 705, 702
   * - 20, 21
     - the top's ``clk`` domain
     - ``clk``
     - 1,249
   * - 22
     - the ring domain
     - ``ring_clk``
     - 149

``shift`` holds ``scan_en`` and ``test_mode`` high, and ``capture`` holds
``scan_en`` low and ``test_mode`` high. Both modes clock ``clk`` and
``ring_clk`` at 10 ns, and the longest chain needs 1,249 shift cycles. The
clock gates take ``scan_en`` as their test enable, so every gated clock runs
during shift. Each reset synchronizer has its two plain flops (``settle``)
on a chain, and only its asynchronously cleared pair is on none.

The chains are inserted during layout, and the RTL ties ``scan_out`` low.
Scan patterns must therefore be made on the routed netlists
(``views/<revision>/*.v``), not on the RTL.

Second revision
---------------

The second revision, ``bf_top_rev2``, gives the east strip of the outline to
the channel store. It uses the first revision's netlist and partitions, and
every partition keeps its place.

.. list-table::
   :header-rows: 1

   * - revision
     - outline (um)
     - east edge (um)
   * - ``bf_top``
     - 415.26 x 207.63
     - 415.26
   * - ``bf_top_rev2``
     - 394.42 x 207.63
     - 394.42

Only the ``ch_*`` pins move. They go west with the east edge by 20.84 um and
keep their heights, layer and order, while every west, north and south pin
keeps its shape and place. The run record Kept-edge pin comparison lists
each of the 398 signal pins in both revisions (135 kept, 263 moved with the
edge, no misses). The channel store can therefore use the same pin heights
for either revision. The release run covers both revisions, and where their
figures differ this page gives both.

Views
-----

``make views`` writes a set of views for each revision into
``build/views/<revision>/`` from the routed layout, and the small files of
each set are kept in ``views/<revision>/``. Both revisions use the same file
names.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``bf_top.lef``
     - abstract for placing and routing the block, with the outline, the
       signal pins, the ``VDD`` and ``VSS`` pins on M9 and the obstructions
   * - ``bf_top.ss.lib``, ``bf_top.tt.lib``, ``bf_top.ff.lib``
     - timing model of the whole block at each corner, with the clock tree
       path arcs
   * - ``bf_top.func.sdc``, ``bf_top.shift.sdc``, ``bf_top.capture.sdc``
     - the block's constraints in each mode with every delay and reference
       pin written out, read back at every corner on the hand-off netlist
       and Liberty before they are kept
   * - ``bf_top.pins.tsv``
     - pin table, one row for each pin shape
   * - ``bf_top.v``, ``bf_slice.v``, ``bf_stitch.v``
     - routed netlists of the top and of both partitions, with the scan
       chains
   * - ``bf_slice.lef``, ``bf_stitch.lef`` and their ``.ss``, ``.tt`` and
       ``.ff`` Liberty
     - the partitions' abstracts and models as the top's layout used them,
       for timing the top's netlist with its partitions as blocks
   * - ``MANIFEST.tsv``
     - size and sha256 of the files that stay in ``build/views/<revision>/``
       rather than the repository: the merged GDS (``bf_top.gds``), the SPEF
       of each level at each corner (``<level>.<corner>.spef``) and any
       netlist over 6 MB

The GDS holds the standard cells and both partitions' layouts. The memories
are empty cells in it, because the flow merges no layout for them, so the
chip must merge real memories under the names ``fakeram7_256x32`` and
``fakeregfile_128x64``. The sign-off report lists the sha256 of the GDS it
read, so the manifest shows which run a set of views belongs to.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - use
   * - SS
     - 0.63 V, 100 C
     - setup
   * - TT
     - 0.70 V, 25 C
     - power and clock slew
   * - FF
     - 0.77 V, 0 C
     - hold

The kit has one set of extraction rules, so the three SPEF files of a level
differ very little. The corner is set by the cells' Liberty.

Estimates
---------

The kit's Liberty for ``fakeram7_256x32`` and ``fakeregfile_128x64`` has a
single typical corner (0.7 V, 25 C), and every corner reads that same file.
The figures that rest on it are estimates:

- the power at the workload, the current per rail and every static drop
  figure, since the memories' power is only what that Liberty and the
  specification's fixed figure for each memory give (the stitch's 18
  memories take 41.1 of its 46.8 mW in the traffic window),
- the timing of the paths into and out of the 34 memories at SS and FF,
  which sits inside the partitions' Liberty and the top's own (in release
  2.3 at least +154.9 ps of setup and +15.3 ps of hold, run record 022).

The activity behind the power comes from a simulation without cell delays,
so glitch power is left out.

Runs behind the figures
-----------------------

The release run (``make signoff`` at commit 009bc53) builds every level and
both revisions of the top from a clean checkout. Its parts give the figures
as follows.

.. list-table::
   :header-rows: 1

   * - part
     - folder
     - figures
   * - sign-off of ``bf_slice`` and ``bf_stitch``
     - ``build/signoff/bf_slice``, ``build/signoff/bf_stitch``
     - each partition's power and drop
   * - sign-off of the top in each revision
     - ``build/signoff/bf_top``, ``build/signoff/bf_top-rev2``
     - clock arrivals, power and drop of the top
   * - own checks of each revision (``make own-checks``, ``make
       own-checks-rev2``)
     - ``build/checks``, ``build/checks-rev2``
     - clock across the levels, scan chains
