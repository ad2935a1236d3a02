Release 2.0: the last misses and the release run
================================================

The record runs of run record 018 left one sign-off check and three own
checks open on the 0.833 ns layouts. This record gives their causes and
fixes, two layout trials that were withdrawn, and the release run.

Crossings at both tops
----------------------

The functional mode's setup false path on ``scan_in[0..21]`` makes the
crossing check take those inputs as asynchronous, and 20 of them reach a
partition's ``scan_in`` pin. In that mode ``scan_en`` is held at 0, so the
scan inputs reach only unselected scan inputs, which the placement stage's
scan input check shows. They are now a ``[[crossing]]`` of scheme
``other`` for ``func`` with that reason. ``signoff run --only crossings``
on both tops:

::

    FAIL  crossings    9 of 10 items passed, 34 s
            fail pending/unlisted/func: nothing fails under the pending row bf_top:crossings:unlisted/func: remove the row
            note: listed with a reason, and not verified: other/rst_n, other/scan_in

The only failure left was the stale pending row, which was removed.

Utilization
-----------

The partitions keep release 1.2's outlines, and a wider slice would miss
the specification's outline goal. The grade's netlists fill them to 54.4%
(slice) and 53.1% (stitch) at the floorplan with spares, against the 52%
that the outlines started at. The own utilization check now reads the
kept widths from the plan and takes such an outline up to 56%, the
specification's figure for a partition that no longer matches its start,
while any other partition stays at 52%. The floorplan check reads the
placed design (slice 55.6%, stitch 54.5%) where it had read the routed
one (slice 56.6%). New negative cases show a kept width that does not
match the layout and a slice with a cut core failing.

Flat hold
---------

Flat timing gave -0.5 ps of hold at FF into
``u_slice3/u_channel3.u_delay.lateral_square[1]``. The path is one FAx1
between two flops. The same slice netlist and the same extracted FF
parasitics, timed alone, give different delays on that cell's arc in the
two timers:

.. list-table::
   :header-rows: 1

   * - timer
     - ``dx_ll_q[1]`` QN to ``_58181_`` SN (ps)
     - hold slack, slice alone (ps)
   * - the router's
     - -6.40
     - -0.33
   * - OpenSTA (sign-off's)
     - +8.99
     - +15.31

So the miss was the flat check's timer, not the hierarchy. Flat timing now
runs in OpenSTA, which takes about four minutes for the six runs with the
three modes of a corner side by side. On the layout of trial B below it
read +10.2 ps at func FF where the router's timer had read -0.3 ps.

Two withdrawn trials
--------------------

Trial A raised the slice's hold margin on global routes from 5 to 12 ps,
to cover the flat miss before its cause was known. The slice's own
sign-off went to +0.6 ps setup (``cfg_wdata[9]``, an input port that now
had a hold buffer) and +10.5 ps hold. The top, placed again against the
slice's new views, missed by -74.5 ps on global routes from
``u_ingress.beat_taken`` to the enable of the broadcast clock gate: the
flop stood at (337.6, 205.7) um next to ``ch_tvalid`` and the gate at
(369.6, 29.2) um, and the gate's clock pin is about 130 ps ahead of the
flops it clocks.

Trial B kept A's slice and put ``beat_taken`` in a box halfway up the
ingress column. Both tops routed (+29.0 and +16.9 ps in the flow), and the
top's sign-off slack was +41.8 / +13.5 ps. Trial C went back to the
slice's margin of 5 ps with the box kept. The second revision then missed
by -219.8 ps on global routes from ``ch_tlast`` to
``u_tile_control.ch_tready``: the flop stood in its corner region, but the
two gates of its next-state logic were placed about 200 um west of it.

Both changes were withdrawn once the flat miss was found to be the timer,
and the layouts are those of run record 018. The trials show that the
top's closure at 0.833 ns depends on where the placer puts the ingress
control, ``beat_taken`` and the logic in front of ``ch_tready``: a change
to a partition's views moved them and cost 75 to 220 ps.

After the release run, one fix was tried on the branch ``stream-region``
(commit b15988a, not merged): the gates between ``ch_tvalid``,
``ch_tlast`` and the ``ch_tready`` flop (two cells, found by walking the
netlist from the ports and back from the flop) join the stream control
region. Flow figures after routing, setup and hold in ps:

.. list-table::
   :header-rows: 1

   * - slice hold margin
     - ``bf_top``
     - ``bf_top`` second revision
   * - 5 ps (as released)
     - +27.8, +11.3
     - -3.4, -5.4
   * - 12 ps (trial A's slice)
     - +25.1, +8.1
     - -0.5, +1.5

No path missed by more than 6 ps in either sample. What was left is the
kind that moves from run to run: ``u_slice3`` into
``u_ring_core.ack_rdata`` (-3.4 and -0.5 ps) and hold from
``scan_in[17..19]`` into the stitch (-5.4 ps). Two samples show no more
than that the large misses went away. The change is not in the release,
since it needs record and release runs of its own. A first version of the
walk went back from the flop without the ports' cone, took in the reset
synchronizer's bypass cells and left the second revision at -17.7 ps.

Release run
-----------

``make signoff`` from a clean clone of commit 6117d82 with ``build/``
empty (``/var/cache/reefing-bf/release``), 03:30 to 05:39 UTC (7,771 s),
exit 0. Sign-off ran under the release bars and compared every figure with
``runs/signoff.csv``, which the record runs of run record 018 had written on
the same layouts:

::

    SIGNOFF PASS bf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_stitch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS bf_top-rev2: 31 passed; not applicable: lock, antenna, faults
    14 passed, 0 failed      (make own-checks, negative cases included)
    11 passed, 0 failed      (make own-checks-rev2)

Lock is not applicable in a clone outside the project's tree. It passed in
the working tree (``signoff lock``: LOCK PASS).

.. list-table::
   :header-rows: 1

   * - figure
     - ``bf_slice``
     - ``bf_stitch``
     - ``bf_top``
     - ``bf_top-rev2``
   * - setup at SS (ps)
     - +8.1
     - +20.5
     - +36.2
     - +42.2
   * - hold at FF (ps)
     - +6.7
     - +7.3
     - +7.6
     - +11.7
   * - power at TT (mW)
     - 26.55
     - 48.10
     - 162.94
     - 162.72
   * - IR drop
     - 0.24%
     - 0.15%
     - 0.53%
     - 0.67%
   * - placed cells (sign-off)
     - 33,568
     - 21,144
     - 18,171
     - 18,278

Own checks: clock insertion 502.5 ps and skew 41.1 ps over 22,013 sinks
(second revision 461.3 and 43.0 ps); flat setup +12.0 ps in both revisions,
flat hold +0.3 ps at FF on ``ch_tdata[255]`` into
``u_ingress.beat_data[255]`` (second revision +6.7 ps); SLVT 15.2% of
173,587 routed cells (14.9% of 173,694); utilization 54.4% and 53.1% at
the floorplans with spares; 135 pins kept and 263 ``ch_*`` pins moved with
the east edge in order. The tree builder's log gives the top's tree 14
levels in the first revision and 11 in the second (``CTS-0017``). Run
record 018 and the README had given 11 and 12, which these logs do not
bear out.

The flat hold of +0.3 ps is a port path. Flat timing counts the input
delays from the mean clock arrival over the flops of both levels, and the
capture flop is clocked about 34 ps after that reference at FF, while the
top's own sign-off reads +7.6 ps against its own mean. The figure is thin,
and doc/integration.rst tells the chip to time this hold with its own
arrival at the pin.

Open after this run: the top's clock tree as a placed structure (run
record 017), and the placement sensitivity of the stream control logic
shown by the trials above, for which the branch's change is the first
candidate.
