Release 2.0: where the 110 ps go at 0.833 ns
============================================

The block's second speed grade closes the same design at 0.833 ns
(1.2 GHz) instead of 0.943 ns. Before any RTL change, release 1.2's
function (the patches of ``eco/`` folded into the sources) was synthesized
at 0.833 ns and laid out at every level, and the paths were read at
placement with ``flow/stages/paths.tcl`` and ``scripts/path_table.py``
(worst path of each unit, slack at SS with ideal clocks, logic levels
without buffers, full-adder and majority cells on the path, wire delay).
Synthesis claimed the clock at every level (FLOW-040: slice 30,793 cells,
met by 6 ps; stitch 17,090, by 1 ps; top 9,392, by 2 ps).

Paths at placement, before
--------------------------

.. list-table::
   :header-rows: 1

   * - level and unit
     - endpoints under +60 ps
     - worst
     - levels
     - adder cells
     - wire
     - path
   * - slice, phase and apodization
     - 228
     - +13.1
     - 15
     - 7
     - 2.5
     - ``u_regs.apod[4]`` to ``u_channel0.u_phase_apod.weighted_i_q[15]``
   * - slice, delay unit
     - 95
     - +15.8
     - 19
     - 10
     - 14.6
     - ``geo_y_q[0]`` to ``u_channel1.u_delay.dy_hl_q[14]``
   * - slice, channel adder
     - 4
     - +41.4
     - 16
     - 13
     - 25.1
     - ``contribution_i[0]`` to ``u_adder.psum_i[19]``
   * - stitch, correlator
     - 83
     - -16.0
     - 17
     - 7
     - 40.2
     - ``current_q[0]`` to ``qi_low[23]`` (a product)
   * - stitch, correlator accumulate
     - 
     - +27.3
     - 22
     - 7
     - 
     - to ``correlation_imag[39]``, look-ahead gates around seven
       full-adder and majority cells in a row
   * - stitch, combiner
     - 118
     - +12.4
     - 15
     - 5
     - 6.6
     - ``sine[3]`` to ``q_sine_low[29]``
   * - stitch, vectoring CORDIC
     - 34
     - +14.6
     - 18
     - 3
     - 4.3
     - ``step[3]`` to ``y[39]``
   * - top, ingress
     - 6 below 0
     - -130.1
     - 0
     - 0
     - 177.9
     - ``ch_tuser[1]`` to ``u_ingress.beat_user[1]``, flop 190 um west
   * - top, geometry sequencer
     - 56 below 0
     - -106.8
     - 19
     - 9
     - 3.4
     - square-root stage 6 to ``g_stage[7].root_q[0]``; the squares were
       a 25-stage ripple
   * - top, tile control
     - 1 below 0
     - -68.3
     - 1
     - 0
     - 117.2
     - ``ch_tvalid`` to ``ch_tready``
   * - top, ports
     - 5 below 0
     - -54.5
     - 0
     - 0
     - 77.5
     - ``ch_tready`` flop to its pin, 15 buffers
   * - top, scan
     - 1 below 0
     - -45.9
     - 0
     - 0
     - 100.2
     - ``scan_in[15]`` to ``u_slice3`` in the functional mode

The partitions routed at 0.833 ns as they were, and their sign-off timing
passed (``signoff run --only slack,electrical``): slice setup +7.5 ps, hold
+8.5 ps; stitch +21.8 and +8.8 ps. The stitch's product path is recovered
by repair after the tree. The top's own logic and its ports were what
missed.

Fixes
-----

The ingress's control flops had been pulled 190 um west towards tile
control, so a region now keeps the beat's number, last and valid flags and
``ch_tready`` by their pins at the northeast corner (``level_regions`` in
the top's floorplan script; its first version lost its members, because
the scan swap after it replaces the flops). With ``ch_tready`` there, its
cone was 400 um long, so tile control now reads registered copies of the
beat's number, waiting flag and ``ch_tready``, and ``ch_tready`` rises from
the registered decision. A region over the whole east column was tried
first and made it worse (-42.7 ps on ``ch_tdata[209]``, the data flops
crowded at the column's west side), and one with ``beat_taken`` in it put
the broadcast clock gate's enable 98 ps short in the second revision. The
scan ports are untimed for setup in the functional mode, where ``scan_en``
is 0; the placement stage checks that a scan input reaches only SI and
partition ``scan_in`` pins, and on a database with ``scan_in[3]`` wired to
a D pin it stopped with ``scan: scan_in[3] reaches SDFHx1_ASAP7_75t_SL
u_ingress.beat_valid$_DFF_P_/D``. The geometry sequencer's squares are
kept as carry-save rows and its square root takes a base-4 digit a stage
in prefix adders, with one more lead stage (worst path -106.8 -> +51.5 ps
placed, 2,260 more cells).

Top placement at SS went from -130.1 ps to -36.3 ps with the region and
to -3.7 ps with the registered copies. With the stock tree, on commit
68a3d40, both tops routed and their sign-off timing passed: first
revision setup +11.5 ps, hold +16.5 ps; second revision +1.0 and +15.8 ps.

After the fixes
---------------

With the sequencer's new stages, tile control's discard exit (design review
Z13), the stream inputs' hold repaired against the committed constraints
and the tree builder's tree (run record 017 on the trunk that was tried),
both tops routed at commit 864af69 and their sign-off timing passed
(``signoff run --only slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold
     - flow's route stage
   * - ``bf_slice``
     - +7.5
     - +8.5
     - +7.5, +8.8
   * - ``bf_stitch``
     - +21.8
     - +8.8
     - +10.1, +9.6
   * - ``bf_top``
     - +9.8
     - +15.8
     - +12.9, +5.3
   * - ``bf_top`` second revision
     - +16.5
     - +9.4
     - +6.7, +2.8

The testbench's mutants on the changed RTL (``make bench``): 93.3% of the
drawn mutants caught (control 95.0%), coverage passed. A new survivor,
``fire_valid`` stuck at 1 as the condition that captures ``pass_buffer``
in the geometry sequencer, changes nothing the ports can show:
``fire_buffer`` changes only when tile control takes a load, which it
does only once the previous pass is done, so capturing it on every cycle
gives the same ``pass_buffer`` through every pass. The other two
survivors (the slice's pipeline gate enable held at 1, and a stage of the
stitch's tag line valid held at 1) were not examined here.

Not run here
------------

Global route of the first version of the region, and any change at the
slice or the stitch, which closed as they were.
