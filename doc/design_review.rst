Design review
=============

The plan's review found twelve faults before design work started, each with
a failing case, and each was fixed in the plan before the specification was
written. A second set of cases, found later by reading the plan against the
requirements, was settled in the specification before the RTL. The last
column names the testbench run, assertion or check that covers each one;
runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The stitch had no control input, so the new-acquisition flag never
       reached the correction table, and the tile index arrived with voxel
       0, 17 cycles before the combiner needed a cosine that takes a
       16-iteration CORDIC.
     - serious
     - ``fire_*`` from tile control to the stitch at the start of each load.
     - ``test=correction`` (applied corrections against the model over
       several acquisitions); assertion in the correction table that the
       pending cosine and sine are ready before the tile's first voxel.
   * - R2
     - Swapping the table at the new acquisition's sync lost the last tile's
       estimate, which lands about 45 cycles after the last issue while the
       next load starts about 11 cycles after it.
     - serious
     - Double-buffered table, swapped in the first load of the new
       acquisition once the estimator is idle.
     - ``test=correction``, with the overlap set at the end of the zone
       (OVL_BASE = 768) and the tables read back after each acquisition.
   * - R3
     - The first tile of a zone correlated against an overlap buffer that
       was never written, or held another zone's voxels, and the filter
       spread the result into every entry.
     - serious
     - The first tile is the reference (store only, angle zero); a tile is
       correlated only with the previous tile of its zone and acquisition;
       the buffer is marked empty at reset.
     - ``test=one_tile`` and the first acquisition of ``test=correction``;
       the four-state simulation from reset.
   * - R4
     - Closing ``ch_tready`` asynchronously at reset changed it inside the
       channel store's setup window for about 45% of assertion times.
     - serious
     - Port flops close on a clock edge from the synchronized reset, as
       timed outputs.
     - ``test=core_reset`` with resets at random phases and stream
       checkers on both handshakes; ``func`` timing of the port flops.
   * - R5
     - A core reset alone broke the pairing of syncs with firings: the tail
       of an interrupted firing, or a lost sync, shifted every later tile.
     - serious
     - The ingress discards beats through the next ``ch_tlast``; tile
       control discards syncs until a new acquisition (extended by S1).
     - ``test=core_reset``, ``test=pairing``.
   * - R6
     - The ring could answer "not accepted" for a write that the core then
       performed, because it withdrew its request on a late view of a core
       reset.
     - serious
     - Requests are never withdrawn; a write waiting through a core reset is
       performed after it and acknowledged; frames that arrive while a
       request is pending are answered busy.
     - ``test=ring_reset`` and ``test=core_reset`` (ring writes across each
       reset, read back after both).
   * - R7
     - The 40-bit correlation sum wrapped at negative full scale: 256 voxels
       of 2 x 32,768^2 give 2^39.
     - minor
     - Stored and current overlap values saturate to plus or minus 32,767.
     - ``test=saturation``.
   * - R8
     - A 30/40/30 split of the cycle between partition, top wire and
       partition left nothing for uncertainty, variation and skew, about
       160 ps short on the longest path.
     - minor
     - 15% in each partition, 50% for the top wire, 20% reserve.
     - Flat timing across the levels at the slow corner (not yet run).
   * - R9
     - A 60 ps skew target was looser than sign-off's window for port
       registers on ASAP7 (47 ps from the level's mean at every corner).
     - minor
     - Port registers within 30 ps of their level's mean.
     - Sign-off's clocks check at each level (not yet run).
   * - R10
     - An IR split of 2% at the top and 1% in the partitions could not hold
       the stitch's macros, about 2.1 W/mm2, which read 1.7% or more at the
       top alone.
     - minor
     - 2.5% at the top and 0.5% in each partition; feed pitch chosen for the
       stitch.
     - Sign-off's ir check at each level (not yet run).
   * - R11
     - An outline of 360 x 180 um could not hold the partition row and a
       spine for about 650 wires plus the top's cells.
     - minor
     - Outline near 390 x 195 um, derived from synthesis, the spine and the
       channels; small macro halos.
     - First floorplan and placement of the top, with the second revision's
       outline tried too.
   * - R12
     - The five-channel zone time was miscounted.
     - minor
     - Corrected in the plan; the choice of four channels stands.
     - None needed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset between firings: after release, sync N (new acquisition)
       is kept but firing N is discarded as the tail of an interrupted
       firing, so sync N pairs with firing N+1 and every later tile slips.
       The reverse happens when sync N was queued before a reset during
       firing N-1.
     - serious
     - A firing number on ``sync_seq`` and ``ch_tuser``. After a reset, and
       on any mismatch, syncs are dropped until a new acquisition, and
       firings until the one whose number matches it.
     - ``test=pairing``.
   * - S2
     - The correlator measures the residual left after the current
       correction, but the filter treated it as the whole error. A constant
       40 degree error with a shift of 1 settled at 20 degrees, and with a
       shift of 0 it alternated.
     - serious
     - The next entry is the current correction less the residual (shifted),
       so a constant error is removed geometrically.
     - ``test=correction`` (40 degrees, SHIFT = 1, residual checked to
       converge to zero).
   * - S3
     - The slices had one set of element positions for every tile, so a
       tile 4 mm from tile 0 was focused with the wrong path, about half a
       wavelength at 3 MHz, which no single phase correction removes.
     - serious
     - ``geo_*`` is relative to the firing tile's origin, subtracted in the
       sequencer from a table of tile origins; element positions are
       relative to the tile.
     - ``test=tiles`` (tiles at different origins against the model).
   * - S4
     - Overlap values were saturated to 16 bits without scaling, so strong
       echoes from 16 channels clipped to the same corner and the measured
       angle came out 0 instead of 40 degrees.
     - serious
     - The rotated value is shifted right by five with rounding before the
       clamp.
     - ``test=strong_echo``.
   * - S5
     - The synchronizer's output changed asynchronously at reset assertion
       and went straight into the port flops, so they could go metastable.
     - serious
     - Two plain flops after the asynchronously cleared pair; the port flops
       and the reset tree take the last one.
     - Sign-off's crossings check (reset scheme) and ``func`` timing of the
       port flops. The crossings check is still open at the top: synthesis
       built the test bypass after the synchronizer as a gate with a
       redundant ``rst_n`` term, which the check reads as an unsynchronized
       path (``signoff/pending``).
   * - S6
     - With the renderer stalled, both zone buffers full and one tile per
       zone, the sync queue filled and the next sync was lost, because
       ``sync_*`` had no back-pressure; every later firing took the wrong
       sync.
     - serious
     - A registered ``sync_ready``, with room kept for two syncs in flight;
       the sequencer holds new firings while it is low.
     - ``test=stall``.

Later changes
-------------

Two changes made during implementation were checked in the same way,
against the requirements and the specification alone: the split of the
voxel latency between the slice (16 cycles) and the stitch (5 cycles), and
the partition port budgets. The stage maps, the memory read timing, the
widths and the top's longest wires were recomputed and held, apart from the
two faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The zone time was counted two ways: 512 + 4 + 1,024 + 23 in the plan
       (which adds up to 1,563, not the 1,562 stated) and 512 + 4 + 1,023 + 23
       in the interface. Counted from the first beat's edge the bound is
       1,561. No decision changes.
     - minor
     - One count, from the first beat's edge, in both documents.
     - ``test=workload`` (``FIGURE zone_cycles``).
   * - L2
     - The port budgets charged the reserve twice and left hold out. A
       partition's own sign-off takes the setup uncertainty, the derate on
       its clock path and the offset of its port registers from the mean
       arrival out of its 15% share, and hold repair at the fast corner then
       put two buffers between pin and register. The routed slice missed
       ``geo_valid`` to its port register by 36 ps.
     - serious
     - 20% of the period in each partition and 40% for the top's wire, a
       hold budget of 5% at partition inputs that the top provides, and port
       registers within 30 ps of their level's mean arrival.
     - Sign-off slack and clocks checks at each level; flat timing across
       the levels.

Clock gating of the memories
----------------------------

Release 1.1 puts every memory clock pin behind a clock gate on its own
enable and gates three more register groups (the correction tables, the
drain's skid entries and the ingress's broadcast word). The change was
reviewed before layout against the requirements, the plan and the RTL
change, by working through the gate's enable timing at SS, both test modes,
the first access after each reset, reads whose data is used while the clock
is off, insertion and skew at the gated pins, and the second revision's
frozen check. Those cases held, apart from the findings below. The enable
paths were estimated at about 300 ps of slack or more at SS from release
1.0's slack at the memory enable pins.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan put a gate's clock pin one cell delay ahead of what it
       clocks. A memory gate needs a BUFx12f behind it to drive the 25 fF
       memory pin, so its clock pin leads by about 70 ps at SS, and the
       slice's pipeline gate leads its 3,480 flops by 168 ps. An enable
       budgeted from the plan's text would be short by that much.
     - minor
     - The plan gives both leads.
     - Setup at every gate's enable pin in each level's ``func`` sign-off
       at SS (runs/010).
   * - G2
     - The plan said a read and a write of one register-file word at one
       edge return the old word. The two ports are now clocked by separate
       gates on separate branches, and the register file's Liberty has no
       check between ``wclk`` and ``rclk``, so nothing bounds their order.
       The design never makes such an access.
     - minor
     - The rule is withdrawn in the plan and the model's comment, and an
       assertion in ``bf_regfile_128x64`` holds that it never happens.
     - The assertion, in every bench run.
   * - G3
     - The plan argued that writes during shift are harmless because the
       design never reads an unwritten word. A firing that ends early
       leaves window samples unwritten, and the voxel pass reads them
       (interface, channel stream).
     - note
     - The argument now rests on the memories not being reset: a test
       leaves them undefined, as power-up does.
     - Text only.
   * - G4
     - The floorplan document and the clock tree script still described the
       memory clock pins as plain sinks of the tree.
     - note
     - Both describe the gates, with the gated pins' arrival from this
       layout.
     - Text only.
   * - G5
     - In a trial layout the stitch's clock spread at SS rose from 18.3 to
       47.5 ps, with the new table and skid groups at its two ends, which
       would put the skew over both levels near 72 ps, over the plan's
       60 ps target (the limit is 100 ps).
     - minor
     - Measured on the final layout: the stitch's spread is 25.1 ps, and the
       skew over both levels 39.2 ps in each revision.
     - ``make check-clock`` and the stitch's and the top's sign-off clocks
       check (runs/010).
   * - G6
     - The change alters the netlist that release 1.0 froze for both
       revisions, and the second revision's frozen check compares against
       the rebuilt first revision, so it cannot notice.
     - minor
     - Release 1.1 is a new base: both revisions are laid out again,
       signed off, and their views and frozen netlists reissued. Release
       1.0 stays buildable from its tag.
     - ``make signoff`` from a clean checkout, frozen check and kept-edge
       pin comparison of the second revision (runs/010).
   * - G7
     - A mutant that holds a memory gate's, the table gate's or the
       broadcast word's enable at 1 changes nothing that any output shows:
       each memory still acts only on its own enables, and each gated
       register only loads under its enable. The locked testbench cannot
       catch these, and the draw may pick them.
     - note
     - None in the design. A survivor of this kind is listed with this
       reason.
     - Mutant checks at each level (runs/010).

Release 1.2: zero correlation, made on spare cells
--------------------------------------------------

The change of release 1.2 (a correlated tile whose CR and CI are both zero
has ``theta = 0``) and the spare-cell plan were reviewed before the base
was fixed, by working concrete cases through the requirements, the plan and
the change. Faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The first edit of a routed level stopped on the spares themselves:
       they and their tie nets are ``dont_touch``, so connecting a spare's
       input to logic was refused (ODB-0370).
     - serious
     - The ECO stage lifts ``dont_touch`` from the spares and tie nets that
       the patch uses, makes the edits and sets it again.
     - ECO stage of the stitch and both tops (run record 015).
   * - Z2
     - On the first spare pattern, the stitch's patch (a 43-input zero test
       of the CORDIC's x register) bound spares up to 100 um away in 11 of
       16 clusters, and the routed ECO missed setup at SS by 978.8 ps.
     - serious
     - Four of the stitch's six region clusters go to the angle estimator,
       three-input gates are in every cluster, mappings are ranked by total
       distance to their targets, and the ECO stage fails on negative setup
       or hold or a slew violation.
     - ECO stage of the stitch, setup at SS and hold at FF before and after
       (run record 015).
   * - Z3
     - The zero test loads the CORDIC's x register. With long taps to far
       spares, the path ``x[2]`` to ``y[39]`` went from +110.9 to
       -114.3 ps.
     - serious
     - Close spares (Z2); the test taps x at the register's outputs, not
       the correlator's 40-bit accumulator, which is the stitch's worst
       path at SS.
     - The stitch's release 1.2 sign-off, setup at SS (run record 015).
   * - Z4
     - Too few spares of each kind lay within reach of the x register for
       a tree of NOR and NAND gates over 43 bits.
     - serious
     - Four estimator clusters of twelve gates, each with a NAND3 and a
       NOR3, and mapping onto whatever kinds remain, with a gate split
       into two-input gates when a kind runs out.
     - ECO stage's spare report, used and left by kind (run record 015).
   * - Z5
     - The zero-correlation case could not tell the rule from wrong ones:
       a test of y alone, or of CR alone, passed it, because both sums were
       zero in every tile that tested the rule.
     - serious
     - The ring_reset run has a reference tile, a measured tile with a
       residual that is not zero, two tiles with both sums zero that must
       keep it, a measured tile, and tiles with CR = 0 and CI not zero and
       the reverse. The generator asserts that each wrong rule changes a
       NEXT entry that the later reads check.
     - ``test=ring_reset`` (run record 013).
   * - Z6
     - Near-zero sums (CR = 0, CI = 1) still give the CORDIC's 18,182 for
       a vector that is almost on the axis, about 100 degrees.
     - minor
     - None in the design: the plan states that the rule covers exactly
       zero sums only, as the change asks.
     - Text only.
   * - Z7
     - The second revision first reused the first revision's spare places,
       which its own layout had moved.
     - serious
     - The second revision binds the first revision's patch afresh to its
       own spares, by the same ranking.
     - ECO stage of the second revision and its two sign-off
       configurations (run record 015).
   * - Z8
     - A rewired pin could end on a net that no longer carries the signal
       the patch was found against (a repair buffer inserted since).
     - minor
     - Each rewire checks that the pin still sits on the old signal before
       it is moved.
     - ECO stage (run record 015).
   * - Z9
     - ``make check-spares`` failed on an ECO's layout, since the used
       spares are no longer tied.
     - minor
     - The check takes the ECO's binding and holds the used spares to
       their place and ``dont_touch`` only.
     - ``make check-spares`` in release 1.2's own checks.
   * - Z10
     - The spare flops have their clock pin on the cluster's tie, so a
       change that needs a flop must also route a clock to it, and the
       mapper never picks one.
     - note
     - The plan states the cost. This change needs no flop.
     - Text only.
   * - Z11
     - With the first mix, the stitch would have run out of three-input
       gates near the estimator.
     - note
     - NAND3 and NOR3 in every cluster.
     - ECO stage's spare report (run record 015).
   * - Z12
     - The interface document gave the ID of every release as
       ``0x42460002`` and bounded ``OVL_BASE`` by 768 for any overlap set.
     - minor
     - The ID of the base and of releases 1.0 and 1.1 is ``0x42460001``;
       the bound of 768 holds for a full overlap set.
     - Text only.

Cases that were worked through and held: the zero test is exactly CR = CI
= 0, since the CORDIC's x never falls below the larger input's magnitude
and never wraps; the estimator's read cycle; a reference tile; the first
tile after each reset; CR = 0 with CI not zero and the reverse; a zero
tile followed by the tables' swap at a new acquisition; the ID read in the
first cycle after each reset; the spares in ``shift`` and ``capture``
(they are on no chain and their inputs are tied); and the second
revision's frozen check.

Release 2.0: the 1.2 GHz speed grade
------------------------------------

The new stage split was reviewed before it was laid out for closure, by
working concrete cases through the requirements, the plan at 0.833 ns and
the change (the period, tile control's registered port copies and the
delayed ``ch_tready``, the stream control region, the functional-mode scan
exceptions). Faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Z13
     - Tile control left DISCARD one cycle after entering it: the exit
       reads the copy of ``ch_tready``, which is still low in the cycle
       after the decision, while the port went on discarding beats. No
       output was wrong, since the next decision also waits for the
       ingress to be idle, but the state no longer described a discard.
     - minor
     - The exit also waits for ``start_discard`` to fall.
     - Not covered. The ports show the same values either way, so the
       testbench cannot see it; it was shown on a directed bench of tile
       control alone, which is not kept.
   * - Z14
     - The slice's own power goal of 24 mW cannot hold at 1.2 GHz: release
       1.2's slice drew 23.75 mW at 1.06 GHz, and its dynamic power scales
       by 943/833, to about 26.9 mW. Every slice sign-off would fail.
     - serious
     - The block's 177.4 mW is shared as four slices at 28 mW, the stitch
       at 55 mW and the top's own 10 mW (Clock tree and power in the plan).
     - Power check of each level's sign-off at 0.833 ns, with the bench at
       ``+period_ns=0.833``.
   * - Z15
     - ``u_ingress.beat_taken`` samples ``ch_tvalid`` and ``ch_tready``
       but stands outside the stream control region; placed 367 um from
       ``ch_tvalid`` it read -48.5 ps after the tree, which repair then
       recovered.
     - minor
     - None. In the region it fed the broadcast clock gate's enable from
       the northeast corner, and that enable missed by 98 ps in the second
       revision. The flop stays free and its path is in the path table.
     - Sign-off slack of both revisions.
   * - Z16
     - The plan's and the RTL's figures disagreed with the data: the
       decision and the registered ``ch_tready`` add three edges, not two
       (``ch_tready`` rises 15 cycles after the last voxel issue); the
       correlator's accumulate runs through look-ahead gates, seven
       full-adder and majority cells in a row and look-ahead gates again;
       the broadcast gate's leaf tree is 183 ps, not within 70 to 170 ps.
     - minor
     - Corrected in the plan, the floorplan document and tile control.
     - Text only.

Cases that were worked through and held: the 23 of 24 cycles from issue to
the accumulator write, stage by stage, with no stage of the slice or the
stitch changed; the last window read at edge 12 after issue against
``ch_tready`` at edge 15; the registered copies around a load's end, a
discard's end, a core reset and CTRL.ENABLE rising; the correlator's 40-bit
accumulate (+41.1 and +34.2 ps routed at SS); no bank address repeats within
1,024 cycles; the ring crossings' bound of 833 ps (+559.6 and +553.8 ps
routed) and the reset bound; the clock gates' enables (about 570 to 600 ps
of room); the port budgets inside the block (380, 425 and 305 ps); insertion
and skew (132 ps and 57 ps of margin at the tree); whole-block power at
1.2 GHz at most about 169 mW; the stream control region in the second
revision's narrower column; and the scan exceptions, which cover
``scan_in[0..21]`` and ``scan_out[0..21]`` for setup alone. Static IR drop at
1.2 GHz was not worked through.
