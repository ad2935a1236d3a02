Release 2.4: the resync state mended again, port registers back within 30 ps
============================================================================

Release 2.3 still hung the resync state in two cases of a lost
new-acquisition firing, and its layouts put the channel data's port
registers 33.9 and 36.4 ps from the top's mean clock arrival at SS, over
the plan's 30 ps. Release 2.4 mends tile control, lays out both revisions of
the top again and brings those registers back. The slice and the stitch
are release 2.3's layouts, rebuilt bit for bit.

The resync state after a lost first firing
------------------------------------------

In the resync state a new-acquisition head left the queue only when a firing
carried its own number, or, since release 2.3, the number of the sync queued
behind it in the cycle of the decision. Two inputs at the top's ports still
held ``sync_ready`` low for good, with STATUS showing RESYNC alone:

- A: the head's firing is lost, and the next firing's first beat comes 1 to
  8 cycles before its own sync B. Tile control decides on it before B is
  queued and discards it under the head; B then joins the head and the
  queue holds two entries.
- B: syncs A and B are queued, and their firings arrive with wrong numbers
  (s + 9 and s + 10). Both are discarded and nothing else can come.

The suggested mend, dropping the head at a second firing that matches
neither entry, also drops it where the interface wants it kept: after a
core reset the bench's ``core_reset`` run discards the cut firing and one
more whole firing whose sync the reset cleared, and its ``pairing`` run
discards three late firings of stale syncs, each time with a sync queued
behind the new-acquisition head, and then loads that head's firing. Those
late firings carry the numbers of the syncs just before the head, and the
misnumbered ones of input B do not, so the mend tells them apart by number:

- The number of the last firing discarded under the head is kept, and a
  sync that joins behind the head with that number drops the head
  (``drop_behind``). This ends input A for any order of beat and sync.
- A firing numbered neither s nor s - 1 to s - 4 is misnumbered, and the
  second misnumbered firing under the head, with a sync queued behind it,
  drops the head and is judged again (``drop_lost``). This ends input B.
  The next head then counts the judged-again firing as its first.
- Both registers clear whenever the head leaves the queue and when
  CTRL.ENABLE rises, and ``drop_behind`` waits for ENABLE, so that the
  queue is kept while ENABLE is low.

The rule needs ``sync_seq`` to count in order, which the interface now
states. Two firings misnumbered as one of the four numbers before the head
cannot be told from late firings, so they still leave the head waiting
until a core reset, and the interface says so. The reference model carries
the same rules, and all twelve runs' vectors came out unchanged from it.

The bench's ``pairing`` run now ends with nine trials, written from the
interface by the bench's author: ``lost_first_early`` with d = 1 to 8 and
``misnumbered_pair``. Each must send sync s + 4 within 2,000 cycles, drain
that one-tile zone equal to the model's within 6,000 cycles and read STATUS
as the model gives it. On release 2.3's RTL every trial fails::

    BENCH FAIL 131349996 ps cycle 157494: lost_first_early d=1: sync 22 not sent 2000 cycles after sync 18, sync_ready low for 1992 cycles
    BENCH FAIL 185670084 ps cycle 222626: lost_first_early d=8: sync 57 not sent 2000 cycles after sync 53, sync_ready low for 1985 cycles
    BENCH FAIL 193430454 ps cycle 231931: misnumbered_pair: sync 62 not sent 2000 cycles after sync 58, sync_ready low for 1998 cycles

The other eleven runs pass on both RTLs. Two scratch mutants of the mended
RTL (``drop_behind`` removed, the misnumbered term removed) failed eight
trials and one trial. ``pairing`` grew from 123 to 182 us simulated.

The first ``make bench`` failed every run at the watchdog (``zone 0 of 4,
voxel 0, firing 12 of 12``): the bench declared the channel store's entry
index with an initializer inside an ``always`` block, which is static and
runs once, so sign-off's simulator never took a new firing, while the RTL
simulator used for the quick runs took it as automatic. The index is now
assigned, and the runs pass in both.

Port registers
--------------

Sign-off's ``port_skew`` item read release 2.3's channel data registers
(``u_ingress.beat_data``, 256 of the top's 277 port registers) at up to
461.1 ps against the level's mean of 427.2 ps at SS. Timing the routed
release 2.3 layout with its SPEF showed why: the leaf over
``beat_data[68]`` is already the fastest standard BUFx12f, but its input
arrives at 431.3 ps, against 388.8 ps at a leaf of the same depth on the
spine, because the east column's bisection nodes stand at the middle of
their halves (y = 88.8, 53.5, 38.6 and 29.7 um from a node at 54.8 um), so
the wire runs up the column and back down.

The leaves with port registers now choose among the SLVT BUFx12f and
BUFx16f as well (the second revision alone had them in 2.3), and a port
leaf still more than 3 ps after the mean at the tree stage has up to four
tree cells above it swapped to their SLVT twins while each swap helps.
The tree stage swapped 17 branch cells in the first revision and 15 in the
second.

.. list-table::
   :header-rows: 1

   * - port registers from the top's mean at SS (sign-off, limit 41.65 ps; plan 30 ps)
     - first revision
     - second revision
   * - release 2.2
     - 20.0 ps
     - 24.7 ps
   * - release 2.3
     - 33.9 ps
     - 36.4 ps
   * - release 2.4, first record run (e7e8e8e)
     - 9.2 ps
     - 22.9 ps
   * - release 2.4 (56e37cb)
     - 10.3 ps
     - 21.4 ps

Flat hold at the stream ports
-----------------------------

The first record run, ``make signoff RECORD=1`` in a clean clone of
e7e8e8e (11:32 to 13:45 UTC), gave SIGNOFF PASS at all four configurations
but failed one own check of the first revision::

    flat: hold shift FF -0.2 ps at u_ingress.beat_data[217]$_DFF_P_/D
    FLAT FAIL: setup WNS 21.3 ps (func SS), hold WNS -0.2 ps (shift FF)

The top's sign-off read the same path at +12.9 ps. Both count the port's
delay from the register nearest the mean clock arrival, but flat timing
takes the mean over the flops of both levels and the top's sign-off its
own: at FF the first came 13.2 ps before the second (245.4 against 258.6
ps, early arrivals), since the top's registers sit after the partitions'.
This layout's leaves were sized to a later target than release 2.3's
(480.5 against 447.4 ps at SS at the tree stage), so the top's mean rose by
11 ps at FF against the unchanged partitions, and the hold that its repair
had left at the channel data no longer covered the difference. The second
revision passed (+9.1 ps).

The top's hold repair on global routes now counts the stream inputs'
minimum delay 13 ps earlier, as it already counts the scan inputs read
inside a partition 30 ps earlier. Both tops were laid out again from the
global route stage and sign-off's slack and clocks checks and flat timing
run on them before the second record run:

.. list-table::
   :header-rows: 1

   * - figure, first / second revision
     - first record run
     - with the stream offset
   * - flat hold, worst (ps)
     - -0.2 (``ch_tdata[217]``, shift FF) / +9.1
     - +0.4 (``scan_in[20]``, shift FF) / +9.3
   * - flat hold at the stream ports (ps)
     - -0.2 / +9.1
     - +16.1 / +9.3 or more
   * - top setup at SS in sign-off (ps)
     - +37.6 (``vox_tready``) / +29.7
     - +9.9 (``sync_seq[1]``) / +16.6 (``ch_tvalid``)
   * - top hold at FF in sign-off (ps)
     - +12.9 / +9.7
     - +13.9 / +14.8

The hold buffers on the sync inputs take setup from their 500 ps budget.
The worst flat hold is now the top's own scan input ``scan_in[20]`` at
+0.4 ps, which the offset does not cover.

Sign-off run
------------

``make signoff RECORD=1`` in a clean clone of 56e37cb with ``build/``
empty, 14:04 to 16:14 UTC, exit 0. It rebuilt every level from synthesis;
the slice and the stitch came out bit for bit as release 2.3's, and their
rows in ``runs/signoff.csv`` are unchanged. Verdict lines::

    SIGNOFF PASS bf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_stitch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    SIGNOFF PASS bf_top-rev2: 30 passed; not applicable: lock, antenna, faults, record

The own checks passed, 14 of 14 for the first revision with 62 of 62
negative cases, and 12 of 12 for the second. ``signoff lock`` in the
working tree gives LOCK PASS (a clone outside the project tree has no
lock to compare).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3, first / second revision
     - release 2.4, first / second revision
   * - top setup at SS (ps)
     - +18.0 (``vox_tready``) / +22.6
     - +9.9 (``sync_seq[1]``) / +16.6 (``ch_tvalid``)
   * - top hold at FF (ps)
     - +11.3 / +7.0
     - +13.9 (``scan_in[20]``) / +14.8
   * - flat timing, setup and hold (ps)
     - +21.3, +5.3 / +20.2, +6.3
     - +17.8, +0.4 / +17.2, +9.3
   * - port registers from the top's mean, SS / TT / FF, ``func`` (ps)
     - 33.9 / 25.7 / 21.8, second revision 36.4 / 29.0 / 25.1
     - 10.3 / 13.0 / 15.5, second revision 21.4 / 20.8 / 21.4
   * - own clock check: port registers from the mean, insertion, skew (ps)
     - 38.7, 489.4, 50.5 / 36.4, 487.4, 48.6
     - 8.0, 489.5, 44.0 / 16.4, 487.4, 49.1
   * - top standard-cell area (um2), routed cells
     - 2,493.2, 18,578 / 2,465.3, 18,276
     - 2,567.0, 19,288 / 2,521.8, 19,065
   * - SLVT share of all routed cells
     - 14.3% / 14.4%
     - 14.7% / 14.4%
   * - whole-block power at TT (mW), IR drop at the top
     - 163.53, 0.56% / 163.44, 0.68%
     - 163.81, 0.61% / 163.65, 0.53%
   * - top mutants (all, control), coverage
     - 93.3%, 100%
     - 93.3%, 95% (lines 99.5%, branches 98.3%)

The top's cell area grows by 74 and 57 um2, mostly hold buffers at the
stream and scan inputs. The memories' paths are release 2.3's estimates
(``make memory-paths``: worst setup +154.9 ps at SS and hold +15.3 ps at FF,
both in the stitch). The top's mutant survivors (14, 26 and the control
draw's 109) are the equivalent mutants that runs/013 explains.

Open
----

- Flat hold in shift mode is +0.4 ps at ``scan_in[20]`` in the first
  revision. The stream offset does not reach the top's own scan inputs,
  and extending it to them is the next change if the margin is wanted.
- The top's setup at SS is thinner (+9.9 ps at ``sync_seq[1]``), since the
  hold buffers on the sync inputs take part of their 500 ps budget.
- In the own clock check of the second revision the port registers sit
  16.4 ps from the mean, against 8.0 ps in the first, with SLVT leaves and
  branch cells on both.
- Two firings misnumbered as one of the four numbers before a
  new-acquisition head still leave it waiting until a core reset (interface
  document, Sync stream and pairing). No bench trial covers that case,
  since the interface states it as the rule's limit.
- Slice utilization is still 0.03 points under the bar, as in 2.2 and 2.3.
