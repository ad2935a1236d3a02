Closure of both revisions
=========================

Runs: ``make layout`` and ``make views`` at commit bf8e35b (the layout
flow is the same at 009bc53), then
``signoff run -j 8 --record signoff/<config>.toml`` for the slice and the
stitch (whole runs) and for the two tops without ``drc``, which ran apart
(``--only drc``, folder ``build/signoff/drc-top8``); then ``make own-checks``
and ``make own-checks-rev2``. The release run from a clean checkout is
described at the end. Excerpts are copied from the runs' output.

Reset crossing
--------------

The first whole sign-off of the top (runs/006) left one item open::

    fail reset/rst_n: ... rst_n reaches the core reset tree through OA222

Synthesis had built ``test_mode ? !rst_n : !settle[1]`` as an OA222 with the
consensus term ``(rst_n | !settle[1])``. The term is redundant, so case
analysis on ``test_mode`` could not cut it. The bypass is now one AO22 cell
in a module of its own (``bf_reset_bypass``), kept through synthesis by name
as the clock gate is, and repair only sizes it. With ``test_mode`` at 0 its
first AND is constant, so the pin reaches the reset only through the
synchronizer.

Kept that way, the cell made synthesis miss the clock by 109 ps: its
estimate timed the reset pins' one-period bound through the kept cell
against the ring clock's figures, did not honor case analysis or a false
path through the cell, and gave the whole clock up (the geometry sequencer
went from -42.9 to -121.8 ps before layout). The synthesis script now
leaves the reset pins untimed; layout and sign-off time them in every mode.

Sign-off's crossings check was tried on the new top netlist alone before a
layout (``build/signoff/xing-synth``)::

    pass reset/rst_n: 4 crossings
    fail pending/reset/rst_n: nothing fails under the pending row ... remove the row

The row was removed, and every later run of the top passes crossings.

Repeatable layout
-----------------

Two builds of the stitch from one commit and netlist gave byte-identical
stage databases, DEF and GDS at four threads and at two (runs/007). The
partitions built again at bf8e35b have the same DEF as those of runs/006,
and their sign-off figures equal the recorded ones to the last digit (the
slice's and the stitch's ``--record`` runs left ``runs/signoff.csv``
unchanged). The spread of runs/004 could not be reproduced at this commit,
and its cause at the older commit was not looked for.

Second revision
---------------

The second revision starts from the netlist that the first revision's
placement writes, with its scan chains and port buffers, and is laid out in
the 394.42 um outline. Sign-off's frozen check against the first revision's
final layout first failed on logic::

    fail logic: 915 changes: u_geometry_sequencer.queue[0][10] (its logic differs from remap1476.Y, remap1477.Y on) ...

Repair at the tree and global-route stages had rebuilt logic cones
(``remap`` cells) differently in the two revisions. Repair at the top now
rebuilds no cones (in both revisions), and the check passes::

    pass logic: 0 changes
    pass pin_order: 0 changes
    pass pins: 0 changes
    note: pins: frozen.except allows 263 changes

Flat hold
---------

Flat timing of runs/006 gave +3.1 ps of hold, on ``ch_tdata[235]`` into the
ingress register ``u_ingress.beat_data[235]``. The port's input delay
counts from the mean clock arrival, and the ingress flops at the east edge
are clocked about 27 ps after it; detailed routing then took another 5 to
10 ps from what hold repair had left on global routes. The top's hold
margins went from 10 to 16 ps after the tree and from 5 to 20 ps on global
routes (30 ps cost 74 ps of setup on the way to the west ``scan_out``
pins).

.. list-table::
   :header-rows: 1

   * - figure (FF, ``func``)
     - runs/006
     - this run
   * - top's own sign-off hold
     - +8.8 ps
     - +11.8 ps
   * - flat hold, worst path
     - +3.1 ps (``ch_tdata[235]`` into the ingress)
     - +4.9 ps (inside a slice)
   * - flat hold into a partition's input pins
     - not reported
     - +23.4 ps (``slice_rst[0]`` into ``u_slice0/rst_q``)

The worst flat path now lies inside each slice, from
``u_channel0.u_delay.dx_ll_q[1]`` to ``lateral_square[1]``: +9.8 ps in the
slice's own sign-off and +4.9 ps flat, because the top's tree delivers the
clock to the slice's pin with another slew than the slice's own sign-off
assumes. The partitions' input budgets assume that an input changes no
earlier than 47 ps after the mean clock arrival. The top's own sign-off
checks its paths into a partition against the partition's Liberty hold
arcs, which carry the partition's real internal paths, and flat timing
shows every path through a partition's input pins with at least 23.4 ps of
hold. A larger hold margin inside the slice would absorb the flat loss on
its own paths, but it needs every level laid out and signed off again, and
was not done.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bf_slice``
     - ``bf_stitch``
     - ``bf_top``
     - ``bf_top`` second revision
   * - setup, ``func`` SS / TT / FF (ps)
     - +20.4 / +60.5 / +75.2
     - +32.6 / +75.9 / +96.4
     - +47.3 / +150.3 / +201.0
     - +37.3 / +142.6 / +199.8
   * - hold, ``func`` SS / TT / FF (ps)
     - +24.0 / +15.4 / +9.8
     - +17.8 / +16.8 / +9.3
     - +40.0 / +22.3 / +11.8
     - +21.6 / +13.0 / +9.0
   * - IR drop
     - 0.18%
     - 0.30%
     - 1.58%
     - 1.44%
   * - power (TT, workload)
     - 21.0 mW
     - 139.4 mW
     - 229.1 mW
     - 229.1 mW
   * - mutants, all and control
     - 93.3%, 85%
     - 96.7%, 95%
     - 90.0%, 95%
     - 90.0%, 95%
   * - cells
     - 28,962 synthesized
     - 16,904 synthesized
     - 142,186 over all levels
     - 142,186 over all levels

Own checks (``make own-checks``, ``build/checks/steps``): 11 passed, 0
failed. Flat timing setup +19.9 ps (``func`` SS), hold +4.9 ps (``func``
FF); clock insertion 452.5 ps and skew 58.6 ps over 21,755 sinks; SLVT 11.6%
of 160,738 routed cells; flops behind a clock gate 84.9% in the slice,
20.2% in the stitch (runs/008).

Own checks of the second revision (``make own-checks-rev2``,
``build/checks-rev2/steps``): 9 passed, 0 failed. Flat timing setup +19.9 ps,
hold +1.6 ps on ``ch_tdata[226]`` into ``u_ingress.beat_data[226]``, where
the top's own sign-off reads +9.0 ps. The port delays count from the mean
clock arrival at the registers (``at_mean_arrival``). Flat, that mean is
taken over all 21,755 flops, most of them inside the partitions, and falls
on another reference register than in the top's own sign-off, so every port
path moves by a few picoseconds. The thin figure is that of an east input
port, not of a path into a partition (those keep +12.4 ps or more in the
second revision). Clock insertion 439.7 ps and skew 55.3 ps; SLVT 11.7% of
160,905 cells; ingress room 20.70 um (12.96 needed); kept-edge pins 135
kept and 263 ``ch_*`` moved with the edge (runs/pins-rev2.rst).

Not done
--------

- The drop analysis feeds each rail over all its M9 straps, which stands
  for a bump array finer than any real one. The top's 1.58% is a lower
  bound until the chip's bump map is given as feed points.
- The stitch's 139.4 mW is 133.6 mW of memories, 96.9 mW of it their
  ungated clock pins (runs/008). Gating the memories' clocks would be an RTL
  change against the specification's memory interface and was not made.
- The slice's mutant 105 survives (runs/005).
- The hold margin inside the slice for flat timing (above), and the second
  revision's flat hold of +1.6 ps on an east input port. A larger margin
  at the top's ports, or port delays that count from the top's own
  registers in flat timing too, would widen it. Neither was tried, since
  either needs the tops laid out and signed off again.

Release run
-----------

``make signoff`` ran from a clean clone of commit 009bc53 with ``build/``
empty (``/var/cache/reefing-bf/release``), from 23:10 to 00:54 UTC, 6,250 s
of wall time, and exited 0. It synthesized, laid out both revisions, wrote
the views, signed off each configuration under the release bars, compared
every figure with ``runs/signoff.csv`` and ran the own checks of both
revisions. Its verdict lines::

    SIGNOFF PASS bf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_stitch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS bf_top-rev2: 31 passed; not applicable: lock, antenna, faults
    11 passed, 0 failed        (make own-checks)
    9 passed, 0 failed         (make own-checks-rev2)
    make signoff exit 0

Each run's record check passed (17 or 18 of 18 figures within 2%), and every
figure in the table above came out the same to the last digit. The routed
DEFs of the slice, the stitch and the top equal the working build's, and the
committed views, whose manifest holds the GDS and SPEF checksums, equal the
clean build's (rebuilt check, and ``cmp`` on every file). The lock check is
not applicable in a clone outside the project's tree; it passed in the
working runs. ``runs/signoff.csv`` was recorded from the working runs of the
same layout, and the release run compared against it instead of renewing
it, so that it shows the figures reproduce.

