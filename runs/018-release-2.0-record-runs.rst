Release 2.0: record runs at 0.833 ns
====================================

``make signoff RECORD=1`` on the layouts of this release's working tree
(release 1.2's partition outlines, the tree builder's tree at the top),
22:36 to 01:23 UTC, renewed ``runs/signoff.csv`` and ended with exit 2.

::

    SIGNOFF PASS bf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_stitch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bf_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, faults, record
    SIGNOFF FAIL bf_top-rev2 (not signed off): 30 passed; failed: crossings; not applicable: antenna, faults, record
    fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_stitch.scan_in[3] (clk)

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - power (mW)
   * - ``bf_slice``
     - +8.1
     - +6.7
     - 26.55
   * - ``bf_stitch``
     - +20.5
     - +7.3
     - 48.10
   * - ``bf_top``
     - +36.2
     - +7.6
     - 162.94
   * - ``bf_top-rev2``
     - +42.2
     - +11.7
     - 162.72

The crossing check takes the scan inputs as asynchronous because the
functional SDC leaves their setup untimed (``scan_en`` is 0 there); they
need a ``[[crossing]]`` entry for ``func``, which was not written or run.
Own checks: utilization failed (slice 54.4%, stitch 53.1% with spares
against 52%, and the floorplan check's 56.6% with 312 spares against its
aim), flat hold failed by 0.5 ps at FF inside slice 3
(``u_channel3.u_delay.lateral_square[1]``, own sign-off +6.7 ps), flat
setup +12.0 ps; the other own checks and every negative case passed. An
earlier record run on the first layouts at 0.833 ns stopped at the slice's
outline goal (die 11,921 against 11,629 um2), which is why the outlines are
now kept. Not run: the release run from a clean checkout.
