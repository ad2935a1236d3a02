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
     - 4,344.0
     - 1,404.5
     - 11,055
     - 62.10
     - 64.26 x 180.36
   * - ``bf_stitch``
     - 2,659.4
     - 5,196.6
     - 15,108
     - 84.78
     - 86.94 x 180.36

The core width is rounded up to two sites (0.108 um).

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
     - 65.45
     - 88.56
     - 408.78 x 204.39
     - 8.75
   * - 178.20
     - 65.02
     - 88.02
     - 410.94 x 205.47
     - 13.07
   * - 180.36
     - 64.26
     - 86.94
     - 415.26 x 207.63
     - 21.28

We chose 180.36 um (668 rows). The 8 um of room over the ingress's need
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
north pins. Pins are placed by the router's pin placer on M3 and M5.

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
   * - north margin
     - 2.16
     - three rows above the partitions, where the hold buffers of the
       ``vox_*`` outputs sit next to their pins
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
heights. The ingress then has 21.28 um between the last channel and the new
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
     - M5, each above the stitch's pin of the same name
   * - south
     - ``sync_*``
     - M5, under slice 1, where tile control sits, at a pitch of 0.768
   * - east
     - ``ch_tdata``, ``ch_tuser``, ``ch_tvalid``, ``ch_tlast``,
       ``ch_tready``
     - M4, in bus order up the edge

Power grid
----------

In each partition, M1 and M2 rails follow the rows, and straps on M5
(0.12 um) and M6 (pairs of 0.288 um) repeat every 5.4 um. The M6 straps are
the partition's supply pins. Over the memories, whose supply pins are M4
bars across their width, a macro grid adds M5 straps every 1.08 um.

The top repeats the partitions' rails and M5 and M6 straps in the spine and
the ingress column, keeping the partitions' M6 phase. M8 straps (1.6 um,
every 10.8 um) fall between the partitions' M6 pairs, and M9 straps (1.6
um, every 10.8 um) cross the whole outline. Stacked vias join the
partitions' M6 pins to M9. Cut pitches of 0.078 um (M6 to M9) and 0.114 um
(M8 to M9) keep the vias within the deck's spacing.

Clock tree
----------

``clk`` enters at the southwest corner. Each partition builds its own tree
from its south clock pin, with BUFx12f, BUFx8, BUFx6f and BUFx4f buffers of
the LVT flavor, clusters of at most 24 sinks within 30 um, and a skew bound
of 30 ps. Clock wires are estimated on M5 (``set_wire_rc -clock -layer
M5``), where they will be routed, rather than by the platform's value,
which has twice M5's resistance. The memories' clock pins stay on the tree
as ordinary sinks: the tree builder clocks them with their registers (the
slice's window SRAMs arrive within 8 ps of the register mean). Hanging them
by hand on the nearest leaf after the tree, as an earlier run did, left
them up to 70 ps late, since the nearest ungated flop was 48 um away.

The top's tree runs from the clk pin east along the spine and taps up to
each partition's clock pin on its south edge. The partitions' views carry
their measured insertion delay (``max_clock_tree_path``), and the tree
builder balances each partition pin against the top's own flops with it.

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
mean arrival, and repairs setup and then hold with a margin of 10 ps, at
the slow and the fast corner together.

Scan chains
-----------

Flops are stitched by location after a first global placement. Each chain
takes a strip of the flops across its pin edge, goes out from the edge
through one half of the strip and comes back through the other, so both of
its ends lie near the edge. The chain ends on the flop nearest its
``scan_out`` pin, unless that flop is a synchronizer's first stage or
already drives a port. The slice has four chains of about 1,026 flops and
the stitch four of about 705.

Results
-------

All figures are from the runs of 2026-12-22 on the netlists of
``make synth`` (slow corner SS, with the SDCs of the functional mode),
each made by ``make pnr-<stage>-<level>``. Setup and hold are the worst
over the slow and the fast corner from the clock tree on; at placement
only the slow corner is loaded. Routed timing is on extracted wires.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - ``bf_slice``
     - place
     - 5.4
     - 0
     - 26.4
   * -
     - cts
     - -3.1
     - -3
     - 10.0
   * -
     - grt
     - 1.0
     - 0
     - 9.5
   * -
     - route
     - 7.7
     - 0
     - 9.2
   * - ``bf_stitch``
     - place
     - 32.0
     - 0
     - 30.1
   * -
     - cts
     - -3.1
     - -3
     - 10.1
   * -
     - grt
     - 10.9
     - 0
     - 10.9
   * -
     - route
     - 11.6
     - 0
     - 10.7
   * - ``bf_top``
     - place
     - 53.6
     - 0
     - -6.7
   * -
     - cts
     - 39.0
     - 0
     - -0.2
   * -
     - grt
     - 1.1
     - 0
     - 10.1

Global routing ended without overflow at every level, and detailed
routing of both partitions ended with no violations. The top's detailed
routing is not closed yet (see below), so it has no routed timing and no
GDS. These runs use the
partition budgets of 20% at each end with a 47 ps hold budget at inputs.
Under the earlier 15% and a zero minimum input delay, hold repair put two or
three buffers on each input and the routed slice missed by 36 ps.

Clock arrival at the slow corner, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - registers
     - earliest
     - latest
     - spread
     - port registers from the mean
   * - ``bf_slice``
     - route
     - 4,105
     - 201.2
     - 211.7
     - 10.4
     - 3.8
   * - ``bf_stitch``
     - route
     - 2,835
     - 174.6
     - 200.7
     - 26.1
     - 11.5
   * - ``bf_top``
     - cts
     - 2,500
     - 396.9
     - 409.8
     - 12.9
     - 2.9

At the top, the partitions' clock pins see 197.2 to 210.0 ps, so their
flops arrive between 383.7 and 421.7 ps, and the flops of both levels
together lie within 37.9 ps (``build/pnr/bf_top/cts.partitions.rpt``).

Top routing
~~~~~~~~~~~

The first routed top (no rows above the partitions, a halo of 2.16 um all
round them) closed detailed routing with no violations, but setup fell from
15.5 ps at global route to -79.3 ps. Every failing path ran from the
stitch's ``vox_tdata`` pins to the top's north pins through three hold
buffers, which had no row near the north edge and stood in the spine, some
180 um away:

::

    u_stitch/vox_tdata[4] (bf_stitch)   594.93   827.36
    hold6465/Y (BUFx3_ASAP7_75t_SL)      97.43   924.80
    ...
    vox_tdata[4] (out)                   46.95  1011.16
    slack (VIOLATED)                            -79.29

The top now keeps three rows above the partitions for those buffers and a
soft blockage 2.16 um deep under the partitions' south edges, which stands
in for the old halo. With rows right under the pins and no blockage,
detailed routing left 26,955 violations there. With the soft blockage it
left 29 (shorts and end-of-line spacing on M2 and M4 at the band's edge,
between y = 21.4 and 24.7 um), so extraction stopped and the route stage
failed. This is open.

The floorplan check (``scripts/check_floorplan.py``) passed on the placed
slice, stitch and top and on the second revision's trial floorplan.
