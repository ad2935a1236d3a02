Interface of reefing-bf
=======================

This page specifies what is seen at the ports and registers of ``bf_top`` and
of its partitions. The arithmetic that turns channel data into voxels is in
the plan (section Function). All buses are little-endian vectors, signed
values are two's complement, and every port is sampled or driven on the
rising edge of its clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west, southwest corner
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_frame``
     - in
     - 1
     - ``ring_clk``
     - west
     - high while a frame shifts
   * - ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - west
     - serial data in, most significant bit first
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - west
     - serial data out to the next block of the ring
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode
   * - ``scan_in``
     - in
     - 23
     - ``clk`` / ``ring_clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - ``clk`` / ``ring_clk``
     - west
     - scan chain outputs
   * - ``ch_tdata``
     - in
     - 256
     - ``clk``
     - east
     - channel samples, eight 32-bit lanes
   * - ``ch_tuser``
     - in
     - 4
     - ``clk``
     - east
     - firing number, the same on every beat of a firing
   * - ``ch_tvalid``
     - in
     - 1
     - ``clk``
     - east
     - beat valid
   * - ``ch_tlast``
     - in
     - 1
     - ``clk``
     - east
     - last beat of a firing
   * - ``ch_tready``
     - out
     - 1
     - ``clk``
     - east
     - beat accepted when high with ``ch_tvalid``
   * - ``vox_tdata``
     - out
     - 64
     - ``clk``
     - north
     - voxel, ``{Q[31:0], I[31:0]}``
   * - ``vox_tvalid``
     - out
     - 1
     - ``clk``
     - north
     - voxel valid
   * - ``vox_tlast``
     - out
     - 1
     - ``clk``
     - north
     - voxel 1,023 of a zone
   * - ``vox_tready``
     - in
     - 1
     - ``clk``
     - north
     - renderer ready
   * - ``sync_valid``
     - in
     - 1
     - ``clk``
     - south
     - one-cycle firing pulse
   * - ``sync_tile``
     - in
     - 4
     - ``clk``
     - south
     - tile index of the firing
   * - ``sync_first``
     - in
     - 1
     - ``clk``
     - south
     - first tile of a zone
   * - ``sync_last``
     - in
     - 1
     - ``clk``
     - south
     - last tile of a zone
   * - ``sync_newacq``
     - in
     - 1
     - ``clk``
     - south
     - first firing of a new acquisition
   * - ``sync_seq``
     - in
     - 4
     - ``clk``
     - south
     - firing number, equal to ``ch_tuser`` of the firing it announces,
       one more than the previous sync's (modulo 16)
   * - ``sync_ready``
     - out
     - 1
     - ``clk``
     - south
     - room for more syncs

Scan chains 0 to 15 belong to the slices (four each, slice 0 first), 16 to 19
to the stitch, 20 and 21 to the top's ``clk`` domain and 22 to the ring
domain. In ``func`` mode ``scan_en`` and ``test_mode`` are low and
``scan_out`` is don't care.

Channel stream
--------------

A firing is exactly 512 beats. Beat ``b`` carries sample ``n = b >> 1`` of
channels ``8h`` to ``8h + 7``, where ``h = b & 1``. Lane ``L`` is
``ch_tdata[32L+31:32L]``, holding I in the low half and Q in the high half,
both signed 16-bit, for tile channel ``8h + L``. Tile channel ``k`` is channel
``k mod 4`` of slice ``k div 4``.

``ch_tlast`` must be high on beat 511 alone. If it comes early, the firing
ends there, the window samples not written keep their old contents, and
STATUS.LENGTH_ERROR is set. If beat 511 arrives without ``ch_tlast``, that
beat still ends the load, STATUS.LENGTH_ERROR is set, and further beats are
accepted and discarded up to and including the next ``ch_tlast``.

``ch_tready`` is high only while tile control is loading a firing or
discarding beats. It falls at the beat that carries ``ch_tlast`` and stays
low through the voxel pass, so after a load that beat 511 ended without
``ch_tlast`` it stays high until the tail's ``ch_tlast``. It rises again no
earlier than 14 cycles after the
firing's last voxel issue, so that the next load cannot overwrite a window
sample still to be read.

Sync stream and pairing
-----------------------

Each firing is announced by one ``sync_valid`` pulse carrying its fields.
Syncs go into a four-entry queue. ``sync_ready`` is registered and is high
while at least three entries are free. The sequencer may send a sync only
while it sees ``sync_ready`` high. A sync that arrives within two cycles after
``sync_ready`` falls still finds room. A sync that arrives with the queue full
is dropped and sets STATUS.SYNC_DROP.

Tile control pairs the sync at the head of the queue with the next firing,
starting the load only when a sync is queued. The pairing is checked on the
first beat: ``ch_tuser`` must equal the head's ``sync_seq``. On a mismatch
the sync is dropped, the block enters the resync state and STATUS.PAIR_ERROR
is set. The firing that did not match is not taken, and is judged again under
the resync rules.

In the resync state, which also follows every core reset and every rise of
CTRL.ENABLE, syncs at the head of the queue are dropped until one is marked
new acquisition. Firings whose ``ch_tuser`` differs from that sync's
``sync_seq`` (s) are then accepted and discarded beat by beat through
``ch_tlast``. The first firing whose number matches is loaded, and the
resync state ends. Discards in the resync state set neither PAIR_ERROR nor
LENGTH_ERROR, whatever beat carries ``ch_tlast``.

Two cases show that the head's own firing was lost, and the head is then
dropped instead. A firing numbered as the sync queued behind the head drops
it and is judged again. A sync that joins the queue behind the head with the
number of any firing discarded under that head drops it (that firing came
before its sync). A sync counts as queued from the second ``clk`` edge after
the edge that samples its ``sync_valid``. Other firings are discarded
whatever their number, so the firings of a broken acquisition that still
wait in the channel store, a firing cut short by a core reset and the
firings of syncs that the reset cleared are all discarded under the next
new acquisition, and its own firing is then loaded.

A head whose own firing never comes waits for a firing numbered as the sync
behind it, for a sync joining behind it with the number of a firing
discarded under it, or for a core reset. If the firing of the sync behind
is lost as well, only a core reset ends the wait. The sequencer numbers its
syncs in order, so a firing 15 before the head carries the number of the
sync behind it and drops the head. At most 14 firings of earlier syncs may
therefore wait ahead of a new acquisition's first firing.

A sync marked new acquisition is taken as first tile of its zone whether or
not ``sync_first`` is set.

Zones and the voxel stream
--------------------------

The accumulator has two zone buffers. The firing marked first tile of a zone
takes the buffer after the one that the previous zone used (buffer 0 after a
core reset). Its load starts only when that buffer is free, so
``ch_tready`` stays low while both buffers hold zones that have not drained.
After the voxel pass of a firing marked last tile, the buffer is full and
waits for the drain, which streams zones in the order they were completed.
A zone whose last tile never comes (the sequencer started a new zone, or a
new acquisition, early) is dropped when a first tile opens the other buffer,
so that its buffer cannot block.

The drain sends voxels 0 to 1,023 of a zone in order, one per beat, as
``{Q[31:0], I[31:0]}`` with ``vox_tlast`` on voxel 1,023. It follows the
AXI4-Stream rules: once ``vox_tvalid`` is high it stays high, with the same
data, until the beat is taken, except that a core reset drops it. The buffer
is free once its voxel 1,023 has been taken. With ``vox_tready`` high and the
drain idle, the first beat appears at most 3 cycles after the zone's last
accumulator write.

Timing of a firing
------------------

With the channel stream always valid, the voxel stream always ready and a
sync queued, a firing's load takes 512 cycles. The first voxel is issued at
most 4 cycles after the last beat is accepted, and the voxels 0 to 1,023
follow one per cycle with no gap. A voxel's accumulator write comes 23 cycles
after its issue. The zone time, from the first accepted beat of a tile to its
last accumulator write, is therefore at most 511 + 4 + 1,023 + 23 = 1,561
cycles, against the limit of 1,600. A firing that ends early has its first
voxel later than 4 cycles after its last beat, since the transmit lengths are
computed during the load.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and may change at any
time relative to the clocks. Each passes through a synchronizer of two flops
that clear asynchronously, followed by two plain flops, so the domain sees a
fully synchronous reset. The domain is in reset from the clock edge at which
the fourth flop's output is asserted. Each domain's logic is reset on the
edges of its own clock, so both clocks must run while their resets are
asserted.

Core reset (``rst_n``):

- ``ch_tready``, ``sync_ready`` and ``vox_tvalid`` are low from the fourth
  ``clk`` edge after ``rst_n`` falls, and stay low until at least 8 and at
  most 16 cycles after ``rst_n`` rises. In this design they reopen at the
  tenth edge, so ``sync_ready`` is high from the eleventh. No beat or sync
  is accepted in that time, and syncs that arrive are ignored.
- All core registers, the configuration included, return to their reset
  values. The sync queue, both zone buffers, the overlap buffers' valid flags
  and both correction tables are cleared. A zone being drained is lost.
- The block then starts in the resync state.
- A ring request that is pending, or that arrives during the reset, waits.
  It is performed after the reset ends and is acknowledged then.
- A ring access that the core acknowledged before the reset took hold, with
  the request still up, keeps its acknowledge until the ring drops the
  request. A write is performed again after the reset, so it holds, and a
  read returns the word that the register held before the reset.

Ring reset (``ring_rst_n``):

- The ring's shift register, response and its half of the crossing return
  to reset. A second synchronizer of ``ring_rst_n`` in ``clk`` drops the
  core's acknowledge and any write still to be performed again after a core
  reset. ``ring_sdo`` is low. Frames are ignored from the fourth
  ``ring_clk`` edge after ``ring_rst_n`` falls until 4 cycles after it rises.
- The core keeps running and keeps its configuration. A request that was in
  flight may or may not be performed, and its response is lost. The ring
  issues no new request until the core has dropped its acknowledge.

Register ring
-------------

The ring is a daisy chain of 48-bit shift registers, one for each block. A
frame is ``{cmd[1:0], addr[13:0], data[31:0]}``, shifted in most significant
bit first.

.. list-table::
   :header-rows: 1

   * - ``cmd``
     - action
   * - ``00``, ``11``
     - none
   * - ``01``
     - write ``data`` to ``addr``
   * - ``10``
     - read ``addr``

On each ``ring_clk`` edge with ``ring_frame`` high, the shift register moves
one place towards its most significant bit and takes ``ring_sdi`` into bit 0.
``ring_sdo`` is bit 47 of the shift register. On each edge with ``ring_frame``
low, the shift register loads the response word as it stood before that
edge, so the response of the last request leaves on ``ring_sdo`` during the
next frame, bit 47 first, and a frame's own busy response leaves in the next
frame only if at least two low edges separate the two frames. On the
first edge with ``ring_frame`` low after a frame, the frame just received is
decoded.

The response word is ``{status[1:0], addr[13:0], data[31:0]}``:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - ``00``
     - no request completed since the ring's reset
   * - ``01``
     - write performed at ``addr``; ``data`` is zero
   * - ``10``
     - read performed at ``addr``; ``data`` is the value read
   * - ``11``
     - busy: a frame with a command arrived while a request was pending and
       was not performed; ``addr`` is that frame's

The response changes when a request completes or a busy frame is decoded; the
later event wins, and at the same edge busy wins. A busy response carries
data zero. A frame is answered busy until the core has dropped its
acknowledge. A frame with ``cmd`` 00 or 11 leaves the response unchanged, so
the host can use one to fetch the last response. With status 00 only the
status bits are defined. A host that waits 16 ``ring_clk`` cycles after a frame ends,
and after ``rst_n`` rises, before starting the next one, and sends none while
``rst_n`` is low, never sees busy.

The crossing into ``clk`` is a four-phase handshake. The ring raises its
request with the command, address and data held stable; the core samples the
request through two flops, performs the access once, holds the read data and
raises its acknowledge; the ring samples the acknowledge through two flops,
takes the read data and sets the response, then drops its request; the core
drops its acknowledge. A request is never withdrawn while the ring is out of
reset, and outside a ring reset the acknowledge never falls while the
request is up, a core reset included, so the held read word is stable
whenever the ring samples it.
Register writes are idempotent, so a request that the core performs again
after its own reset does no harm.

Registers
---------

Addresses are 14-bit word addresses. Bits 13 and 12 select the region: 0 the
top, 1 the slices, 2 the stitch, 3 unused. In the slice region, bit 10 set
makes a write go to all four slices (a read then returns slice 0's value);
otherwise bits 9 and 8 select the slice. The register offset is bits 7 to 0.
In the top and stitch regions bits 11 to 8 must be zero, and in the slice
region bit 11, for an address to hit a register. Unused addresses read as
zero and ignore writes, and reserved bits read as zero. Every register field
resets to zero unless the table says otherwise. A W1C bit whose event comes
in the same cycle as the clear stays set.

Configuration that the datapath reads may be written at any time. A write
takes effect within 4 cycles of its acknowledge, and which voxels of a voxel
pass in progress see the old or the new value is not specified. Software
should write it only while STATUS.IDLE is set.

Top (region 0):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x42460002 (release 1.2; 0x42460001 in releases 1.0 and 1.1 and in the base of release 1.2)
   * - 0x001
     - CTRL
     - 0
     - RW
     - ENABLE, reset 1. While low, ``sync_ready`` is low and syncs are
       ignored from the edge at which ENABLE reads low, the two cycles after
       ``sync_ready`` falls included; the firing in progress, and a discard
       in progress, finish, and no new load or discard starts. The sync
       queue is kept, and the resync state
       that follows a rise of ENABLE cleans it up
   * - 0x002
     - STATUS
     - 0
     - RO
     - IDLE: no load, discard or voxel pass in progress, at least 23 cycles
       since the last voxel issue, and no zone waiting to drain or draining
   * -
     -
     - 1
     - RO
     - RESYNC: in the resync state
   * -
     -
     - 8
     - W1C
     - PAIR_ERROR
   * -
     -
     - 9
     - W1C
     - SYNC_DROP
   * -
     -
     - 10
     - W1C
     - LENGTH_ERROR
   * - 0x003
     - VSRC
     - 13:0
     - RW
     - distance of the virtual transmit source behind the tile, unsigned
   * - 0x004
     - ORIGIN_XY
     - 13:0, 29:16
     - RW
     - X and Y of voxel (0, 0, 0) of every zone, signed
   * - 0x005
     - ORIGIN_Z
     - 13:0
     - RW
     - Z of voxel (0, 0, 0) of zone 0, unsigned
   * - 0x006
     - STEP
     - 7:0, 15:8, 23:16
     - RW
     - STEP_X, STEP_Y, STEP_Z, unsigned
   * - 0x010 + t
     - TILE_ORIGIN[t]
     - 13:0, 29:16
     - RW
     - X and Y of tile ``t``'s origin, signed, for ``t`` = 0 to 15

Slice (region 1, for each slice):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - meaning
   * - 0x00 + c
     - ELEM[c]
     - 13:0, 29:16
     - RW
     - X and Y of channel ``c``'s element from the tile origin, signed
   * - 0x04
     - APOD
     - 8c+7:8c
     - RW
     - apodization weight of channel ``c``, in 1/256
   * - 0x05
     - WINDOW
     - 11:0, 23:16
     - RW
     - WIN_START in samples; APER, the aperture factor
   * - 0x06
     - FDEMOD
     - 15:0
     - RW
     - demodulation phase step in 2^-20 turn per length unit

Stitch (region 2):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - meaning
   * - 0x00 + k
     - CORR[2k], CORR[2k+1]
     - 15:0, 31:16
     - RW
     - active correction angles in 2^-16 turn, for ``k`` = 0 to 7
   * - 0x08
     - OVERLAP
     - 9:0, 18:16
     - RW
     - OVL_BASE, the first overlap voxel (up to 768 for a full overlap set of 256 voxels); SHIFT of the filter
   * - 0x09
     - STATUS
     - 4:0
     - RO
     - accumulating (a zone is open, from the load of its first tile until
       its last accumulator write or its drop, between voxel passes too),
       draining, buffer 0 full, buffer 1 full (a completed zone waits in
       buffer N and its drain has not started; a draining buffer shows
       draining), estimator busy
   * - 0x10 + k
     - NEXT[2k], NEXT[2k+1]
     - 15:0, 31:16
     - RO
     - correction angles being built for the next acquisition

A write to CORR changes both tables' entries, so the value holds for the
current and the next acquisition unless the estimator writes the entry
afterwards. If the estimator and the ring write one entry in the same cycle,
the ring's value is kept. A read of CORR returns the active table.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write against a datapath read of the same register
     - order free within 4 cycles, as above
   * - sync against firing
     - a firing waits with ``ch_tready`` low until a sync is queued; a sync
       waits in the queue until its firing arrives; pairing is by
       ``sync_seq`` and ``ch_tuser``
   * - zone swap against drain
     - a first tile waits for its buffer to drain; the buffer is released by
       the acceptance of its voxel 1,023
   * - correction-table swap against the estimator
     - the swap waits for the estimator to finish the previous tile, then
       takes place before the new tile's cosine and sine are computed
   * - ring write to CORR against the estimator
     - the later write wins; in the same cycle the ring's wins
   * - ring frame against a pending request
     - answered busy, not performed
   * - core reset against a pending ring request
     - performed after the reset ends; if already acknowledged, a write is
       performed again after the reset and a read returns the value from
       before it
   * - ring reset against a pending ring request
     - may or may not be performed; the response is lost

Partition ports
---------------

Every partition port is registered inside the partition. ``rst`` is a
synchronous, active-high reset from the top's reset tree.

``bf_slice``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``, ``scan_en``, ``test_mode``
     - in
     - 1
     - clock, reset, test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - register access strobe and direction
   * - ``cfg_addr``
     - in
     - 8
     - register offset
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid two cycles after ``cfg_valid`` at the port, held
       until the next read
   * - ``win_data``
     - in
     - 256
     - the accepted beat, broadcast to all slices
   * - ``win_valid``
     - in
     - 1
     - the beat carries this slice's channels
   * - ``win_half``
     - in
     - 1
     - this slice's channels are in lanes 4 to 7 (else 0 to 3)
   * - ``win_first``
     - in
     - 1
     - first beat of a firing; the write counters restart at 0
   * - ``geo_valid``
     - in
     - 1
     - voxel issue
   * - ``geo_x``, ``geo_y``
     - in
     - 14
     - voxel from the tile origin, signed
   * - ``geo_z``
     - in
     - 14
     - voxel depth, unsigned
   * - ``geo_tx``
     - in
     - 16
     - transmit path length, unsigned
   * - ``psum_valid``
     - out
     - 1
     - partial sum valid
   * - ``psum_i``, ``psum_q``
     - out
     - 20
     - partial sum, signed

``win_valid`` is high on beat ``b`` for slice ``s`` when ``b & 1`` equals
``s >> 1``, and ``win_half`` is ``s & 1``. The window writer writes lane
``4 win_half + c`` to channel ``c``'s window at its write counter, then
advances the counter. A voxel's partial sum leaves the slice's output
register 16 cycles after the voxel entered its input register.

``bf_stitch``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``, ``scan_en``, ``test_mode``
     - in
     - 1
     - clock, reset, test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     -
     - 1, 1, 8, 32, 32
     - as for the slice
   * - ``psumN_valid``, ``psumN_i``, ``psumN_q``
     - in
     - 1, 20, 20
     - partial sums of slice N, for N = 0 to 3
   * - ``tag_valid``
     - in
     - 1
     - voxel issue, in step with ``geo_valid`` at the slices
   * - ``tag_index``
     - in
     - 10
     - voxel index in the zone
   * - ``tag_tile``
     - in
     - 4
     - tile index
   * - ``tag_first``, ``tag_last``
     - in
     - 1
     - the firing is the first or last tile of its zone
   * - ``tag_buffer``
     - in
     - 1
     - zone buffer of the firing
   * - ``fire_valid``
     - in
     - 1
     - a load starts
   * - ``fire_tile``
     - in
     - 4
     - tile index
   * - ``fire_first``, ``fire_last``, ``fire_newacq``
     - in
     - 1
     - zone and acquisition flags
   * - ``fire_buffer``
     - in
     - 1
     - zone buffer of the firing
   * - ``zone_free``
     - out
     - 2
     - buffer holds no zone that is accumulating, waiting to drain or
       draining; 11 after reset
   * - ``vox_tdata``, ``vox_tvalid``, ``vox_tlast``, ``vox_tready``
     - out, out, out, in
     - 64, 1, 1, 1
     - the voxel stream, wired straight to the top's ports

The tag enters the stitch in the same cycle as the voxel enters the slices;
the stitch delays it by the slice latency plus one cycle to meet the partial
sums. A voxel's accumulator write comes 5 cycles after its partial sums
entered the stitch's input register.
