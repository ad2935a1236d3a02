Release 2.0: a placed clock trunk at the top, tried and withdrawn
=================================================================

The top's tree comes from the tree builder over the whole top, with the
partitions' clock pins as sinks that carry their insertion in their views.
It has given trees of 10 to 15 levels on small changes. A trunk placed by
script was tried in its place (commit 7685376, ``flow/bf_top/trunk.tcl``):
BUFx12f stages from the clk pin along the spine to a pin tap under each
partition's clock pin (7 buffers, 8 for slice 1), and a register trunk
that left the split through a delay of four stages at the middle of the
outline and formed an H with a tap at each eighth point. The builder made
only the leaves under each tap (``-clk_nets``), three levels, so a
register of the top was reached through 15 buffers in both revisions.

At the clock stage it met every budget of the plan. On global routes and
after routing it did not hold, and it was withdrawn. Figures are from the
flow's own reports (``cts.partitions.rpt``, ``route.clock.rpt``,
``route.summary``), setup at SS and hold, in ps.

.. list-table::
   :header-rows: 1

   * - run
     - spread of all flops, both levels, at the tree
     - setup, hold after routing (first / second revision)
   * - stock builder, commit 68a3d40
     - 38.0 / 42.7
     - +16.0, -6.0 / +2.9, -7.6 (sign-off +11.5, +16.5 / +1.0, +15.8)
   * - trunk, gate after the third delay stage
     - 66.1 / 34.8
     - -8.0, +4.7 / +4.2, -3.3
   * - trunk, gate after the fourth
     - 37.6 / 34.8
     - -11.5, +7.3 / +11.2, -6.1 (the old top netlist, see below)
   * - trunk, five delay stages
     - 53.0 / 48.3
     - -16.9, +9.4 / +6.8, -8.1
   * - trunk, new sequencer, stream hold offset kept
     - 37.6 / 34.8
     - +7.8, -23.7 / -1.6, -1.0 (sign-off +15.5, +5.1 / -6.2, +16.2)
   * - trunk, stream hold offset dropped
     - 57.8 (routed) / 231.7
     - +27.7, +11.9 / stopped at global route, -76.2
   * - trunk, every end of the H tapped
     - 107.7 / 272.3
     - stopped at global route

Two faults were found on the way. The broadcast word's clock gate, hung
one stage before the end of the delay, clocked its 256 flops 40 ps ahead
of the mean, so it moved to the end. And a run with ``make -j`` summed the
top's floorplan stamp before its new synthesis ended, so the old top
netlist was laid out again (the fourth row); the stamp now waits for its
netlist.

The cause of the withdrawal is the leaf trees. The register taps each
serve a quarter of the spine, 600 to 1,000 flops over about 100 um, and
the builder's depth under one tap then depends on where the placement put
them: in the second revision the tap at 148.2 um took 1,009 flops, got a
leaf tree of 10 levels and clocked them up to 652 ps, against 3 levels
under the other taps. Tapping every end of the H made both revisions
worse. The tree stays the builder's (Clock tree in the floorplan
document), with its depth unbounded by the flow, and the designed tree
stays open.

Not tried: taps at fixed spacing with a bound on the sinks per tap, or
clusters built by script at the leaves.
