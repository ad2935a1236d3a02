Power of the stitch and clock gating
====================================

The stitch signed off at 139.4 mW and a slice at 21.0 mW, although the
slice has 70% more cells. Almost all of the difference is in the memories.
Every memory clock pin in the block hangs on the free-running clock, and the
memories' Liberty charges the same energy on every clock edge whatever the
enables do. The stitch has 34 such pins (16 two-port register files and two
SRAMs), and a slice has four. The specification's fixed power for each
memory comes on top.

Runs: the power checks of the whole sign-off runs of record 006 (layout of
c670ee0, ``build/signoff/<level>``) were read, not rerun. Each level's
``power/instances.tsv``, ``activity/activity.tcl``, exported netlist and
``report.json`` are kept in ``build/gating/signoff``, because later runs
empty those folders. The gating figures come from ``make check-gating``
(``scripts/clock_gating.py``, output in ``build/checks/gating``).

What sign-off says
------------------

The stitch's power item and its note::

    "name": "total", "status": "pass", "text": "139.4 mW on the run test=workload, mode func, corner TT"
    the power of fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything

Two lines of ``power/instances.tsv`` (internal, switching, leakage and
total, in W) and the activity that the check annotated on the same bank
(toggles per second and the share of time high)::

    u_bank0.u_macro     fakeregfile_128x64  0.005699120461940765  1.5168321851888322e-6  0.00012889999197795987  0.005829537287354469
    u_overlap0.u_macro  fakeram7_256x32     0.002849566051736474  7.803118506899409e-8   0.00012889999197795987  0.002978543983772397
    set "::so::activity(u_bank0.u_macro.wclk)" {2.11863e+09 0.499997}
    set "::so::activity(u_bank0.u_macro.wen_in)" {225303 0.0136119}

The register file's Liberty gives ``rclk`` and ``wclk`` 1.345 pJ on each
rising and each falling edge, with no condition on ``ren_in`` or
``wen_in``, and the SRAM's gives its ``clk`` the same. At 0.944 ns that is
2.85 mW for each clock pin, so 5.70 mW for each bank and 2.85 mW for each
SRAM, even though a bank's write and read enables are high 1.36% of the
time.

Where the power goes
--------------------

The report's figures, in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bf_slice``
     - ``bf_stitch``
     - ``bf_top``
   * - power
     - 20.99
     - 139.42
     - 229.00
   * - macro
     - 16.73
     - 133.62
     - 223.37
   * - sequential
     - 2.14
     - 3.02
     - 3.26
   * - clock
     - 0.96
     - 2.07
     - 1.62
   * - combinational
     - 1.17
     - 0.72
     - 0.76
   * - internal / switching / leakage
     - 14.19 / 1.42 / 0.58
     - 100.66 / 2.00 / 2.35
     - 3.94 / 1.68 / 0.02

The internal, switching and leakage figures leave out the fixed macro power
of the specification (Clock tree and power), 1.2 mW for each SRAM and 2.0 mW
for each register file, which sign-off adds to the macro figure. At the top
the macro figure is the partitions' own runs (four slices and the stitch).

The same power split by instance, from ``power/instances.tsv`` with each
flop put behind a gate or on the clock port by the gating check:

.. list-table:: ``bf_stitch``
   :header-rows: 1

   * - instances
     - mW
   * - 16 register files, clock pins (``u_bank0`` to ``u_bank15``)
     - 91.19
   * - 16 register files, leakage and data pins
     - 2.08
   * - 2 overlap SRAMs (``u_overlap0``, ``u_overlap1``)
     - 5.96
   * - fixed macro power of the specification, 16 x 2.0 + 2 x 1.2
     - 34.40
   * - 2,248 flops on the free clock
     - 2.96
   * - 569 flops behind the three clock gates
     - 0.06
   * - clock tree, 197 buffers (34 ``BUFx12f`` that each drive one memory
       clock pin take 0.67)
     - 2.07
   * - other logic
     - 0.72

The flops on the free clock are mostly in ``u_correction_table`` (542,
0.69 mW), the stitch's own tag line and partial sum registers (498,
0.65 mW), ``u_drain`` (396,
0.50 mW), ``u_combiner`` (376, 0.55 mW) and ``u_accumulator`` (226,
0.30 mW).

.. list-table:: ``bf_slice``
   :header-rows: 1

   * - instances
     - mW
   * - 4 window SRAMs, clock pins
     - 11.41
   * - 4 window SRAMs, leakage and data pins
     - 0.52
   * - fixed macro power of the specification, 4 x 1.2
     - 4.80
   * - 3,480 flops behind ``u_pipe_gate``
     - 1.28
   * - 621 flops on the free clock
     - 0.85
   * - clock tree, 227 buffers
     - 0.96
   * - other logic
     - 1.17

.. list-table:: ``bf_top``
   :header-rows: 1

   * - instances
     - mW
   * - four slices and the stitch, from their own runs
     - 223.37
   * - 2,651 flops of the top, none gated (2,500 on ``clk``, 151 on
       ``ring_clk``)
     - 3.26
   * - clock tree, 165 buffers
     - 1.62
   * - other logic
     - 0.76

Cause
-----

The memories take 133.6 mW of the stitch's 139.4 mW. Of that, 96.9 mW is
the Liberty clock-pin energy of 34 pins that toggle every cycle and 34.4 mW
is the specification's fixed figure. The specification (Clocks, resets and
modes) has the window SRAMs idle with their enable low rather than on a
gated clock, and the RTL clocks the register files and the overlap SRAMs the
same way. With these models an idle memory costs the same as a busy one.
The specification counted 53.6 mW for all 34 memories at full activity.
Sign-off adds exactly that as the fixed figure, on top of 142.5 mW of
clock-pin energy from Liberty, so the memories are charged 196 mW in all.

The figures are means over the whole workload of 53.3 us, in which the
bench's traffic runs only from 30.1 to 48.7 us. Before that the block is
reset and configured over the ring, and the memory clocks run through all
of it, so the gates' mean enables below are diluted the same way.

Nothing here can be fixed in layout. No clock gate is late in the tree.
The stitch's three gates sit two or three buffers below the clock port,
with two or three more buffers to their flops, while its free flops are five
or six buffers down. The slice's gate is one buffer below the port and four
above its flops. The memories are not enabled every cycle either. A
bank's ``wen_in`` and ``ren_in`` are high 1.36% of the time, the overlap
SRAMs' ``ce_in`` 4.54% and the window SRAMs' ``ce_in`` 27.2%. The fix is in
the RTL and the specification. Each memory clock pin would go behind a
``bf_clock_gate`` on its own enable (``wclk`` on the bank's write enable,
``rclk`` on its read enable, an SRAM's ``clk`` on ``ce``), in
``bf_regfile_128x64`` and ``bf_sram_256x32``, with ``scan_en`` as the test
enable. That needs a change to the specification's choice and a reason
under the RTL freeze, which this record gives.

From the Liberty energy and the enables above, gating the memory clocks
would give roughly the following. This is an estimate, not a run. It leaves
out the gates' own power and any change in the tree.

.. list-table::
   :header-rows: 1

   * - level
     - signed off (mW)
     - memory clocks gated, estimate (mW)
   * - ``bf_stitch``
     - 139.4
     - 44
   * - ``bf_slice``
     - 21.0
     - 12.7
   * - whole block
     - 229.0
     - 100

The stitch's 2,248 ungated flops take 2.96 mW and the top's own flops
3.26 mW, so gating more flops could save a few mW at most.

Clock gating by level
---------------------

The gating check traces each flop's clock pin in the routed netlist back
through buffers and inverters to a clock gate or a clock port. At the top
it follows each partition's clock pin into that partition's netlist. A
gate's enable is the share of clock cycles it passes in the workload (its
``GCLK`` toggle rate over its ``CLK`` rate), from the activity that each
level's sign-off power check annotated. It fails when an input is missing
or cannot be read, or when a level has no gated flop.

Figures from ``make check-gating`` on the build of record 006, with the
activity of that record's sign-off runs. The same figures came from the
check run on the copies of those runs' exported netlists in
``build/gating``. The top's routed layout has been rebuilt since then, and
the check notes it.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - behind a gate
     - share
     - memory clock pins gated
   * - ``bf_slice``
     - 4,101
     - 3,480
     - 84.9%
     - 0 of 4
   * - ``bf_stitch``
     - 2,817
     - 569
     - 20.2%
     - 0 of 34
   * - ``bf_top``, with its partitions
     - 21,872
     - 14,489
     - 66.2%
     - 0 of 50
   * - ``bf_top``, its own flops
     - 2,651
     - 0
     - 0%
     -

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - mean enable
   * - ``bf_slice`` ``u_pipe_gate``
     - 3,480 (13,920 in the four slices)
     - 22.10%
   * - ``bf_stitch`` ``u_correlator.u_clock_gate``
     - 412
     - 5.53%
   * - ``bf_stitch`` ``u_angle_estimator.u_cordic_vector.u_clock_gate``
     - 102
     - 0.24%
   * - ``bf_stitch`` ``u_correction_table.u_cordic_rotate.u_clock_gate``
     - 55
     - 0.38%

Each gate's ``ENA`` pin is high for the same share of time. The slice's
enable is the one figure that its sign-off run wrote, from a workload with
the slice's netlist in all four places.

``make check-negatives`` ran the check's six negative cases (the slice's
gate replaced by a buffer, a stitch flop's clock cut, a stitch flop left
without its closing parenthesis, an unreadable and a missing gate activity
line, no netlists), and each failed for its own reason.

Not checked
-----------

The estimate above was not run through sign-off, and the fixed macro power
is not measured by anything in the project. The ``make check-negatives`` run
as a whole did not pass, because the cases of the second revision's pin
comparison found no layout of that revision to run on. ``make own-checks``
was not run here.
