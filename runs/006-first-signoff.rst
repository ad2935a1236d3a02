First whole sign-off of every level
===================================

Runs: ``signoff run -j 4 signoff/<level>.toml`` (with ``--record`` for the
runs that stand), one level at a time, partitions first, on layouts made by
``make layout`` with the threads that ``flow/flow.mk`` pins. Each run's
folder is ``build/signoff/<level>``. The excerpts below are copied from the
runs' output.

What the first runs found
-------------------------

The first whole run of the slice (layout of 2aeb666, before this record)
failed on five things besides the pending rows, which had been written
before any layout existed and now failed for having nothing under them.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - fix
   * - electrical
     - ``cfg_valid``, ``geo_valid``, ``win_first`` and ``win_valid`` met
       logic without a buffer
     - the flow buffered only ports that repair happened to touch
     - ``buffer_ports`` after scan stitching, a buffer of our own for inputs
       under case analysis, no buffer removal in later repair, and a check
       after every stage (4d43662)
   * - electrical
     - after that fix, 11 ``SE`` pins at 0.39 ns of slew (limit 0.32)
     - the flow read ``scan_en`` as a constant, so repair never saw its
       nets; an ``INVx1`` drove a flop 75 um away
     - ``scan_en`` left free in the flow's timing (84bc9f3)
   * - gatesim
     - every run, from seeds 1 and 3, stopped at time 0 on a stitch
       assertion
     - the registers start at random, and the assertions were armed before
       the first reset
     - the bench turns assertions on after its power-on reset; the two
       stitch assertions removed earlier are back (804ad69)
   * - mutants
     - 22 of 30 caught (at least 85%)
     - the tiles run used one aperture, one demodulation frequency and
       grid element positions
     - wider stimulus, see runs/005
   * - sdc (early, in CI)
     - ``vox_tready`` min input delay 47 ps against a row asking for 0
     - the voxel row was written before the 47 ps hold budget
     - the row asks for 47 ps like the others (6b6f8af)

Setup at the slice's output ports also fell to -7.5 ps in the flow once
the ports were buffered, because a scan flop could not be sized. Repair may
now size an ``SDFH`` flop within its kind, which took the slice to +9.8 ps
at route (4d43662).

The stitch then failed on IR drop, twice:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD drop
     - VSS drop
     - worst instance
   * - 5.4 um M5 pitch (84bc9f3)
     - 0.742%
     - 1.184%
     - ``clkbuf_leaf_98_clk`` at (68.634, 177.12), 8.29 mV
   * - 2.7 um M5 pitch (e2140e2)
     - 0.537%
     - pass
     - ``clkbuf_leaf_12_clk`` at (40.554, 101.25), 3.76 mV
   * - 2.7 um pitch and a strap pair at each row end beside a memory
       (2ef5c96)
     - 0.287%
     - 0.305%
     - ``clkbuf_leaf_78_clk`` at (18.036, 177.12), 2.13 mV

Both hot spots are memory clock buffers (``BUFx12f``) at a row end beside a
memory halo, where the rail ran up to 2.1 um to the nearest M5 strap. The
floorplan document (Power grid) explains the fix. The layout's GDS is now
written without time stamps (f363d9d), since a rebuilt partition otherwise
gave a new file and its sign-off run no longer matched the top's.

The stitch's run after the grid fix then failed on one slew: a hold buffer
(``hold4569``, ``BUFx2``) driving the data pins of six memories across the
stitch reached 0.3315 ns against 0.32. Global-route repair now repairs slew
again after hold repair, with a 10% margin (a7647a2).

Results
-------

The runs that stand are on the layout of commit c670ee0 (flow and
constraints), with the RTL of 804ad69. Slack is in ps, the worst over each
mode; setup at the slow corner (SS), hold at the fast one (FF), where each
level's worst lies. TNS is 0 for setup and hold in every mode at every
corner of every level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bf_slice``
     - ``bf_stitch``
     - ``bf_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (crossings)
   * - setup ``func`` SS / TT / FF
     - +20.4 / +60.5 / +75.2
     - +32.6 / +75.9 / +96.4
     - +50.5 / +158.1 / +211.4
   * - hold ``func`` SS / TT / FF
     - +24.0 / +15.4 / +9.8
     - +17.8 / +16.8 / +9.3
     - +27.6 / +17.4 / +8.8
   * - setup ``shift`` and ``capture`` SS
     - +1,838.9
     - +1,586.3
     - +695.0
   * - hold ``shift`` and ``capture`` FF
     - +9.8
     - +9.3
     - +8.8
   * - clock latency / skew (ps)
     - 201.8 / 11.2
     - 194.8 / 17.4
     - 362.8 / 10.6
   * - IR drop (limit)
     - 0.18% (0.5)
     - 0.30% (0.5)
     - 1.51% (2.5)
   * - power (TT, workload)
     - 21.0 mW
     - 139.4 mW
     - 229.0 mW
   * - router violations / DRC / LVS
     - 0 / 0 / pass
     - 0 / 0 / pass
     - 0 / 0 / pass
   * - coverage, lines / branches
     - 99.6% / 99.2%
     - 97.4% / 94.9%
     - 99.5% / 98.6%
   * - mutants, all / control
     - 93.3% / 85%
     - 96.7% / 85%
     - 90.0% / 95%
   * - die area
     - 11,629 um2
     - 15,622 um2
     - 86,220 um2 (415.26 x 207.63 um)

The top's levels check read both partitions' runs as PASS on the same GDS
and RTL, and counted 142,686 cells over all levels. Its one open item is
the reset crossing: synthesis built the test bypass after the core reset's
synchronizer (``test_mode ? !rst_n : !settle``) as an ``OA222`` with the
consensus term, so ``rst_n`` reaches the reset tree through a gate in
``func`` mode too::

    fail reset/rst_n: rst_n reaches u_stitch.rst, which is no flip-flop,
    rst_n to u_reset_clock.ingress_rst: stage 1 of 2 ... must feed one
    flip-flop of its own clock and nothing else

The term is logically redundant (the output follows the synchronizer
whatever ``rst_n`` does), so no glitch reaches the port flops, but the
structure is what the check judges, and the bypass is to be rewritten so
that ``test_mode`` gates ``rst_n`` on its own. The change touches the
common reset synchronizer, so every level then needs a new layout and run.

The top's first run also failed ``shift`` and ``capture`` setup (-158.8 ps
from ``ring_rst_n`` into 135 ring-domain flops, under the one-period bound
written for the functional mode) and IR drop (2.87% at the stitch). The
test-mode SDCs now time the reset pins as tester inputs (4 ns), and the
top's M9 straps are 0.54 um every 3.6 um (dc9c05f, c670ee0).

Own checks on the same build (``make own-checks``, all passed): flat timing
across the hierarchy, setup +19.9 ps (``func`` SS) and hold +3.1 ps
(``func`` FF), every mode at both corners; clock insertion 439.0 ps and
skew 54.5 ps over all 21,755 sinks (limits 590 and 100); SLVT 11.2% of
161,214 routed cells overall (limit 35%); scan shift through every chain
of every level; the four-state check after reset; utilization of the
partitions at floorplan (52.4%, 52.6%) and of the top's spine (22.2%); the
floorplan check; and 34 negative cases, each failing as it should.
Flat hold (+3.1 ps) is thinner than any level's own (+8.8 ps), as expected
for hold read across a partition's pins.

Not run or not judged here: ``make signoff`` was not run from a clean
checkout in one piece; its steps (``make layout``, each level's sign-off
and ``make own-checks``) were run one by one in this checkout.
