Release 2.2: area recovery, ports timed as sign-off times them, stream control placed by construction
=====================================================================================================

Release 2.1 closed the 1.2 GHz grade with partitions larger than release
1.2's: the slice filled its kept outline to 54.4% at the floorplan and the
stitch to 53.1%, where the specification starts them at 52%. Release 2.2
recovers that area with the same function, grade, outline and pins. It also
makes the flow time the ports as sign-off does, and places the stream
control logic at the northeast corner by construction, so that a change of
the partitions' views can no longer move it.

Where the area went
-------------------

``scripts/area_table.py`` gives every standard cell of a level to a unit
(registers by their name, logic by the registers that it feeds) or to a
class of cells that layout adds. Its tables of release 1.2 against 2.1 are
in ``runs/area-1.2-2.1.rst`` and of 2.1 against 2.2 in
``runs/area-2.1-2.2.rst`` (both generated). The grade's growth, routed:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2
     - release 2.1
     - largest growths
   * - ``bf_slice``
     - 4,597.1 um2
     - 4,790.3 um2
     - phase units' logic +86.3, delay units' logic +60.7 (XOR and XNOR
       cells +100.9 where release 1.2 had full adders, -77.0), synthesis
       buffers +28.2, hold buffers +18.7
   * - ``bf_stitch``
     - 2,909.6 um2
     - 2,977.5 um2
     - combiner +29.6, correlator +19.9
   * - ``bf_top``
     - 2,353.6 um2
     - 2,514.7 um2
     - the radix-4 square root +170.6 (logic and registers), geometry
       sequencer +59.1, clock tree +34.0, dead carry cells +19.9; hold and
       repair buffers -139.9

The partitions' growth is synthesis's: at 0.833 ns it built the delay and
phase units' sums from faster XOR-based carry logic, which the slack after
placement did not need. Registers did not change, no register drove nothing,
and no level has logic that reaches more than one unit to speak of (0.1 to
0.3% of it).

Recovery
--------

Each step was judged at placement and global route before the layouts were
built again.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - area
     - worst placed slack at SS
   * - synthesis at its highest effort, which also builds at the lower ones
       and keeps the best by period and area (tools/synth.tcl)
     - slice: delay and phase units
     - synthesized 5,591.5 -> 5,439.0 um2 (memories included), routed
       4,790.3 -> 4,638.8 um2
     - +12.1 -> +9.4 ps (routed in the flow +5.6 -> +8.9 ps)
   * - the same
     - stitch: combiner and correlator
     - synthesized 7,537.1 -> 7,504.9 um2
     - +26.6 -> +21.5 ps
   * - the prefix adders form only the carries that their sums need, and
       kept wires that nothing reads are dropped
     - top: geometry sequencer, square root, walkers
     - synthesized 1,702.1 -> 1,657.4 um2 (110 dead carry cells), routed
       2,514.7 -> 2,487.7 um2
     - +37.7 / +33.2 -> -9.7 / -33.5 ps (first / second revision), on the
       ingress control (see Stream control); routed +16.6 / +12.5 ps in
       the flow

Tried and not kept: synthesis at high effort alone gave the slice 5,447.3
um2 but missed by 17.3 ps on global routes (max: +6.1 ps), and the area goal
gave 5,538.7 um2. A fourfold search of seeds at high effort gave the same
area as max.

The utilization check (``scripts/utilization.py``) holds kept outlines to
52% again, with its one point for row and site snapping, as it did for
releases 1.0 to 1.2; its 56% for a kept outline is gone. Release 2.1's
layouts now fail it. Release 2.2 (floorplan netlists with their spares):

.. list-table::
   :header-rows: 1

   * - partition
     - release 1.2
     - release 2.1
     - release 2.2
   * - ``bf_slice``
     - 52.7%
     - 54.4%
     - 53.0% (52.97%)
   * - ``bf_stitch``
     - 52.8%
     - 53.1%
     - 52.9%

The slice passes with 0.03 points to spare, so a netlist that grows by 3
um2 fails it. The slack spent for the area is 2.7 ps of the slice's placed
slack; its routed slack rose by 3.3 ps, since placement had less to spread.

Ports
-----

Run record 020 blamed the top's sync input padding on the flow reading the
input delay's reference 37 ps earlier at FF than the capturing flop. That
was the reference's early arrival (derated by 5%) against the flop's late
one, which sign-off counts as well. Timed on the routed release 2.1 top, the
flow and sign-off's extraction agreed on every port group within 3 ps but
for the scan inputs of the second revision (the flow kept its partition
offset of -30 ps on extracted wires), as the first table shows. What did
differ:

- The flow read the SDC before any wire was estimated at the tree, global
  route and route stages, so ``at_mean_arrival`` chose its register on
  unloaded wires: 2 to 7 ps from the mean once the wires were in.
- One register stood for both corners, where sign-off takes the one nearest
  each corner's mean.
- The top's hold margins (16 ps at the tree, 20 ps on global routes) were set
  for release 1.0's channel inputs, which lost 10 ps to detailed routing.
  The sync and channel data inputs now gain 2 to 3 ps there, so the margin
  put up to five hold buffers on each sync input, each costing about 25 ps
  of setup at SS.

The flow now reads the SDC once the wires are estimated or extracted, gives
the hold delays the register nearest the fast corner's mean and the setup
delays the slow corner's (``corner_port_delay`` in ``flow/lib/common.tcl``),
reports on extracted wires without repair offsets, and repairs the sync and
channel data inputs' hold 6 ps short of the margin. 12 ps short left
``sync_tile[2]`` at -1.5 ps of hold in the second revision, so 6 ps stands.

``make port-paths`` times each routed top on sign-off's extraction, one
corner a session, and ``scripts/port_table.py`` sets the flow's figures
beside them. Release 2.1's flow figures are its route stage's way of reading
(SDC before the wires, one reference, the partition offset kept); release
2.2's are the route stage's own report (``route.ports.rpt``). The direction
of the worst path is in brackets.

First revision, worst path of each group (flow / sign-off's extraction, ps):

.. list-table::
   :header-rows: 1

   * - group
     - check
     - release 2.1
     - release 2.2
   * - ``ch_*``
     - FF hold
     - +21.1 / +20.2 (in)
     - +13.3 / +11.0 (in)
   * - ``ch_*``
     - SS setup
     - +26.3 / +26.9 (in)
     - +57.1 / +61.0 (in)
   * - ``vox_*``
     - FF hold
     - +27.0 / +28.0 (in)
     - +26.7 / +22.6 (in)
   * - ``vox_*``
     - SS setup
     - +13.9 / +11.0 (in)
     - +19.8 / +22.7 (in)
   * - ``sync_*``
     - FF hold
     - +20.4 / +21.6 (in)
     - +16.8 / +16.3 (in)
   * - ``sync_*``
     - SS setup
     - +11.3 / +9.1 (in)
     - +36.8 / +38.2 (in)
   * - ``ring_*``
     - FF hold
     - +75.5 / +78.7 (in)
     - +70.4 / +67.9 (in)
   * - ``ring_*``
     - SS setup
     - +512.1 / +517.8 (in)
     - +495.5 / +502.4 (in)
   * - ``scan_*``
     - FF hold
     - +24.8 / +28.6 (in)
     - +23.1 / +20.2 (in)
   * - ``scan_*``
     - SS setup
     - +4576.9 / +4578.4 (out)
     - +4625.7 / +4641.5 (out)

Second revision, worst path of each group (flow / sign-off's extraction, ps):

.. list-table::
   :header-rows: 1

   * - group
     - check
     - release 2.1
     - release 2.2
   * - ``ch_*``
     - FF hold
     - +24.2 / +23.2 (in)
     - +9.6 / +8.8 (in)
   * - ``ch_*``
     - SS setup
     - +27.7 / +28.3 (in)
     - +43.1 / +44.7 (in)
   * - ``vox_*``
     - FF hold
     - +11.4 / +7.6 (in)
     - +29.5 / +26.7 (in)
   * - ``vox_*``
     - SS setup
     - +48.3 / +50.7 (in)
     - +12.5 / +13.2 (in)
   * - ``sync_*``
     - FF hold
     - +14.0 / +15.8 (in)
     - +13.0 / +12.4 (in)
   * - ``sync_*``
     - SS setup
     - +17.5 / +15.0 (in)
     - +31.3 / +29.6 (in)
   * - ``ring_*``
     - FF hold
     - +63.3 / +59.4 (in)
     - +56.2 / +56.0 (in)
   * - ``ring_*``
     - SS setup
     - +667.3 / +674.2 (in)
     - +626.0 / +631.8 (in)
   * - ``scan_*``
     - FF hold
     - +12.5 / +24.9 (in)
     - +25.1 / +20.6 (in)
   * - ``scan_*``
     - SS setup
     - +4689.9 / +4687.6 (out)
     - +4679.4 / +4682.9 (out)

On every input group the flow now reads within 4.5 ps of sign-off's
extraction in both revisions (release 2.1: up to 12.4 ps, the second
revision's scan inputs). Two output paths of the first revision differ more:
``ch_tready`` setup (+93.2 ps in the flow, +105.3 ps) and ``sync_ready`` hold
(+40.0 ps, +30.9 ps). Timed one corner a session on the flow's own SPEF,
those paths read exactly the flow's figures, so the difference is the two
extractions of those nets, not the port delays; ``make port-paths`` reports
it (it exits 1 past 5 ps) and it stays open.

Hold buffers between each ``sync_*`` pin and its first gate or flop:

.. list-table::
   :header-rows: 1

   * - revision
     - release 2.1
     - release 2.2
   * - first
     - 0 to 5 a pin, 48 in all
     - 2 to 4 a pin, 36 in all
   * - second
     - 1 to 4 a pin, 33 in all
     - 1 to 3 a pin, 30 in all

Setup at the ``sync_*`` inputs at sign-off's extraction went from +9.1 to
+38.2 ps (first revision) and from +15.0 to +29.6 ps (second); their hold
from +21.6 / +15.8 ps to +16.3 / +12.4 ps.

The stitch's ``vox_tready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the new stitch the second revision's ``vox_tready`` kept 2.9 ps of
hold and 37.7 ps of setup, and repair had not padded it. The pin reaches
the stitch from the top's pin through one buffer, and inside the stitch it
steers the drain's skid logic in the cycle that it arrives. A buffer in
front of the stitch's pin gained 21 ps of hold at FF and cost 44 ps of setup
at SS (tried on global routes, withdrawn). The stitch now pads that input
against a change at the clock edge itself (minimum input delay 0 in every
mode, plan, Partition ports): its view asks 81.7 ps of hold and 60.7 ps of
setup at the pin, against 91.7 and 67.0 ps before.

Stream control
--------------

The floorplan finds the stream control logic by walking the netlist: the
gates on a path from ``ch_tvalid`` or ``ch_tlast`` to the ``ch_tready``
flop (an inverter and an AO331) and from ``beat_taken`` to the broadcast
clock gate's enable (an inverter and an AND3). They join the stream control
region with ``beat_taken``, beside the other stream flops. The route stage
reports the worst setup and hold through that cone to the flop and the
gate's enable (``route.stream.rpt``), with the cone found again on the
routed netlist, buffers included. Flow figures on extracted wires, first /
second revision:

.. list-table::
   :header-rows: 1

   * - partition views
     - cone setup at SS
     - cone hold at FF
     - top setup at SS
   * - release 2.1's
     - +42.6 / +48.3 ps
     - +32.3 / +34.5 ps
     - +28.7 / +21.6 ps
   * - release 2.2's
     - +57.1 / +43.1 ps
     - +32.8 / +35.7 ps
     - +16.6 / +12.5 ps

On sign-off's extraction of the release 2.2 tops the cone reads +61.0 /
+44.7 ps of setup and +29.5 / +33.3 ps of hold (release 2.1: +26.9 / +28.3
and +39.9 / +36.7 ps). No path of the cone is within 20 ps of missing with
either set of views.

The price is at placement: the ingress control's own registers (``mode``,
``beat_count``, ``win_valid``) now lean towards ``beat_taken`` in the
corner, and the placed top misses by 9.7 / 33.5 ps from ``u_ingress.mode[1]``
to ``win_valid`` (release 2.1 placed with +37.7 / +33.2 ps). Repair after
the tree closes them, and the routed tops meet with the margins above, but
this is now the placed top's worst path.

Clock
-----

The top's port registers now lie within 20.0 ps (first revision) and 24.7
ps (second) of the top's mean arrival in the own clock check, inside the
plan's 30 ps; release 2.1 had 32.8 ps. Insertion is 487.6 ps and the skew
across both levels 48.2 / 50.5 ps. The tree keeps its depth: 7 cells to
every partition pin and 15 to 16 to every register in both revisions.

Record runs
-----------

``make signoff RECORD=1`` on commit 7cb1d12 (the layouts of this release,
15:47 to 18:09 UTC) gave SIGNOFF PASS at all four configurations and renewed
``runs/signoff.csv`` (commit e4c4af2):

- ``SIGNOFF PASS bf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS bf_stitch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, faults, record``
- ``SIGNOFF PASS bf_top-rev2: 31 passed; not applicable: antenna, faults, record``
- own checks ``14 passed, 0 failed`` and ``12 passed, 0 failed``, with 59 of
  59 and 9 of 9 negative cases failing as they should.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup SS, slice / stitch / top / top rev2 (ps)
     - +8.1 / +20.5 / +9.1 / +15.3
     - +21.3 / +31.7 / +22.7 / +13.7
   * - hold FF, the same (ps)
     - +6.7 / +7.3 / +13.0 / +7.6
     - +9.3 / +10.1 / +11.0 / +8.8
   * - flat setup and hold, first / second revision (ps)
     - +4.0, +6.7 / +3.3, +6.7
     - +21.3, +6.8 / +8.1, +9.3
   * - cell area, slice / stitch / top / top rev2 (um2)
     - 4,790.3 / 2,977.5 / 2,514.7 / 2,515.7
     - 4,638.8 / 2,969.3 / 2,487.7 / 2,475.9
   * - routed cells, the same
     - 33,568 / 21,144 / 18,550 / 18,529
     - 31,659 / 20,983 / 18,506 / 18,344
   * - whole-block power at TT over the traffic window
     - 164.15 / 164.11 mW
     - 163.49 / 163.48 mW
   * - IR drop at the top
     - 0.64% / 0.41%
     - 0.48% / 0.47%
   * - SLVT share of routed cells
     - 14.6% / 14.9%
     - 14.3% / 14.4%
   * - insertion, skew across the levels
     - 491.3, 51.5 / 51.3 ps
     - 487.6, 48.2 / 487.4, 50.5 ps

The worst setup at the top is now ``vox_tready`` into the stitch in both
revisions. The flat hold of the first revision (+6.8 ps) is
``ch_tdata[170]``, an input whose hold the top repairs 6 ps short of its
margin; the top's own sign-off reads +11.0 ps there. The second revision's
flat setup (+8.1 ps) is a register path inside the stitch
(``u_regs.cfg_rdata[13]`` to ``u_correction_table.next_table[156]``),
which the stitch's own sign-off reads with +31.7 ps of slack to its worst
path: in flat timing its clock comes from the top's tree, not from the
ideal driver of its own constraints. Coverage and mutant scores are those of
release 2.1 (slice 93.3% / 85%, stitch 96.7% / 95%, top 93.3% / 95%), and
the survivors are the same three at the top as before.

Release run
-----------

``make signoff`` from a clean clone of commit e4c4af2 with ``build/``
empty, 18:10:36 to 20:45:51 UTC (9,315 s), exit 0. Every level's record
check passed, so each figure equals ``runs/signoff.csv``:

- ``SIGNOFF PASS bf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS bf_stitch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS bf_top: 30 passed; not applicable: lock, frozen, antenna, faults``
- ``SIGNOFF PASS bf_top-rev2: 31 passed; not applicable: lock, antenna, faults``
- own checks ``14 passed, 0 failed`` and ``12 passed, 0 failed``; 59 of 59
  and 9 of 9 negative cases failed as they should.

The lock check is not applicable in a clone outside the project tree;
``signoff lock`` gave LOCK PASS in the project tree.

Open
----

- The slice starts its outline at 52.97%, 0.03 points under the utilization
  check's bar.
- Two output paths of the first revision differ by 9 and 12 ps between the
  flow's extraction and sign-off's (Ports).
- The placed top misses by up to 33.5 ps on the ingress control (Stream
  control); repair after the tree closes it.
