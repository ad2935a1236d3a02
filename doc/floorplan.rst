Floorplan of reefing-bf
=======================

The floorplan follows the data. Channel samples enter at the east edge,
where the ingress registers them and broadcasts each beat to the four
slices. The slices stand side by side west of the ingress, and the stitch
sits at the west end, where the four partial sums converge. Voxels leave at
the north edge above the stitch. A spine along the south edge holds the
top's own cells (ring, reset tree, tile control and the geometry sequencer)
and carries the clock trunk and every horizontal wire of the top, because
over a partition the top routes only on M7, which is vertical.

::

    north  vox_*
    +--------+---+-------+---+-------+---+-------+---+-------+---+---------+
    |        |   |       |   |       |   |       |   |       |   | ingress |
    | stitch | c | slice | c | slice | c | slice | c | slice | c |  room   |
    |        |   |   0   |   |   1   |   |   2   |   |   3   |   |   east  |
    |        |   |       |   |       |   |       |   |       |   |  strip  |
    +--------+---+-------+---+-------+---+-------+---+-------+---+---------+
    | spine: ring, reset, tile control, sequencer, clock trunk    | ch_*   |
    +-------------------------------------------------------------+--------+
    clk (southwest)          sync_* (south)

The sizes below are set in ``flow/lib/plan.tcl`` and in the level scripts
under ``flow/``. All lengths are in microns.

Partitions
----------

Both partitions have the same height, so that their south pins line up on
the spine and one row height serves the top. Each partition's width is
chosen so that its synthesized area fills the core to 52%. The synthesized
flops are counted at the size of their SDFH scan twins, because the twins
replace them right after the floorplan. Without that, the slice came out
of placement at 56.4%, over the limit of 56%. The core keeps a margin of
1.08 um to the die on every side.

.. list-table::
   :header-rows: 1

   * - partition
     - cells (um2)
     - macros (um2)
     - core at 52% (um2)
     - core width
     - die
   * - ``bf_slice``
     - 4,361.4
     - 1,404.5
     - 11,088
     - 62.32
     - 64.48 x 180.36
   * - ``bf_stitch``
     - 2,622.3
     - 5,196.6
     - 15,036
     - 84.46
     - 86.62 x 180.36

The core width is rounded up to two sites (0.108 um). The areas are those
of the netlists synthesized with the port budgets of 20% at each end.

At the 0.833 ns grade the partitions keep release 1.2's outlines (64.152 um
for the slice, 86.292 um for the stitch, ``partition_widths`` in the plan
file), because a wider slice would miss the specification's outline goal.
Their netlists must still start these outlines at 52%, with the one point
that the utilization check allows for row and site snapping, as in releases
1.0 to 1.2. Synthesis at its highest effort brought the grade's netlists
back under that bar in release 2.2 (run record 021):

.. list-table::
   :header-rows: 1

   * - partition
     - release 1.2, floorplan with spares
     - release 2.1
     - release 2.2
     - release 2.2, placed with taps and spares
   * - ``bf_slice``
     - 52.7%
     - 54.4%
     - 53.0%
     - 54.4%
   * - ``bf_stitch``
     - 52.8%
     - 53.1%
     - 52.9%
     - 54.3%

The floorplan check reads the placed design, whose band is 48% to 56%,
since placement adds the port buffers and the first repairs.

Shared height
~~~~~~~~~~~~~

The outline is twice as wide as it is tall. A taller partition row makes
the partitions narrower and the outline wider, and the height is set by
the second revision: once the east 5% of the width is given away, the
ingress still needs 12.96 um east of the last slice and its channel. With
a partition height ``H``, the top is ``H + 27.27`` tall and twice that
wide, and the room left for the ingress in the second revision is:

.. list-table::
   :header-rows: 1

   * - ``H``
     - slice
     - stitch
     - top outline
     - ingress room in the second revision
   * - 177.12
     - 65.56
     - 88.13
     - 408.78 x 204.39
     - 8.75
   * - 178.20
     - 65.23
     - 87.59
     - 410.94 x 205.47
     - 12.64
   * - 180.36
     - 64.48
     - 86.62
     - 415.26 x 207.63
     - 20.74

We chose 180.36 um (668 rows). The 7.8 um of room over the ingress's need
carry a few percent of growth in the partitions' netlists without a new
height.

Macros
~~~~~~

The memories have all their signal pins on one edge (M4, on the west edge
in R0), so each is turned to face its logic.

In the slice, the four window SRAMs stand in two columns of two at the north
end, flush with the core's west and east edges. The west column is mirrored
(MY), so both columns face the logic between them, and the channel pipelines
fill the rest of the core south of the memories, near the south pins.

In the stitch, the sixteen register files and two overlap SRAMs stand in six
columns hanging from the north edge of the core. The columns come in pairs
across three logic channels of about 11.5 um: the outer columns sit against
the core's edges, the even columns are mirrored, and every column faces a
channel. The overlap SRAMs head the two middle columns, next to the
correlator.

The x position of each memory is placed on the site grid and on one phase of
the M5 track pitch (0.048 um): ``x mod 0.048`` is 0.042 in R0 and 0.024 in
MY. Four of the stitch's six columns were first placed off that phase, and
detailed routing left about 1,300 spacing faults along their pins, while the
columns on it routed clean.

Pins
~~~~

Every port of a partition is on its south edge, facing the spine, except
the stitch's ``vox_*`` ports, which are on its north edge under the top's
north pins. The router's pin placer puts every pin on M3 or M5 first. Each
``vox_*`` pin is then moved under the top's pin of the same name, as the
block's pin definition gives it. The top places the stitch at x = 2.16 um
(the west margin), so a pin's x in the stitch is the top pin's x less
2.16 um. It takes the M5 track straight under the top's pin when the last
M5 pin is two tracks away, and otherwise the nearest M3 track. The top's pins stand on neighbouring M5 tracks in places, and with
every stitch pin on M5 the top's route kept a short and a cut spacing fault
on M6 and V5 above two such pins (``vox_tdata[17]`` and ``vox_tdata[61]``).
The 67 pins span x = 42.108 to 72.348 um of the stitch's 86.292 um, 46 of
them on M5 and 21 on M3 at most 15 nm off the top pin's centre, so the north
edge has room for all of them. Moving only the ``vox_*`` pins after the
placer keeps the south pins where the placer puts them, which placing the
``vox_*`` pins first did not.

Top
---

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - spine height
     - 25.11
     - the widest cut (between the stitch and slice 0) carries about 650
       wires; M4 and M6 give about 36 horizontal tracks per micron, so the
       wires take some 18 um and the top's cells the rest
   * - channels between partitions
     - 5.40
     - one strap pitch, kept free of cells, since rows that short get no
       taps
   * - west margin
     - 2.16
     - room for the west pins' wires to turn north
   * - pin band
     - 2.16
     - eight rows of the spine under the partitions, from the west edge of
       the core to the last slice's channel, taken out so that the wires
       to the south pins have room free of cells and rails
   * - north margin
     - 2.16
     - one row above the partitions taken out as a halo, then three rows
       where the hold buffers of the ``vox_*`` outputs sit next to their
       pins
   * - outline
     - 415.26 x 207.63
     - height 25.11 + 180.36 + 2.16, width twice the height
   * - east strip
     - from x = 394.42
     - the east 5% of the width
   * - ingress column
     - 47.52
     - east of the last slice's channel in the first revision

Second revision
~~~~~~~~~~~~~~~

The second revision gives the east strip to the neighbor: its outline ends
at x = 394.42, at the same height. The partitions are placed from the west
and keep their places, and so do every west, north and south pin. Only the
``ch_*`` pins move west with the edge, in the same order and at the same
heights. The ingress then has 20.74 um between the last channel and the new
edge. ``make pnr-floorplan-bf_top_rev2`` builds this trial floorplan, and
the floorplan check compares its pins with the first revision's.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - ``clk`` at y = 1.5, then ``rst_n``, ``ring_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - M4, from y = 3.0 at a pitch of 0.384
   * - north
     - ``vox_*``
     - M5, over the stitch, lower left corners from x = 44.256 to 74.496,
       not in bit order
   * - south
     - ``sync_*``
     - M5, under slice 1, where tile control sits, lower left corners from
       x = 165.984 at a pitch of 0.768
   * - east
     - ``ch_tdata``, ``ch_tuser``, ``ch_tvalid``, ``ch_tlast``,
       ``ch_tready``
     - M4, in bus order up the edge

Every pin is placed from the block's pin definition
(``constraints/bf_top.pins.tsv``), which holds release 1.0's pins. An east
pin's x counts from the die's east edge there, so the definition serves
both revisions. The floorplan stops when a port is missing from the
definition or the pin placer shifts a pin off its defined place. Before
release 1.2 the top placed its north pins over the stitch's pins and its
south pins from slice 1's west edge, so they moved whenever a partition's
layout changed.

Power grid
----------

In each partition, M1 and M2 rails follow the rows, and straps on M5
(0.12 um) and M6 (pairs of 0.288 um) repeat every 5.4 um. The M6 straps are
the partition's supply pins. Over the memories, whose supply pins are M4
bars across their width, a macro grid adds M5 straps every 1.08 um.

The rails are thin (0.018 um), so a cell's drop is set mostly by its
distance along the rail to the nearest M5 strap and by the one via stack
there. Rows that end at a memory halo are the worst case, because the
memories' clock pins face those row ends and their leaf buffers (BUFx12f)
are placed right there. In the stitch such a row end lay up to 2.1 um from
a strap, and sign-off read 8.3 mV of ground bounce (1.18%, against 0.5%)
at two memory clock buffers. We therefore put the stitch's M5 straps at
2.7 um and add a strap pair 0.3 um inside every row end beside a memory
halo, unless a regular pair is already within 0.7 um. The pair stays
0.3 um off the halo, because the macro grid's own straps cut a core strap
that comes closer. Both partitions get the row-end pairs, and the slice
keeps the 5.4 um pitch.

The top repeats the partitions' rails and M5 and M6 straps in the spine and
the ingress column, keeping the partitions' M6 phase. M8 straps (1.6 um,
every 10.8 um) are centred between the partitions' M6 pairs, and M9 straps
(0.54 um, every 3.6 um) cross the whole outline. The narrow, dense M9
straps keep each partition's M6 runs to the nearest stack short: at 1.6 um
every 10.8 um the stitch dropped 20 mV (2.9%) on its way into the top.
Stacked vias join every M6 strap, the top's and the partitions' pins, to
M9. Cut pitches of 0.078 um (M6 to M9) and 0.114 um (M8 to M9) keep the
vias within the deck's spacing.

The stack on an M6 strap must keep 1 um from an M8 strap of the other rail,
which is M8's spacing for a wire wider than 1 um. Note that a strap's
offset in the grid script places its centre. Until release 1.2 the M8
offset was computed as if it placed the strap's edge, so each M8 strap lay
0.92 um from the upper strap of the M6 pair below it, and the grid builder
dropped every VDD stack over the top's own rows except under the
northmost strap (14 over the ingress column instead of 443, 96 over the
spine instead of 457). VSS, the lower strap of each pair, was whole. The
ingress column's VDD current then ran down its M5 straps, which is why
release 1.1 put them every 2.7 um. With the M8 straps centred, every
crossing gets its stack, and M5 is back at the partitions' 5.4 um:

.. list-table::
   :header-rows: 1

   * - top grid, first revision
     - VDD drop
     - VSS drop
     - run
   * - M8 off centre, M5 every 2.7 um
     - 2.14% (15.0 mV, ingress column)
     - 0.25%
     - ``--only ir`` on the base before the fix
   * - M8 centred, M5 every 2.7 um
     - 0.23%
     - 0.23%
     - ``--only ir`` after the fix
   * - M8 centred, M5 every 5.4 um (kept)
     - 0.52%
     - 0.49%
     - ``--only ir`` on a trial layout

The 2.7 um M5 pitch is therefore no longer needed at the top. The base's
sign-off gives the figures of the final layout (run record 014).

Every M9 strap is a pin of its rail, and sign-off's drop analysis feeds each
rail over all of them. That stands for a bump array much finer than any
real one, so the top's drop figure is a lower bound until the chip's bump
map is known and given to the analysis as feed points.

Clock tree
----------

``clk`` enters at the southwest corner. Each partition builds its own tree
from its south clock pin, with BUFx12f, BUFx8, BUFx6f and BUFx4f buffers of
the LVT flavor, clusters of at most 24 sinks within 30 um, and a skew bound
of 30 ps. Clock wires are estimated on M5 (``set_wire_rc -clock -layer
M5``), where they will be routed, rather than by the platform's value,
which has twice M5's resistance. Each memory's clock pin sits behind its
own clock gate, with a BUFx12f after the gate to drive the pin's 25 fF, and
the tree builder balances the gated pins with the registers (the slice's
window SRAMs arrive within 9 ps of the register mean at SS). Hanging the
memories by hand on the nearest leaf after the tree, as an earlier run did,
left them up to 70 ps late, since the nearest ungated flop was 48 um away.
The stitch's gated groups spread its arrivals over 25.1 ps at SS, against
18.3 ps in release 1.0: the correction tables come earliest and the
correlator's products latest.

The top's tree of ``clk`` is placed by script (``flow/bf_top/trunk.tcl``,
run at the top's tree stage ahead of the tree builder, which then builds
only the ring clock's tree). Its stages are fixed by the plan, not by the
placement or the outline, so both revisions have the same tree. Every cell
is a BUFx12f of the LVT flavor except the leaves, and every cell is
``dont_touch`` once the tree stands.

- Feeder: a stage at the clk pin in the southwest corner, then three stages
  evenly spaced along the spine (y = 18.9 um) to the split under slice 1's
  clock pin, the middle one of the five partition pins.
- Partition arms: from the split, one stage to each neighbouring slice's
  pin and one more to the outer pins (the stitch, slice 3); a pad at the
  split (two stages) and one at each nearer pin, set off from its pin by
  half the wire that its way lacks against the outer ways (76.1 um at the
  split, 41.4 um at the nearer pins), so that every way carries about
  152 um of wire; then a tap under each pin, 12 rows below the spine's top.
  Every partition pin is 7 cells from the clk pin.
- Register trunk: from the split, one stage to the middle of the top's
  registers and three delay stages there, which put the top's registers
  among the partitions' (release 2.0's tree builder had them there too).
- Register tree: seven levels of bisection over the top's registers. Each
  node splits its registers into two halves of equal count across the
  longer side of their box, at the widest gap over 5 um within the middle
  half of the count if there is one, and stands at the middle between its
  two children, so that both wires out of it are equally long. The 128
  leaves (BUFx8 before sizing) stand at the middle of about 20 registers.
  Every register is 16 cells from the clk pin.
- Islands: groups of fewer than 60 registers that lie more than 15 um from
  any other register get a tree of their own: the stream box's 19
  registers by the northeast pins, a group of 35 at the spine's west end
  and, in the second revision, two registers in the east column. A run of
  stages, one for each 45 um of way, reaches the island from the nearest
  node at the depth that keeps its registers 16 cells from the clk pin. A
  way from the spine to the strip above the slices runs up the free column
  east of them.
- Clock gate: the ingress window's gate moves to the middle of its 256
  registers, becomes an ICGx4, and stands in for the root of their own
  four-level bisection tree. It hangs on the node where its registers are
  15 cells from the clk pin: the gate's delay at SS (54 ps) is that of
  about two tree buffers, and counted as one it left its registers 50 ps
  late.
- No tree cell stands in a partition, a channel between partitions (too
  narrow for rows), the spine's pin band or the cleared row above the
  partitions. A point there moves to the nearest edge outside, and the
  legaliser then moves a cell by less than a row.
- Leaf sizes: once the tree stands, the flow times the registers at SS on
  placement parasitics. Leaves of registers that no port path reaches are
  sized (BUFx4f, BUFx6f, BUFx8, BUFx12f or BUFx16f) to the arrival that 80%
  of the registers reach, within 3 ps; then each leaf with a register on a
  port path is sized to the registers' mean, from which the port budgets
  count, with the SLVT BUFx12f and BUFx16f as its fastest sizes. Sizes
  change, the stages do not. Branches with long wires (the east column, the
  islands, the gated word) come out later than the spine, and the sizes
  take up part of that.
- Port branches: a port leaf still more than 3 ps after the mean then has
  the tree cells above it, nearest first and up to four levels, swapped to
  their SLVT twins while each swap brings it nearer. The east column's
  nodes stand at the middle of their halves, so the wire to the channel
  data's registers at its south end runs up and back down the column, and
  no standard leaf size alone brings those registers to the mean.

The tree stage writes ``cts.depth.rpt``, the cells from the clk pin to
every sink by kind: 7 to each partition pin, 16 to each register (15
behind the gate) in both revisions.

Figures of release 2.5's sign-off run (run record 024; own clock check,
``make check-clock``, on the routed layouts at SS with placement wires, and
sign-off's clocks check with extracted wires):

.. list-table::
   :header-rows: 1

   * - figure
     - first revision
     - second revision
   * - cells from the clk pin to a partition pin, to a register
     - 7, 16 (15 behind the gate)
     - 7, 16 (15 behind the gate)
   * - arrival at the partition pins
     - 236.6 to 245.0 ps
     - 234.6 to 243.0 ps
   * - the top's registers, mean (own check; sign-off at SS)
     - 448.5 ps (428.1 ps)
     - 446.1 ps (417.7 ps)
   * - port registers from the top's mean (own check; sign-off, limit 41.65)
     - 17.8 ps (21.0 ps)
     - 9.6 ps (7.4 ps)
   * - insertion and skew across both levels
     - 487.8 ps, 48.5 ps
     - 487.4 ps, 51.9 ps
   * - margin from the specification's 590 ps and 100 ps
     - 102.2 ps, 51.5 ps
     - 102.6 ps, 48.1 ps

The latest sink is a register of the stitch's drain in both revisions,
and the earliest are the top's ring registers on the spine. The port
registers come out within the plan's 30 ps in both checks. In the first
revision the channel data's registers in the east column are the latest
of them.

The plan's budgets at the slow corner:

.. list-table::
   :header-rows: 1

   * - budget at the slow corner
     - limit
   * - clk pin to a partition's clock pin
     - 300 ps
   * - inside a partition
     - 250 ps
   * - clk pin to any flop
     - 550 ps
   * - spread of the arrivals at all flops of both levels
     - 60 ps
   * - registers on port paths, from their level's mean
     - 30 ps

Once the tree stands, the flow reads the SDC again with
``clock_tree_built`` set, so that port budgets count from the registers'
mean arrival, and repairs setup and then hold, at the slow and the fast
corner together.

The top's hold repair on global routes counts the scan inputs read inside
a partition from 30 ps before the top's mean clock arrival, while
sign-off reads the committed constraints unchanged. There the top's tree
comes out about a quarter slower at FF than extracted, while a
partition's insertion is the one in its view and does not scale with it,
so the repair saw a partition's scan flops clocked earlier against the
top's registers than they are. Those ports lost up to 34 ps of hold to
detailed routing (24 ps on the median) before the offset (runs/012).

The same repair counts the stream inputs (``ch_*``, ``sync_*``,
``vox_tready``) from 13 ps before the top's mean. Flat timing across both
levels (``make check-flat``) counts their delays from the register nearest
the mean over the flops of both levels, which comes about that much before
the top's own at FF, since the top's registers sit after the partitions'.
The offset is smaller than the partitions' and applies on global routes
only: 30 ps in every stage padded the sync inputs with 200 ps of their 305
ps at 0.833 ns (runs/010). At SS the same reference register comes about
10 ps after the top's, so the hold repair keeps 12 ps of setup in hand at
the stream inputs, counting their maximum delays that much later while it
runs. Setup repair keeps the plain delays, because with the offset it
sped up ``sync_valid``'s shared input net and took that input's hold
(runs/024).

Placement boxes at the top
--------------------------

Two boxes at the top keep a few named flops where their paths need them.
During global placement no other cell enters a box, so both are small.

The stream box stands at the northeast corner, 16.2 um high, from the east
column's rows to the core's edge. It holds the channel stream's control
registers (``beat_valid``, ``beat_taken``, ``beat_last``, ``beat_user``,
``ch_tready``), the ingress's mode and beat count, and the gates between
them, the stream's pins and the window's clock gate. Synthesis shares the
gate's enable term with the beat counter, so a counter placed by the spine
ran its paths up to the box and back, about 300 um each way. The box's 19
registers form one island of the clock tree, whose single leaf takes at
most 20.

The relay box (10.8 by 4.32 um) stands in the spine, halfway between the
sync pins, by which tile control sits, and the east column. It holds the
nine flops that pass the stream's state to tile control: tile control's
copies (``near_user``, ``near_waiting``, ``near_ready``) and the ingress's
``load_end``, ``length_error`` and ``win_first``. Their nets span the
outline, so wire length alone does not choose between the spine and the
rows above the partitions. Placed freely, four of them went north, where
each needed a clock branch of 400 to 530 um from the tree's root
(runs/024).

Scan chains
-----------

Flops are stitched by location after a first global placement. Each chain
takes a strip of the flops across its pin edge, goes out from the edge
through one half of the strip and comes back through the other, so both of
its ends lie near the edge. The chain ends on the flop nearest its
``scan_out`` pin, unless that flop is a synchronizer's first stage or
already drives a port. The slice has four chains of about 1,026 flops and
the stitch four of about 705.

Spare cells
-----------

The spares that the plan specifies (Spare cells) stand in clusters two rows
high and about 2.5 um long. The placement stage puts them in after timing
repair and before legalization (``flow/lib/spares.tcl``). Two thirds of the
clusters form a regular grid over the level's rows, and the rest go where a
late change is likeliest. A cluster keeps 2 um from the ends of its rows,
because the rows beside a memory's halo hold its clock buffers, and 2 um
from every other cluster. At the top only the spine and the east column
hold spares, since the rows above the partitions belong to the ``vox_*``
hold buffers.

The grid has nx by ny points in the shape of its area, 3 by 7 over the
slice for example. A point that falls on a macro moves along its row into
the nearest row piece of its own grid cell, which is how the stitch's upper
half gets clusters in all three logic channels. The grid is made finer until
enough points hold a cluster, and extra points are dropped evenly along a
path that turns back at every grid row, so that a thinned grid still covers
both sides of its area. At the top the spine and the column share the
grid's clusters in proportion to their row length.

The dense regions are found by name, never by coordinates. A level names
the instance paths of each region, and the region's box spans the middle
60% of the placed centers of those instances in x and in y, at least 12 by
6 um. Its clusters come from a grid of the same kind over the box, which
grows if it cannot hold them. The regions and boxes of the base of release
1.2, from each level's placement log, in um:

.. list-table::
   :header-rows: 1

   * - level
     - region
     - instances
     - box x
     - box y
     - clusters
   * - ``bf_slice``
     - grid
     - all rows
     -
     -
     - 16
   * - 
     - register decode
     - ``u_regs.*``, ``cfg_*``
     - 26.7 to 38.7
     - 21.4 to 70.8
     - 3
   * - 
     - pipeline control
     - ``valid_q*``, ``geo_valid_q*``, ``rst_q*``
     - 24.4 to 36.5
     - 8.1 to 14.1
     - 3
   * - 
     - window writer
     - ``u_window_writer.*``, ``win_valid_q*``, ``win_half_q*``,
       ``win_first_q*``
     - 12.2 to 50.1
     - 88.5 to 94.5
     - 2
   * - ``bf_stitch``
     - grid
     - all rows
     -
     -
     - 6
   * - 
     - angle estimator
     - ``u_angle_estimator.*``
     - 11.3 to 29.7
     - 54.7 to 67.7
     - 8
   * - 
     - correction tables
     - ``u_correction_table.*``
     - 21.2 to 51.3
     - 11.6 to 22.4
     - 1
   * - 
     - register decode
     - ``u_regs.*``
     - 27.1 to 42.3
     - 4.6 to 10.6
     - 1
   * - ``bf_top``
     - grid
     - spine, east column
     -
     -
     - 4, 4
   * - 
     - ring core
     - ``u_ring_core.*``
     - 263.8 to 304.6
     - 3.2 to 12.4
     - 2
   * - 
     - tile control
     - ``u_tile_control.*``
     - 183.0 to 198.7
     - 6.9 to 12.9
     - 2
   * - second revision
     - grid
     - spine, east column
     -
     -
     - 5, 3
   * - 
     - ring core
     - ``u_ring_core.*``
     - 254.6 to 298.3
     - 3.5 to 12.3
     - 2
   * - 
     - tile control
     - ``u_tile_control.*``
     - 170.8 to 183.3
     - 8.2 to 15.4
     - 2

The picture shows the routed stitch, with its grid's clusters in red and
its regions' in blue. ``runs/bf_top_spares.png`` shows the top, and
``runs/spares_picture.py`` draws both from a routed DEF and the placement's
``spares.tsv``.

.. image:: ../runs/bf_stitch_spares.png
   :width: 200

Each spare is placed on free sites beside the taps and set to a fixed
status, so that legalization, the clock tree and the filler work around
it, and every spare, tie cell and tie net is dont_touch, so that repair
never sizes, buffers or removes them. A tie net carries up to 24 pins,
which repair would otherwise split. The flops need nothing more, because
their clock pin is on the tie net and they are no sink of the tree. The
tree builder ran with them held from placement on, and in a trial with two
held spare flops put on the clock net it took them as sinks without
complaint. Every stage from placement writes ``<stage>.spares.rpt`` with
the counts by kind and each spare's place, status and hold, and
``spares.tsv`` records the pattern.

The second revision starts from the first revision's placed netlist, which
holds the spares already. They are held at once, before repair sees their
ties, and the same pattern places them again in the narrower outline, so
the strip that is given away holds none (5 clusters in the spine and 3 in
the column, against 4 and 4). The flow stops if the netlist holds another
number of clusters than the level's setting.

``make check-spares`` compares every level's routed DEF with its pattern
and its route stage's report: each spare must be there, on its pattern,
fixed and dont_touch, with every input on its own cluster's tie net and
nothing else on that net. The partitions' utilization check adds the spares
to the floorplan's cells (slice 52.7%, stitch 52.8%), and the floorplan
check counts them in the routed utilization.

Results
-------

The figures below are the flow's own, from ``make layout`` at commit
a7647a2 (``build/pnr/<level>/<stage>.summary``). WNS and hold are the worst
over the slow (SS) and the fast (FF) corner from the clock tree on; at
placement only the slow corner is loaded. Routed timing is on extracted
wires, each corner reading the SPEF itself. Sign-off's own figures for the
same layout are in ``runs/006-first-signoff.rst``.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - ``bf_slice``
     - place
     - +19.6
     - 0
     - +24.2
   * - 
     - cts
     - +8.6
     - 0
     - +10.0
   * - 
     - grt
     - +7.1
     - 0
     - +9.9
   * - 
     - route
     - +13.9
     - 0
     - +9.9
   * - ``bf_stitch``
     - place
     - +22.8
     - 0
     - +24.3
   * - 
     - cts
     - +18.9
     - 0
     - +10.2
   * - 
     - grt
     - +15.0
     - 0
     - +9.2
   * - 
     - route
     - +17.7
     - 0
     - +9.9
   * - ``bf_top``
     - place
     - +48.3
     - 0
     - +28.6
   * - 
     - cts
     - +37.3
     - 0
     - +10.1
   * - 
     - grt
     - +19.9
     - 0
     - +10.6
   * - 
     - route
     - +24.7
     - 0
     - +7.0

Global routing ended without overflow and detailed routing without
violations at every level. The partitions' GDS (``build/pnr/<level>/
final.gds``) is streamed from the routed DEF, which is written after fill,
without time stamps, so the same layout always gives the same file. ``make
pnr-views-<level>`` writes the abstract LEF and a Liberty view for each of
SS, TT and FF, each corner in a session of its own, from the SDC without
``set_driving_cell``. The top's GDS takes in both partitions' GDS.

Clock arrival at the slow corner after routing, in ps, from the route
stage's log:

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - earliest
     - latest
     - spread
     - port registers from the mean
   * - ``bf_slice``
     - 4,105
     - 195.4
     - 206.3
     - 10.9
     - 5.0
   * - ``bf_stitch``
     - 2,835
     - 190.7
     - 209.0
     - 18.3
     - 4.6
   * - ``bf_top``
     - 2,500
     - 347.6
     - 364.6
     - 17.0
     - 4.7

After the top's clock tree, the partitions' clock pins see 204.3 ps
(slice 2) to 215.3 ps (slice 3), and the flops of both levels together lie
between 398.7 and 421.6 ps, a spread of 22.9 ps
(``build/pnr/bf_top/cts.partitions.rpt``). The clock check across the
routed levels (``make check-clock``) reads 441.8 ps of insertion and
49.2 ps of skew over all 21,755 sinks (limits 590 and 100 ps).

Top routing
~~~~~~~~~~~

The first routed top (no rows above the partitions, a halo of 2.16 um all
round them) closed detailed routing with no violations, but setup fell from
15.5 ps at global route to -79.3 ps. Every failing path ran from the
stitch's ``vox_tdata`` pins to the top's north pins through hold buffers
that stood in the spine, some 180 um away. Three rows were then planned
above the partitions for those buffers, and a soft blockage 2.16 um deep
under the partitions' south edges stood in for the old halo.

That top still left 29 violations after detailed routing, so extraction
stopped and the route stage failed. They had two causes:

- A soft blockage only steers global placement. Repair and hold buffers
  were legalized into the band, and its top row held 465 cells, the
  densest row of the spine. Most violations were end-of-line spacing on M2
  and M4 between such buffers' wires, at y = 21.4 to 24.7 um.
- The row cutting around the partitions, with a vertical halo of one row,
  dropped every row above them, not only the halo row. The ``vox_*`` hold
  buffers went back to the spine, and their wires ran 180 um up and down
  over the stitch on M7, where three of them shorted:

::

    violation type: Short
        srcs: net:vox_tdata[36] net:net6319
        bbox = (17.0240, 24.9490) - (17.0560, 205.6110) on Layer M7

The floorplan now takes the rows themselves out instead: those of the
band, from the core's west edge to the last slice's channel, and one row
above the partitions. No cell can then stand in the band, which also loses
its rails and leaves M2 to the wires. We got there in three runs on the new
partitions:

1. Band rows taken out, row cutting as before. Eleven violations were
   left: nine end-of-line faults on M2 in the two rows under the band,
   between buffers that feed the slices' pins, and two M7 shorts over the
   stitch.
2. The row cutting with no vertical halo, and one row above the
   partitions taken out by hand. The three rows above the partitions stay,
   63 of the 67 ``vox_*`` outputs are driven from them, and every signal
   fault was gone. The final check still found four shorts of VDD rails on
   M1 and M2 with slice 3, because the band's rows east of the slices
   started at x = 368.28, right at its corner.
3. The rows kept east of the slices start where the row cutting's halo
   ends (x = 371.09). Detailed routing closed with no violations.

.. list-table::
   :header-rows: 1

   * - top
     - soft blockage (old partitions)
     - run 1
     - run 2
     - run 3
   * - setup WNS at global route (ps)
     - 1.1
     - 13.3
     - 35.5
     - 29.7
   * - detailed routing violations
     - 29
     - 11
     - 4
     - 0
   * - setup WNS after routing (ps)
     - not extracted
     - not extracted
     - 27.8
     - 44.6
   * - hold WNS after routing (ps)
     - not extracted
     - not extracted
     - 6.8
     - 2.6
   * - M7 wire (um)
     - 33,936
     - not kept
     - 10,132
     - 9,459

A band of 4.32 um was also tried on the settings of run 2, up to global
route. Its tightest spot was as full as with 2.16 um (117% of what
detailed routing can fill, with 2.6% of the die above 100%), so the band
kept its depth. Global routing of run 3 still reports 2.9% of the top
above what detailed routing can fill, along the spine, although the router
closed it.

The floorplan check (``scripts/check_floorplan.py``) passed on the routed
slice, stitch and top and on the second revision's trial floorplan
(``make pnr-floorplan-bf_top_rev2``, 07:18), whose west, north and south
pins all match the routed top's.
