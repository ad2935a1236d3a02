Clock tree and routing of the partitions
========================================

Runs: ``make pnr-gds-bf_slice pnr-gds-bf_stitch pnr-views-bf_slice
pnr-views-bf_stitch`` at commit 2aeb666, after synthesis again with the new
port budgets (runs/003), four threads. Figures from
``build/pnr/<level>/<stage>.summary``; the route stage reads the SPEF that
it extracts, one corner at a time.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
   * - ``bf_slice``
     - place
     - +9.8
     - 0
     - +33.3
     - 5,927
   * - ``bf_slice``
     - clock tree
     - -11.6
     - -36.7
     - +10.0
     - 5,986
   * - ``bf_slice``
     - global route
     - -3.2
     - -6.2
     - +9.2
     - 6,013
   * - ``bf_slice``
     - route
     - +2.7
     - 0
     - +8.9
     - 6,013
   * - ``bf_stitch``
     - place
     - +31.9
     - 0
     - +33.0
     - 8,094
   * - ``bf_stitch``
     - clock tree
     - +4.5
     - 0
     - +10.3
     - 8,152
   * - ``bf_stitch``
     - global route
     - +11.0
     - 0
     - +11.6
     - 8,175
   * - ``bf_stitch``
     - route
     - +12.4
     - 0
     - +10.7
     - 8,175

Global routing ended without overflow and detailed routing without a
violation at both levels. The clock tree is a BUFx12 tree estimated on M5,
with the memories left on it as ordinary sinks: hanging them on a leaf by
hand left them 70 ps late, while the tree builder clocked them within 8 ps of
the registers. Inside a partition the latency is 175 to 212 ps, and the
registers on port paths lie within 12 ps of their level's mean.

Two layout faults were found and fixed on the way. Memory columns off the M5
track phase that reaches their M4 pins left about 1,300 spacing faults in the
stitch after detailed routing; the columns now sit on that phase. The router
refused plain filler cells beside cells of the other threshold flavors, so
fill uses each flavor's own fillers.

The flow's runs are not quite repeatable at four threads: the stitch's
placed WNS varied between -24 and +3.5 ps on the same inputs. The figures
above are from the runs whose databases went to sign-off.
