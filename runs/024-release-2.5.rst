Release 2.5: the resync rule mended a third time, the top placed with two boxes
=================================================================================

Release 2.4's resync rule dropped a new acquisition's head while firings of
the broken acquisition still waited in the channel store, and still hung
the block when two firings came before the sync behind a lost first
firing. Release 2.5 mends tile control and the reference model, lays out
both revisions of the top again and signs them off. The slice and the
stitch are release 2.4's layouts.

The resync rule
---------------

Release 2.4 counted a firing as misnumbered when its number was neither the
head's (s) nor one of s - 1 to s - 4, and dropped the head at the second
misnumbered firing while a sync waited behind it. After a lost firing in
mid-acquisition the later firings of that acquisition wait at the port
while the resync state drops its syncs, and under the next new acquisition
N they carry N - 10, N - 9 and so on. Once more than five wait, the first
two of them count as misnumbered and drop N, whose own firing is still to
come. The next new acquisition then loads a firing 16 numbers back, and
every later sync is paired with the wrong firing. The second fault was
``drop_behind`` comparing the sync behind the head with the last discarded
number alone, so with firings s + 1 and s + 2 both discarded before sync
s + 1 was queued the head stayed and ``sync_ready`` stayed low.

Tile control now keeps a 16-bit set of the numbers discarded under the
head (cleared at every pop and at a rise of CTRL.ENABLE), and a sync that
joins behind the head with any number in it drops the head. The
misnumbered term is gone: a firing that matches neither the head nor the
sync behind is discarded whatever its number. The reference model has the
same rule. The interface now states the outcome and its two limits: a head
whose own firing never comes waits for a firing numbered as the sync behind
it, for a sync joining behind it with a discarded number, or for a core
reset, so a lost firing of the sync behind as well needs a core reset; and
at most 14 firings of earlier syncs may wait ahead of a new acquisition's
first firing, since the 15th before it carries the number of the sync
behind.

The bench's author added two trials to the ``pairing`` run from the
interface text and dropped ``misnumbered_pair``, whose recovery the rule no
longer gives:

- ``early_pair d``: the new-acquisition firing is lost, firings s + 1 and
  s + 2 are discarded, and sync s + 1 is sent d = 0, 1, 2, 3, 5, 8, 13 or
  19 cycles after firing s + 2's first beat is taken. Sync s + 2 must go
  before firing s + 2 has been discarded, and the next acquisition's zone
  must drain equal to the model's.
- ``lost_mid_acquisition index``: three acquisitions of 12 firings, the
  firing at index 0 to 3 of the first one lost, which leaves 11 to 8 of its
  firings waiting when the next new-acquisition sync is sent. Both later
  acquisitions must drain equal to the model's.

On release 2.4's RTL every ``early_pair`` trial fails, and so does the first
``lost_mid_acquisition`` trial, which ends the run (scratch copies starting
at index 1, 2 and 3 failed the same way)::

    BENCH FAIL 181421700 ps cycle 217532: early_pair d=0: sync 62 not sent 2000 cycles after sync 58, sync_ready low for 1477 cycles, STATUS 00000003
    BENCH FAIL 241691700 ps cycle 289798: early_pair d=19: sync 97 not sent 2000 cycles after sync 93, sync_ready low for 1458 cycles, STATUS 00000003
    BENCH FAIL 251233326 ps cycle 301239: lost_mid_acquisition index=0: zone 21, of acquisition 2, differs from the model's

The other eleven runs pass there. On the mended RTL all twelve pass in the
RTL simulator (13 s in all) and in sign-off's. The pairing run grew to
about 450,000 cycles, so the bench's watchdog went from 400,000 to 600,000
cycles. The other cases' vectors came out unchanged from the new model.

Placement at the top
--------------------

The first layout of the new netlist missed badly at placement (-168.1 ps in
the first revision) and the second revision stopped at global route
(-83.4 ps). The worst paths ran from the ingress's mode flops to its beat
counter through ``_11649_``, an AND3 that synthesis shares between the beat
counter and the window clock gate's enable. That gate is in the stream
control box at the northeast corner, and the placer had put the counter
and the mode flops by the spine, 300 um away, so each path went up to the
box and back. Release 2.4's layouts had the counter by the spine as well and
met timing there (+36.5 ps after placement); whether synthesis shared the
gate in that netlist was not read.

The mode and beat-count flops now belong to the box. The box's 19 registers
are one island of the clock tree, which serves at most 20 on one leaf, so
``load_end`` and ``length_error`` stay outside: with them the island had 21
registers, and the tree script found no node for a two-level island and
stopped. With the counter in the box the next layout placed four flops that
pass the box's state on to tile control (``load_end``, ``length_error``,
``win_first``, ``near_ready``) in the rows above the partitions, since
their nets span the outline and wire length cannot choose between north and
south. Each needed a clock branch from the tree's root, 400 to 530 um
long, and the layouts routed at +4.1 and -4.8 ps. A box over the whole
spine is no answer, because global placement keeps every other cell out of
a box (the top's utilization went to 21.5% of the room left, and setup to
-1,568 ps). A relay box of 10.8 by 4.32 um in the spine, halfway between the
sync pins and the east column, now holds those flops and tile control's
other copies of the port state, nine in all.

.. list-table::
   :header-rows: 1

   * - layout, first / second revision
     - after placement (ps)
     - routed, flow's timing (ps)
   * - new netlist, release 2.4's floorplan
     - -168.1 / -161.6
     - +2.9 / stopped at global route (-83.4)
   * - counter in the stream box
     - +56.1 / -16.5
     - +4.1 / -4.8
   * - and the relay box
     - -13.9 / +13.0
     - +5.4 / +3.7

Flat timing at the sync inputs
------------------------------

Sign-off's slack check passed that layout at +2.0 and +2.8 ps (``sync_seq[1]``
and ``sync_seq[3]``), but flat timing of the second revision failed::

    flat: setup func SS -7.3 ps at u_tile_control.capture_seq[3]$_DFF_P_/D
    FLAT FAIL: setup WNS -7.3 ps (func SS), hold WNS 9.3 ps (func FF)

Flat timing counts the port's delay from the register nearest the mean over
both levels, at SS a slice's flop 10.0 ps after the top's own reference.
The sync inputs carry four to six hold buffers each, and hold repair on
global routes had added them until setup was just met in the top's view,
with sync_seq[3] at +40.7 ps of hold in sign-off. Counting the stream
inputs 12 ps later for setup in the whole global-route repair made setup
repair speed up ``sync_valid``'s shared input net, whose hold at the
``capture_valid`` flop then came out at +10.9 ps in sign-off, about -2 ps
in flat terms. The offset now applies during hold repair alone, so that
hold buffers stop 12 ps short of the stream inputs' setup.

.. list-table::
   :header-rows: 1

   * - figure, first / second revision
     - no setup offset
     - offset in all repair
     - offset in hold repair
   * - sign-off setup at SS (ps)
     - +2.0 / +2.8
     - +24.5 / +17.0
     - +25.2 / +18.5
   * - sign-off hold at FF (ps)
     - +15.7 / +16.5
     - +10.9 (``sync_valid``) / +15.3
     - +15.7 / +16.1
   * - flat setup, hold (ps)
     - +1.3, +9.3 / -7.3, +9.3
     - +21.3, +2.6 / +4.4, +9.3
     - +21.3, +9.3 / +7.5, +9.3

Each column is a layout of both revisions from global route on, timed by
sign-off's slack check (``signoff run --only timing``) and by ``make
check-flat`` over sign-off's partition runs.

Sign-off run
------------

``make signoff RECORD=1`` in a clean clone of 33f7e81 with ``build/``
empty, 18:54 to 20:48 UTC, exit 0. It rebuilt every level from synthesis.
The slice and the stitch came out as release 2.4's, and their rows in
``runs/signoff.csv`` are unchanged, and both tops' routed DEFs equal those
of the trial above. Verdict lines::

    SIGNOFF PASS bf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_stitch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    SIGNOFF PASS bf_top-rev2: 30 passed; not applicable: lock, antenna, faults, record

The own checks passed, 14 of 14 for the first revision with 62 of 62
negative cases, and 12 of 12 for the second. ``signoff lock`` in the
working tree gives LOCK PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.4, first / second revision
     - release 2.5, first / second revision
   * - top setup at SS (ps)
     - +9.9 (``sync_seq[1]``) / +16.6 (``ch_tvalid``)
     - +25.2 (``sync_seq[0]``) / +18.5 (``sync_newacq``)
   * - top hold at FF (ps)
     - +13.9 (``scan_in[20]``) / +14.8
     - +15.7 (ring core scan path) / +16.1 (``vox_tready``)
   * - flat timing, setup and hold (ps)
     - +17.8, +0.4 / +17.2, +9.3
     - +21.3, +9.3 / +7.5 (``sync_newacq``), +9.3
   * - port registers from the top's mean, SS / TT / FF, ``func`` (ps)
     - 10.3 / 13.0 / 15.5, second revision 21.4 / 20.8 / 21.4
     - 21.0 / 19.8 / 20.6, second revision 7.4 / 8.5 / 12.7
   * - own clock check: port registers from the mean, insertion, skew (ps)
     - 8.0, 489.5, 44.0 / 16.4, 487.4, 49.1
     - 17.8, 487.8, 48.5 / 9.6, 487.4, 51.9
   * - top standard-cell area (um2), routed cells
     - 2,567.0, 19,288 / 2,521.8, 19,065
     - 2,503.7, 18,781 / 2,487.1, 18,573
   * - SLVT share of all routed cells
     - 14.7% / 14.4%
     - 14.2% / 14.1%
   * - whole-block power at TT (mW), IR drop at the top
     - 163.81, 0.61% / 163.65, 0.53%
     - 163.58, 0.60% / 163.46, 0.58%
   * - top mutants (all, control), coverage
     - 93.3%, 95% (lines 99.5%, branches 98.3%)
     - 93.3%, 95% (lines 99.5%, branches 98.3%)

The memories' paths are release 2.4's estimates (``make memory-paths``:
worst setup +154.9 ps at SS and hold +15.3 ps at FF, both in the stitch).
The top's mutant survivors (14, 26 and the control draw's 109) are the
equivalent mutants that runs/013 explains. No ECO or metal-change script
exists for this release or is needed, and ``eco/`` stays empty.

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
