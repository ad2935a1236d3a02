007: repeatable layout of the stitch
====================================

We built ``bf_stitch`` from floorplan to GDS twice in a row, from commit
26534a3 and the same synthesized netlist, to see whether a rebuild gives
the same files. Every stage's database and DEF, the routed DEF and the GDS
are byte-identical, and the flow needed no change.

What was run
------------

The netlist is a copy of the stitch's synthesis output (sha256
``2c28c9a0e4740c98d0c4655ec79d3a379ad714426a28a276eb9c373933a2623c``). Both
builds read this file, which no later synthesis run can overwrite.
Each build is the flow's own GDS target with its run folder moved::

  make PNR_DIR=build/repeat/a NETLIST_bf_stitch=build/repeat/stitch.synth.v pnr-gds-bf_stitch
  make PNR_DIR=build/repeat/b NETLIST_bf_stitch=build/repeat/stitch.synth.v pnr-gds-bf_stitch

Builds ``a`` and ``b`` ran one after the other at the stitch's pinned four
threads, in about 58 s each. The working tree then held uncommitted edits
for the top's second revision, which the stitch does not take. To be sure
of the commit itself, build ``clean`` ran the same target from an export of
26534a3 (``git archive``) in a folder of its own. Build ``c`` ran at two
threads (``PNR_THREADS_bf_stitch=2``) to see whether the thread count
matters.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - threads
     - ``route.def`` sha256
     - ``final.gds`` sha256
   * - ``a``
     - 4
     - ``dc0f37484ec6a973b93cb2923729ed04d409576fccf902837394061b216cdf27``
     - ``3b88e8c89cc0653ca2111802147ba14bef75a3883b22fa2b1c3ae00b2c4be42d``
   * - ``b``
     - 4
     - ``dc0f37484ec6a973b93cb2923729ed04d409576fccf902837394061b216cdf27``
     - ``3b88e8c89cc0653ca2111802147ba14bef75a3883b22fa2b1c3ae00b2c4be42d``
   * - ``clean``
     - 4
     - ``dc0f37484ec6a973b93cb2923729ed04d409576fccf902837394061b216cdf27``
     - ``3b88e8c89cc0653ca2111802147ba14bef75a3883b22fa2b1c3ae00b2c4be42d``
   * - ``c``
     - 2
     - ``dc0f37484ec6a973b93cb2923729ed04d409576fccf902837394061b216cdf27``
     - ``3b88e8c89cc0653ca2111802147ba14bef75a3883b22fa2b1c3ae00b2c4be42d``

We compared every file of ``a`` and ``b`` with ``cmp``. The floorplan,
place, cts, grt and route databases and DEFs are the same, and so are the
stage summaries, the timing and clock reports, ``placed.v``, ``routed.v``,
the SPEF, the written SDC, the pictures and the GDS. Builds ``c`` and
``clean`` match ``a`` in every database, DEF and the GDS as well. The stage
summaries are the same in all four builds:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - area (um2)
     - instances
   * - floorplan
     - +47.3
     - 0
     - +38.7
     - 7,917
     - 20,302
   * - place
     - +22.8
     - 0
     - +24.3
     - 8,120
     - 23,304
   * - cts
     - +18.9
     - 0
     - +10.2
     - 8,180
     - 23,813
   * - global route, before repair
     - -0.2
     - -0.2
     - +6.4
     - 8,180
     - 23,813
   * - grt
     - +15.0
     - 0
     - +9.2
     - 8,193
     - 23,971
   * - route
     - +17.7
     - 0
     - +9.9
     - 8,193
     - 207,740

Only two kinds of file differ between ``a`` and ``b``. The logs give each
step's wall time, CPU time and memory, for example::

  < [INFO LPN-0001] global_placement: wall 3.80 s, cpu 9.53 s, peak 493 MB
  > [INFO LPN-0001] global_placement: wall 3.84 s, cpu 9.78 s, peak 491 MB

and the content stamps differ because each sum takes in the path of the
previous stage's stamp, which holds the run folder. Neither is read by a
later stage or written into the DEF or GDS. The routed DEF has no date or
version line beyond ``VERSION 5.8``, and the GDS library and structure
dates are zero since the time stamps were removed (f363d9d).

For information, the main build of the stitch from the same netlist
(``build/pnr/bf_stitch``) has the same sha256 for every stage's database and
DEF and for ``final.gds``, and the same stage summaries.

Cause and fix
-------------

No stage of the stitch varies at this commit, so nothing was changed. The
spread of the stitch's placed WNS noted in run 004 (-24 to +3.5 ps at four
threads) is not seen here. We did not rebuild the older commit, so its
cause is not known. At two threads the stitch also gives the same bytes,
and the pinned count is not what makes this build repeat. The pins stay,
because only the stitch was tried.

Not checked
-----------

The slice, the top and the top's second revision were not rebuilt, and the
partition views (LEF and Liberty) are not part of the GDS target and
were not compared. No sign-off ran on these builds, so the sign-off figures
of run 006 were not reproduced here.
