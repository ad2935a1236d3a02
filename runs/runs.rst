Runs
====

Each row is one run of the layout flow or of sign-off. Slack is at the slow
corner (setup) and the worse of the two corners (hold), in ps, from the
flow's own timing unless the run is a sign-off run. Overflow is global
routing's final figure; violations are the router's. Area is the cell area
in um2 (macros included for the stitch).

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - violations
     - area
   * - 001
     - 5a6eb34
     - all
     - synthesis
     - -188.6 (estimate before repair)
     -
     -
     -
     -
     - 5,421 / 7,545 / 1,469
   * - 002
     - 76edc4f
     - ``bf_slice``
     - placement
     - -10.7
     - -122
     - -10.4
     -
     -
     - 5,910
   * - 002
     - 76edc4f
     - ``bf_stitch``
     - placement
     - +3.5
     - 0
     - -6.8
     -
     -
     - 8,122
   * - 002
     - 4e8d3bd
     - ``bf_top``
     - placement
     - +53.6
     - 0
     - -6.7
     -
     -
     -
   * - 003
     - 026a5bf
     - ``bf_slice``
     - sign-off timing of the route (15% budgets)
     - -35.8
     - 365 endpoints
     - -4.4
     - 0
     - 0
     - 6,032
   * - 004
     - 2aeb666
     - ``bf_slice``
     - route, GDS and views (20% budgets)
     - +2.7
     - 0
     - +8.9
     - 0
     - 0
     - 6,013
   * - 004
     - 2aeb666
     - ``bf_stitch``
     - route, GDS and views (20% budgets)
     - +12.4
     - 0
     - +10.7
     - 0
     - 0
     - 8,175
   * - 004
     - 81076b6
     - ``bf_top``
     - detailed route, not closed
     - +1.1 at global route
     - 0
     - +10.1
     - 0
     - 29
     -
   * - 006
     - c670ee0
     - ``bf_slice``
     - sign-off, SIGNOFF PASS
     - +20.4
     - 0
     - +9.8
     - 0
     - 0
     - 4,584
   * - 006
     - c670ee0
     - ``bf_stitch``
     - sign-off, SIGNOFF PASS
     - +32.6
     - 0
     - +9.3
     - 0
     - 0
     - 2,898 (cells only)
   * - 006
     - c670ee0
     - ``bf_top``
     - sign-off, SIGNOFF OPEN (reset crossing)
     - +50.5
     - 0
     - +8.8
     - 0
     - 0
     - 2,187 (own cells)
   * - 007
     - 26534a3
     - ``bf_stitch``
     - GDS, two builds byte-identical
     - +17.7
     - 0
     - +9.9
     - 0
     - 0
     - 8,193
   * - 009
     - 009bc53
     - ``bf_slice``
     - sign-off, SIGNOFF PASS
     - +20.4
     - 0
     - +9.8
     - 0
     - 0
     - 4,584
   * - 009
     - 009bc53
     - ``bf_stitch``
     - sign-off, SIGNOFF PASS
     - +32.6
     - 0
     - +9.3
     - 0
     - 0
     - 2,898 (cells only)
   * - 009
     - 009bc53
     - ``bf_top``
     - sign-off without drc (drc apart: pass), every item passes
     - +47.3
     - 0
     - +11.8
     - 0
     - 0
     - 2,149 (own cells)
   * - 009
     - 009bc53
     - ``bf_top`` second revision
     - sign-off without drc, every item passes
     - +37.3
     - 0
     - +9.0
     - 0
     - 0
     - 2,158 (own cells)
   * - 009
     - 009bc53
     - all four configurations
     - release run from a clean checkout, SIGNOFF PASS each
     - +20.4 / +32.6 / +47.3 / +37.3
     - 0
     - +9.8 / +9.3 / +11.8 / +9.0
     - 0
     - 0
     - as above
   * - 010
     - 6fe37f3
     - ``bf_slice``
     - sign-off, SIGNOFF PASS
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 4,576
   * - 010
     - 6fe37f3
     - ``bf_stitch``
     - sign-off, SIGNOFF PASS
     - +32.8
     - 0
     - +10.3
     - 0
     - 0
     - 2,912 (cells only)
   * - 010
     - 6fe37f3
     - ``bf_top``
     - sign-off without drc, every item passes
     - +23.6
     - 0
     - +11.0
     - 0
     - 0
     - 2,249 (own cells)
   * - 010
     - 6fe37f3
     - ``bf_top`` second revision
     - sign-off without drc, every item passes
     - +21.5
     - 0
     - +0.9
     - 0
     - 0
     - 2,201 (own cells)
   * - 010
     - f6d3ca4
     - all four configurations
     - release run from a clean checkout, SIGNOFF PASS each
     - +23.1 / +32.8 / +23.6 / +21.5
     - 0
     - +8.6 / +10.3 / +11.0 / +0.9
     - 0
     - 0
     - as above
   * - 011
     - 5adf843
     - ``bf_slice``
     - route, with spares
     - +12.4
     - 0
     - +9.3
     - 0
     - 0
     - 6,060
   * - 011
     - 5adf843
     - ``bf_stitch``
     - route, with spares
     - +18.7
     - 0
     - +9.8
     - 0
     - 0
     - 8,216
   * - 011
     - 5adf843
     - ``bf_top``
     - route, with spares
     - +29.7
     - 0
     - +16.2
     - 0
     - 0
     - 64,162
   * - 011
     - 5adf843
     - ``bf_top`` second revision
     - route, with spares
     - +32.8
     - 0
     - +1.8 (scan inputs 30 ps early)
     - 0
     - 0
     - 64,121
   * - 011
     - 5adf843
     - all four configurations
     - sign-off slack only (``--only slack``)
     - +17.6 / +23.6 / +30.3 / +42.1
     - 0
     - +9.3 / +9.5 / +15.9 / +15.5
     -
     -
     - as above
   * - 012
     - 05f258b
     - ``bf_stitch``
     - route, sign-off slack only
     - +28.7
     - 0
     - +9.4
     - 0
     - 0
     - 8,188
   * - 012
     - 05f258b
     - ``bf_top``, both revisions
     - route with release 1.0's pins, sign-off slack only
     - +3.3 / +31.0
     - 0
     - +15.1 / +7.0
     - 0
     - 0
     -
   * - 012
     - da0b31d
     - ``bf_top``, both revisions
     - route with the scan inputs' hold repair, sign-off slack only
     - +5.4 / +30.9
     - 0
     - +15.2 / +12.7
     - 0
     - 0
     -
   * - 013
     - 5b36d4d
     - all three levels
     - bench, coverage and mutants of release 1.2 (``--only``)
     -
     -
     -
     -
     -
     -
   * - 014
     - 94f6771
     - ``bf_slice``
     - sign-off of the base (``bf_slice-base``), SIGNOFF PASS
     - +20.8
     - 0
     - +8.6
     - 0
     - 0
     - 4,597
   * - 014
     - 94f6771
     - ``bf_stitch``
     - sign-off of the base, SIGNOFF PASS
     - +26.4
     - 0
     - +9.1
     - 0
     - 0
     - 8,106
   * - 014
     - 94f6771
     - ``bf_top``
     - sign-off of the base, SIGNOFF PASS
     - +10.2
     - 0
     - +14.8
     - 0
     - 0
     - 2,354
   * - 014
     - 94f6771
     - ``bf_top`` second revision
     - sign-off of the base, SIGNOFF PASS
     - +32.7
     - 0
     - +13.0
     - 0
     - 0
     - 2,244
   * - 015
     - 81a8b73
     - ``bf_slice``
     - release 1.2 sign-off (record), SIGNOFF PASS
     - +20.8
     - 0
     - +8.6
     - 0
     - 0
     - 4,597
   * - 015
     - 81a8b73
     - ``bf_stitch``
     - ECO on spares, release 1.2 sign-off (record), SIGNOFF PASS
     - +16.1
     - 0
     - +9.1
     - 0
     - 0
     - 8,106
   * - 015
     - 81a8b73
     - ``bf_top``
     - ECO on spares, release 1.2 sign-off (record), SIGNOFF PASS
     - +10.1
     - 0
     - +14.8
     - 0
     - 0
     - 2,354
   * - 015
     - 81a8b73
     - ``bf_top`` second revision
     - ECO on spares, release 1.2 sign-off and check against the first revision (record), SIGNOFF PASS
     - +32.7
     - 0
     - +13.0
     - 0
     - 0
     - 2,244
   * - 015
     - 325f122
     - all five configurations
     - release run from a clean checkout, SIGNOFF PASS each
     - +20.8 / +16.1 / +10.1 / +32.7
     - 0
     - +8.6 / +9.1 / +14.8 / +13.0
     - 0
     - 0
     - as above
   * - 016
     - ae9810b
     - all
     - placement at 0.833 ns, release 1.2's RTL, before any change
     - -130.1 (top, ch_* ports)
     -
     -
     -
     -
     -
   * - 017
     - c534169 (withdrawal)
     - ``bf_top``, both revisions
     - placed clock trunk, withdrawn
     - +27.7; -76.2 (second revision, stopped at global route)
     -
     -
     -
     -
     -
   * - 018
     - 051def7
     - all four configurations
     - record runs at 0.833 ns; SIGNOFF PASS slice and stitch, FAIL tops (crossings)
     - +8.1 / +20.5 / +36.2 / +42.2
     - 0
     - +6.7 / +7.3 / +7.6 / +11.7
     - 0
     - 0
     -
   * - 019
     - working tree
     - ``bf_top``
     - trial A: slice hold margin 12 ps, global route (withdrawn)
     - -74.5
     - -86.5
     - +20.0
     -
     -
     -
   * - 019
     - working tree
     - ``bf_top``, both revisions
     - trial B: trial A with ``beat_taken`` in a box, routed (withdrawn)
     - +29.0; +16.9
     - 0
     - +10.7; +13.5
     - 0
     - 0
     -
   * - 019
     - working tree
     - ``bf_top`` second revision
     - trial C: slice margin 5 ps with the box, global route (withdrawn)
     - -219.8
     -
     -
     -
     -
     -
   * - 019
     - 6117d82
     - all four configurations
     - release run from a clean checkout, SIGNOFF PASS each
     - +8.1 / +20.5 / +36.2 / +42.2
     - 0
     - +6.7 / +7.3 / +7.6 / +11.7
     - 0
     - 0
     - as 018
   * - 019
     - b15988a (branch)
     - ``bf_top``, both revisions
     - after the release: ch_tready's next-state gates in the region, slice margin 5 ps
     - +27.8; -3.4
     - 0; -3.4
     - +11.3; -5.4
     - 0
     -
     -
   * - 019
     - b15988a (branch)
     - ``bf_top``, both revisions
     - the same with trial A's slice (margin 12 ps)
     - +25.1; -0.5
     - 0; -0.5
     - +8.1; +1.5
     - 0
     -
     -
   * - 020
     - be966b5
     - ``bf_top``, both revisions
     - the top's tree placed by script, sign-off record runs (SIGNOFF PASS at all four)
     - +9.1; +15.3
     - 0
     - +13.0; +7.6
     - 0
     - 0
     - 2,514.7; 2,515.7 (cell area of the top's own cells in sign-off)
   * - 020
     - d55a63b
     - all four configurations
     - release 2.1's run from a clean checkout, SIGNOFF PASS each
     - +8.1 / +20.5 / +9.1 / +15.3
     - 0
     - +6.7 / +7.3 / +13.0 / +7.6
     - 0
     - 0
     - as the record runs
   * - 021
     - 0f3f854 (working tree, port hold relief 12 ps)
     - ``bf_top``, both revisions, against release 2.1's partitions
     - routed, flow only
     - +32.2; +8.6
     - 0
     - +9.5; -1.5 (``sync_tile[2]``, withdrawn)
     - 0
     - 0
     -
   * - 021
     - a6d30c4
     - ``bf_top``, both revisions, against release 2.1's partitions
     - routed, flow only (stream control in its region, relief 6 ps)
     - +28.7; +21.6
     - 0
     - +13.2; +8.5
     - 0
     - 0
     -
   * - 021
     - 697405e
     - ``bf_slice``
     - routed, synthesis at its highest effort
     - +8.9
     - 0
     - +9.6
     - 0
     - 0
     - 6,096 (placement's figure, macros included)
   * - 021
     - 7c7f185 (trial before it)
     - ``bf_top_rev2``
     - global route, a buffer before ``u_stitch/vox_tready``
     - -24.0 at that pin
     -
     - +24.5 at that pin
     - 0
     -
     - withdrawn
   * - 021
     - 7cb1d12
     - all four configurations
     - release 2.2's record runs, SIGNOFF PASS each
     - +21.3 / +31.7 / +22.7 / +13.7
     - 0
     - +9.3 / +10.1 / +11.0 / +8.8
     - 0
     - 0
     - 4,638.8 / 2,969.3 / 2,487.7 / 2,475.9 (cell area in sign-off)
   * - 021
     - e4c4af2
     - all four configurations
     - release 2.2's run from a clean checkout, SIGNOFF PASS each
     - +21.3 / +31.7 / +22.7 / +13.7
     - 0
     - +9.3 / +10.1 / +11.0 / +8.8
     - 0
     - 0
     - as the record runs
   * - 022
     - e5e63f1
     - all four configurations
     - release 2.3's first record run from a clean checkout; SIGNOFF PASS
       at the slice and the stitch, the top stopped after failing slack in
       ``shift`` and ``capture``
     - -3774 (``ring_rst_n`` into ``replay``, shift SS)
     -
     -
     - 0
     - 0
     -
   * - 022
     - dcc25f5
     - all four configurations
     - record run from a clean checkout; SIGNOFF PASS at the slice, the
       stitch and the top, the second revision failing port register skew
       (42.5 ps, bar 41.65)
     - +21.3 / +31.7 / +18.0 / +23.3
     - 0
     - +9.3 / +10.1 / +11.3 / +10.1
     - 0
     - 0
     - 4,638.8 / 2,969.3 / 2,493.2 / 2,468.3
   * - 022
     - ac005e0 (trials before it)
     - ``bf_top_rev2``
     - tree stage: low-threshold gate, leaf target share 1.0, low-threshold
       leaves; port registers 42.8, 40.2, 36.9 ps off the mean (flow)
     -
     -
     -
     -
     -
     - the third kept
   * - 022
     - 5868452
     - ``bf_top_rev2``
     - record run in the same clone after rebuilding from the tree stage,
       SIGNOFF PASS
     - +22.6
     - 0
     - +7.0
     - 0
     - 0
     - 2,465.3 (cell area in sign-off)
   * - 023
     - e7e8e8e
     - all, both revisions
     - ``make signoff RECORD=1`` from a clean clone: SIGNOFF PASS at every
       level; own check flat failed (hold -0.2 at ``ch_tdata[217]``, shift FF)
     - +21.3 / +31.7 / +37.6 / +29.7
     - 0
     - +9.3 / +10.1 / +12.9 / +9.7
     - 0
     - 0
     - 4,638.8 / 2,969.3 / 2,531.0 / 2,492.2
   * - 023
     - 22f6a1c (trial before it)
     - ``bf_top``, ``bf_top_rev2``
     - from global route with the stream hold offset; sign-off slack and
       clocks, flat timing: flat hold +0.4 / +9.3
     - +9.9 / +16.6
     - 0
     - +13.9 / +14.8
     - 0
     - 0
     -
   * - 023
     - 56e37cb
     - all, both revisions
     - ``make signoff RECORD=1`` from a clean clone: SIGNOFF PASS at every
       level, own checks 14 and 12 passed
     - +21.3 / +31.7 / +9.9 / +16.6
     - 0
     - +9.3 / +10.1 / +13.9 / +14.8
     - 0
     - 0
     - 4,638.8 / 2,969.3 / 2,567.0 / 2,521.8
   * - 024
     - 0e07caa (trial before 42951a3)
     - ``bf_top``, ``bf_top_rev2``
     - the mended tile control on release 2.4's floorplan: placement -168.1
       / -161.6, the second revision stopped at global route
     - +2.9 / -83.4 (global route)
     - 0 / -178.3
     - +15.6 / +16.1
     - 0
     - 0
     -
   * - 024
     - 42951a3
     - ``bf_top``, ``bf_top_rev2``
     - counter in the stream box and the relay box, routed; sign-off slack
       +2.0 / +2.8, flat setup of the second revision -7.3 at
       ``sync_seq[3]``
     - +5.4 / +3.7
     - 0
     - +16.0 / +17.0
     - 0
     - 0
     -
   * - 024
     - 90eb69c (trial before it)
     - ``bf_top``, ``bf_top_rev2``
     - stream setup offset in all repair on global routes; sign-off slack
       +24.5 / +17.0, hold +10.9 at ``sync_valid`` (flat +2.6)
     - +25.3 / +21.6
     - 0
     - +8.8 / +17.2
     - 0
     - 0
     -
   * - 024
     - 33f7e81
     - all, both revisions
     - ``make signoff RECORD=1`` from a clean clone: SIGNOFF PASS at every
       level, own checks 14 and 12 passed
     - +21.3 / +31.7 / +25.2 / +18.5
     - 0
     - +9.3 / +10.1 / +15.7 / +16.1
     - 0
     - 0
     - 4,638.8 / 2,969.3 / 2,503.7 / 2,487.1
   * - 025
     - e356381
     - all, both revisions
     - ``make signoff RECORD=1`` from a clean clone, with the depth trial in
       the bench: SIGNOFF PASS at every level, own checks 14 and 12 passed,
       layouts as release 2.5's
     - +21.3 / +31.7 / +25.2 / +18.5
     - 0
     - +9.3 / +10.1 / +15.7 / +16.1
     - 0
     - 0
     - 4,638.8 / 2,969.3 / 2,503.7 / 2,487.1
