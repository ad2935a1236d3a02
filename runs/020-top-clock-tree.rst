Release 2.0: the top's clock tree placed by script
==================================================

The top's tree of ``clk`` came from the tree builder over the whole top,
with 14 levels in the first revision and 11 in the second at release 2.0,
a depth that the flow did not bound (run record 017 tried a placed trunk
with the builder under four register taps and withdrew it). The tree is
now placed by script in full (``flow/bf_top/trunk.tcl``; the structure is
in the floorplan document, Clock tree): a feeder, partition arms of equal
wire, three delay stages and a seven-level bisection tree over the top's
registers, with islands and the window's clock gate hung at the depth that
keeps the count. The builder makes only the ring clock's tree. Every
partition pin is 7 cells from the clk pin and every register 16 (15 behind
the gate) in both revisions; ``make check-tree-depth-rev2`` checks that on
the routed netlists.

Only the top's tree stage changed; the partitions' layouts, the top's
placement and both revisions' netlists before the tree are those of release
2.0.

Trials
------

Each row is a change at a cause that the previous row showed, in order.
Figures are from the flow's tree stage (``cts.clock.rpt``, ``cts.partitions.rpt``,
slow corner) unless marked as sign-off (``signoff run --only timing``) or own
check (``make check-clock``); first revision / second revision.

.. list-table::
   :header-rows: 1

   * - tree
     - what the figures showed
     - figures
   * - bisection tree, the gate where placement put it
     - the gate stood 215 um from its 256 registers (placement puts it by
       its enable's logic), and its weak output drove that wire
     - gated registers 130 to 280 ps late; all flops of the top within
       168.7 / 181.5 ps
   * - the gate moved to its registers' middle
     - one leaf took 20 registers 89 x 134 um apart: 12 of the beat word
       and the stream's control flops at the north edge
     - top 101.2 / 115.1 ps
   * - cuts at any gap over 30 um, whatever the counts
     - small groups split off early and used up the depth: 66 leaves, up to
       50 registers a leaf; withdrawn
     - top 298.2 / 200.4 ps
   * - islands (groups of under 60 registers, 15 um from the rest) with
       trees of their own; the gate an ICGx4
     - ``beat_taken`` alone on the strip above the slices was reached by a
       run that the legaliser moved 70 um into the east column, 80 ps late:
       the gate's enable missed in the second revision
     - top 60.7 / 84.2 ps; setup +21.2 / -48.0 ps
   * - an island's run follows a way round the partitions, one stage for
       each 45 um
     - routes and signs off; the partition pins arrive from 201 to 236 ps
       (the split's pin has no wire in its arm), the top's registers 60 ps
       before the partitions'
     - sign-off setup +40.9 / +14.2 ps, hold +5.1 / +12.3 ps; own check
       skew 85.1 ps (first revision)
   * - pads of the arms set off to give every way 152 um of wire; the gate
       counted as two stages; three delay stages
     - partition pins within 7.0 ps (241.6 to 248.6 ps); the top's
       registers among the partitions'
     - own check skew 51.7 / 51.5 ps, insertion 491.3 ps; port registers
       within 38.0 / 31.2 ps of the top's mean
   * - leaves sized to the arrival that 80% of the registers reach
     - early leaves later, the top's spread from 61.7 to 55.9 ps at the
       tree; the sync inputs' setup went down with the tile control leaf
     - sign-off setup +4.6 / +11.7 ps, hold +14.8 / +14.9 ps
   * - leaves with a register on a port path sized to the mean (kept)
     - the port registers nearer the mean; the record runs below
     - sign-off setup +9.1 / +15.3 ps, hold +13.0 / +7.6 ps

The trunk of run record 017 left four register taps of 600 to 1,000 flops
to the builder, whose depth under a tap then followed the placement. Here
every leaf has about 20 registers by construction, and a group that lies
apart gets its own branch, so the depth cannot follow the placement.

What it costs
-------------

Setup at the top is thinner than with the builder's tree (release 2.0:
+36.2 / +42.2 ps at sign-off, flat +12.0 ps; now +9.1 / +15.3 ps and flat
+4.0 / +3.3 ps). The worst paths are the sync
inputs into tile control, whose hold repair in the flow now puts up to five hold
buffers on each (about 150 ps) where release 2.0 had one or two. The flow
repairs hold with both corners loaded, and there the input delay's
reference at FF reads 37 ps earlier than the capturing flop (flow session
on the routed first revision, ``sync_valid`` to ``sync_ready``); sign-off, one corner at a time, reads 24.6 ps of hold
left on ``sync_valid`` in flat timing. Moving the top's registers among the
partitions' (three delay stages) halved the skew across the levels (85.1
to 51.7 ps) and cost those inputs about 30 ps of setup. The skew was taken
over the setup margin because the plan holds the spread to 60 ps and the
setup still passes everywhere; the hold padding of the sync inputs is open.

The own clock check reports the port registers up to 38.0 ps (first
revision) and 31.2 ps (second) from the top's mean, over the plan's target
of 30 ps; sign-off's limit is 41.65 ps and it reads 28.6 and 22.3 ps. The
islands (the stream's control flops, ``beat_taken``) and the east column's
beat word are the late ones: their branches carry long wires that the
leaf sizes take up only in part.

Record runs
-----------

``make signoff RECORD=1`` in the working tree on commit be966b5, 07:48 to
09:47 UTC. The layouts were rebuilt from the committed flow, and the
hand-off views were published from them during the run (6b809e3), before
the tops' runs compared them. The partitions' rows of ``runs/signoff.csv``
came out unchanged.

- ``SIGNOFF PASS bf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS bf_stitch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, faults, record``
- ``SIGNOFF PASS bf_top-rev2: 31 passed; not applicable: antenna, faults, record``
- own checks ``14 passed, 0 failed`` and ``12 passed, 0 failed`` (the
  second revision's now with the tree depth check), negative cases
  included.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (builder's tree)
     - first revision
     - second revision
   * - setup SS / hold FF at the top (sign-off)
     - +36.2 / +7.6; +42.2 / +11.7
     - +9.1 / +13.0
     - +15.3 / +7.6
   * - flat timing, setup / hold
     - +12.0 / +0.3 (``ch_tdata[255]``); +12.0 / +6.7
     - +4.0 / +6.7
     - +3.3 / +6.7
   * - insertion, skew across both levels (own check)
     - 502.5, 41.1; 461.3, 43.0
     - 491.3, 51.5
     - 491.3, 51.3
   * - the top's tree depth, cells from the clk pin to a register
     - 12 to 14; 10 to 11
     - 15 to 16
     - 15 to 16
   * - whole-block power at TT over the traffic window
     - 162.94; 162.72 mW
     - 164.15 mW
     - 164.11 mW
   * - the top's IR drop
     - 0.53%; 0.67%
     - 0.64%
     - 0.41%
   * - SLVT share, routed cells
     - 15.2%; 14.9%
     - 14.6% of 173,966
     - 14.9% of 173,945

The thin flat hold of release 2.0 on ``ch_tdata`` (+0.3 ps) is gone: the
ingress beat word's leaves now arrive near the top's mean, and the flat
hold worst is inside the slice (+6.7 ps, the slice's own figure); the
``ch_tdata`` inputs read +23.2 ps. The tree costs 1.2 mW (more and larger
buffers than the builder's, 46 um2 of cell area).

Release run
-----------

``make signoff`` from a clean clone of commit d55a63b with ``build/`` empty
(``/var/cache/reefing-bf/release``), 09:49 to 12:05 UTC (8,140 s), exit 0;
every run's record check passed (17, 17, 18 and 18 items):

- ``SIGNOFF PASS bf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS bf_stitch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS bf_top: 30 passed; not applicable: lock, frozen, antenna, faults``
- ``SIGNOFF PASS bf_top-rev2: 31 passed; not applicable: lock, antenna, faults``
- own checks ``14 passed, 0 failed`` and ``12 passed, 0 failed``

Lock is not applicable in a clone outside the project tree; it passed in
the record runs. Every figure equals the record runs'. ``.ci/run`` on a
fresh clone of d55a63b with an empty environment passed 9 of 9 (713 s).

Open: the hold padding of the ``sync_*`` inputs (What it costs), and the
port registers over the plan's 30 ps in the own clock check.
