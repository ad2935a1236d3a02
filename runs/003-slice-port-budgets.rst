Slice timing at sign-off and the port budgets
=============================================

Run: ``signoff run --only timing`` on the routed slice of commit 026a5bf
(``route.def`` as the flow wrote it at 05:50), in an out folder of its
own. Parasitics are sign-off's own
extraction; every mode at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - item
     - slack (ps)
     - endpoints missing
   * - setup, ``func``, SS
     - -35.8
     - 365 of 8,339
   * - output setup, ``func``, SS
     - -13.7
     - 20 of 77
   * - hold, every mode, FF
     - -4.4
     - 66 of 8,339

Every failing path starts or ends at a partition port; the register-to-
register paths met. The worst one::

    Startpoint: geo_valid (input port clocked by clk)
    Endpoint: geo_valid_q$_DFF_P_
      0.2227 ^ u_channel2...pending_q[1]$_DFF_P_/CLK   (mean arrival reference)
      0.8016   1.0242 v input external delay
      0.0300   1.0584 v hold3358/Y (BUFx2_ASAP7_75t_R)
      0.0390   1.0974 v hold3359/Y (BUFx4_ASAP7_75t_R)
      ...
      1.1307 ^ geo_valid_q$_DFF_P_/CLK
      -0.0358   slack (VIOLATED)

Three things share the blame. The input delay of 85% counts from the mean
clock arrival, which the deep gated pipeline pulls about 35 ps later than the
port registers' own arrival. The 5% derates on about 200 ps of clock path add
some 10 ps. Hold repair at the fast corner put two buffers, about 70 ps,
between the pin and the register, since the input's minimum delay was zero.
With 15% of the period inside the partition, that is more than the share can
carry.

Fix: the budgets were split again (plan, section Levels; design review L2):
20% of the period inside each partition, 40% for the top's wire, and a hold
budget of 5% (47 ps) at partition inputs that the top provides, so the hold
padding for a short top branch goes into the top once. The clock tree is to
hold port registers within 30 ps of their level's mean arrival. The
electrical check also found ``scan_out[2]`` and ``win_valid`` meeting logic
with no buffer, which the flow's port buffering must cover.

Not run in this trial: GDS, DRC, LVS, power and IR (the GDS was older than
the DEF).
