Release 2.3: the resync state and the ring crossing mended, memory paths given as estimates
============================================================================================

Release 2.3 mends two faults of release 2.2's RTL that show at the top's
ports. Both are in the top's own logic, so the slice and the stitch are the
layouts of release 2.2, rebuilt bit for bit (the views' manifest keeps their
SPEF and GDS checksums), and only both revisions of the top are laid out
again. The release also gives the slack of the paths into and out of the 34
memories, which rests on a typical-only memory view, and corrects the
interface and the plan where a reader had to guess.

A lost new-acquisition firing hung the resync state
---------------------------------------------------

In the resync state tile control drops syncs at the head of the queue until
one is marked new acquisition, and discards firings that do not match it.
Only a load popped such a head: a discard never did. With the head's own
firing lost and one more sync behind it, the queue held two entries,
``sync_ready`` stayed low for good, and the sequencer could never send the
next new-acquisition sync. Only a core reset recovered.

A firing numbered as the sync queued behind the head now shows that the
head's firing was lost, so the head is dropped and the firing judged again
(``drop_lost`` in ``bf_tile_control``, the same rule in the reference
model, one sentence in the interface's pairing section). A firing cut by a
core reset keeps its own, older number, so it is still discarded and the
matching firing after it loaded.

The bench's ``pairing`` run now ends with the case: CTRL.ENABLE low and high,
a misnumbered firing, sync A (new acquisition, its firing lost), sync B,
then syncs s+2 and s+3 as ``sync_ready`` allows and the next acquisition.
On release 2.2's RTL::

    BENCH FAIL 118458024 ps cycle 142036: firing 13 taken before sync 16 was sent
    BENCH FAIL watchdog at cycle 400000: zone 4 of 5, voxel 0, firing 14 of 18

A core reset cut the ring's handshake
-------------------------------------

The ring core cleared its acknowledge and its access sequence on a core
reset, whatever the handshake's state. A write that the core had performed
and acknowledged just before the reset was then cleared by it, while the
ring, whose two flops had already caught the acknowledge, answered "write
performed" and dropped its request. After a short reset the core still saw
the request, performed a read again and rewrote its held read word at about
the edge where the ring's 32 data flops sampled it.

The acknowledge now belongs to the crossing. A core reset keeps it while the
synchronized request is up, so the held read word never changes under the
ring, and a write that was acknowledged before the reset is performed again
once it ends (a replay flag). A core reset alone cannot tell power-up from a
ring that completed during the reset, so the flag and the acknowledge are
cleared by the ring reset, through a second synchronizer of ``ring_rst_n``
in ``clk``. An acknowledged read returns the word from before the reset,
which the interface now says (Resets, Requests that meet); a read whose
request was still pending when the reset took hold is performed after it
and returns the reset value.

The bench's ``core_reset`` run now ends with 39 write trials (``rst_n``
falling from 4 ns before to 60 ns after the decode edge, low 13 to 300 ns)
and 20 read trials. It finds the ring's completion edge from ``ring_sdo``
between frames and allows either outcome only within two ``clk`` cycles of
the reset taking hold just as the core sees the request fall. On release
2.2's RTL 13 writes are lost, for example::

    BENCH FAIL 91391700 ps cycle 109582: write trial, rst_n 8.0 ns after decode, low 21 ns, done 3 ring cycles after it: read back 00000000

Its read trials pass there: the changing word needs a race inside one
sampling edge, which a zero-delay run does not show, so only reasoning and
the write trials stand for that half of the fault.

Both cases first went in as two runs of their own, and CI failed on
sign-off's design check (``fail bench/runs: 14 runs (at most 12)``). They
were folded into ``pairing`` and ``core_reset`` with every check kept; the
twelve runs take 17.8 s of wall time on the RTL together (966 us
simulated, 847 us before).

The first record run (commit e5e63f1) failed the top's slack check in
``shift`` and ``capture`` only::

    fail recovery/shift/SS: -3.5126 ns (at least 0), ring_rst_n to u_reset_clock.u_crossing_sync.capture[1]$_DFF_PN0_/RESETN
    fail setup/shift/SS: -3.7741 ns (at least 0), ring_rst_n to u_ring_core.replay$_DFFE_PP_/D

In test mode the new synchronizer's bypass let ``ring_rst_n``, which the
tester times 4 ns after ``ring_clk``, into ``clk`` flops under the crossing's
bound of one core period. A false path from ``ring_clk`` through the pin
into ``clk`` removed the crossing's bound, which sign-off's constrained
check refuses, and a bound of one test period broke the specification's
largest ``set_max_delay`` of 0.943 ns. Test mode now holds the crossing's
synchronizer out of reset (``ring_rst_n || test_mode``), so the pin reaches
no ``clk`` flop there; the crossing's flops are on the scan chains, and the
functional mode is unchanged.

Layout
------

The slice and the stitch rebuild bit for bit: their SPEF and GDS checksums
in the views' manifest are release 2.2's, and every figure of their rows in
``runs/signoff.csv`` is unchanged. Both tops are laid out again from
synthesis (11,474 cells, 11,442 in release 2.2).

The first layout of the second revision failed one clock item in sign-off::

    fail port_skew/func/SS/clk: 0.042541 ns (at most 0.04165), u_ingress.beat_data[87]$_DFF_P_/CLK at 0.4723, mean 0.4297; 13 of 277 port registers over

Its ingress clock gate hangs 72 um from its tap (58 um in the first
revision), and the 256 window registers under it, which take ``ch_tdata``,
stayed 40 ps after the mean with the fastest leaves. Three changes were
judged at the tree stage (the flow's port registers off the mean at SS, 40.6
ps before):

.. list-table::
   :header-rows: 1

   * - change, second revision only
     - off the mean
     - kept
   * - a low-threshold gate (``ICGx4_ASAP7_75t_SL``)
     - 42.8 ps
     - no
   * - other leaves slowed to the latest arrival (target share 1.0)
     - 40.2 ps
     - no
   * - low-threshold ``BUFx12f`` and ``BUFx16f`` among the fast leaf sizes
     - 36.9 ps
     - yes
   * - the same with ``BUFx24_ASAP7_75t_SL`` as well
     - 36.9 ps (not chosen)
     - no

Sign-off then reads the second revision's port registers within 36.4 ps of
the mean at SS. The first revision's tree is untouched (its routed DEF and
GDS are the same files before and after), and sign-off reads its port
registers within 33.9 ps of the mean. Both are inside sign-off's 41.65 ps
but over the plan's 30 ps, where release 2.2 had 20.0 and 24.7 ps.

The first revision's worst setup is ``vox_tready`` into the stitch. The new ``drop_lost`` term puts the queue's pop, and so ``sync_ready``,
behind a compare of ``near_user`` with the second queue entry; the first
layout of the mended RTL read that path at +6.4 ps, and the layout after the
test-mode change no longer has it as the worst.

Paths at the memories
---------------------

The Liberty views of ``fakeram7_256x32`` and ``fakeregfile_128x64`` have one
typical corner (0.7 V, 25 C), and synthesis, the flow and sign-off read that
file at SS, TT and FF with a derate of 1.10 late and 0.90 early. Every
figure of a path into or out of the 34 memories at SS or FF is therefore an
estimate. The kit's own cells are 1.4 to 1.5 times slower at SS than at
TT, so a memory could well be 30 to 40% slower than its view there.

``make memory-paths`` times each partition alone on sign-off's final
netlist and SPEF, in its own constraints, and the flat timing of each top
writes the same figures (``scripts/memory_paths.tcl``,
``scripts/memory_table.py``). From the record runs of this release, setup at
SS in ``func`` and hold at FF in any mode, in ps::

    level           setup SS in  setup SS out  hold FF in  hold FF out
    bf_slice              190.9         508.2        22.4        164.6
    bf_stitch             154.9         162.9        15.3        183.2
    bf_top                154.9         173.8        15.3        175.5
    bf_top-rev2           154.9         173.8        15.3        175.5

The worst paths are the stitch's accumulator into its bank 13
(``u_accumulator.write_data[22]`` to ``u_bank13.u_macro/wdata_in[22]``,
setup) and its bank read enable (``u_accumulator.read_enable[13]`` to
``u_bank13.u_macro/ren_in``, hold), and the bank's read data into the
accumulator (setup out, +162.9 ps). A memory 40% slower than its view (an
access of 305 ps against the 239.8 ps timed here) would take 65 ps of those
162.9 ps, so setup holds with room. Hold at the memories' inputs, +15.3 ps, rests on the view's hold
time, which no slower or faster view bounds. In scan shift the timer finds
no clock at the memories, so only ``func`` and ``capture`` give figures
there. The tops read the partitions' memories in flat timing, where their
clocks come from the top's tree; the tops' own sign-off sees the partitions
through their Liberty views only.

Specification corrections
-------------------------

A reader of the interface and the plan had to guess in ten places. Each
correction states what the RTL already does (read in ``bf_tile_control``,
``bf_ingress``, ``bf_stitch`` and ``bf_register_ring``); none changed the
design:

- Plan, Number widths: the overlap value after its shift by five is at most
  (738,240 + 16) >> 5, about 23,070. The old 32,600 counted sqrt(2) twice.
- Interface, Channel stream: ``ch_tready`` falls at the beat with
  ``ch_tlast``, so after a load that beat 511 ended without it, it stays
  high until the tail's ``ch_tlast``.
- Stitch STATUS (0x09): accumulating and buffer N full are defined.
- Plan, NEXT formula: ``CORR[t]`` is the active entry when ``NEXT[t]`` is
  written.
- CTRL.ENABLE: syncs are ignored from the edge at which ENABLE reads low,
  the two cycles of grace included, and no new load or discard starts.
- Voxel geometry: the zone index does not count the firing itself.
- Resync discards set neither PAIR_ERROR nor LENGTH_ERROR.
- Resets: each domain is reset on its own clock's edges, so both clocks
  must run while the resets are asserted.
- Register ring: a low edge loads the response as it stood before that
  edge, so a frame's own busy answer leaves in the next frame only after two
  low edges.

The bench's author also found that the interface's promise that a host
waiting 16 ``ring_clk`` cycles never sees busy needs the same wait after
``rst_n`` rises, since a request held by a core reset completes only after
it. The register ring section now says so.

Record runs
-----------

``make signoff RECORD=1`` ran in a clean clone with ``build/`` empty
(/var/cache/reefing-bf/release23). The run of commit dcc25f5, 06:56 to
08:53 UTC, gave SIGNOFF PASS for the slice, the stitch and the first
revision and passed the first revision's own checks; its second revision
failed the clock item above. The clone then took commits ac005e0 and
5868452, rebuilt the second revision from its tree stage (the first
revision's tree stage ran again on the changed script and wrote the same
DEF and GDS), and ran that revision's sign-off with ``--record``, its own
checks and ``make memory-paths`` (08:53 to 09:44 UTC):

- ``SIGNOFF PASS bf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS bf_stitch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS bf_top: 29 passed; not applicable: lock, frozen, antenna, faults, record``
- ``SIGNOFF PASS bf_top-rev2: 30 passed; not applicable: lock, antenna, faults, record``
- own checks ``14 passed, 0 failed`` and ``12 passed, 0 failed``, with 62 of
  62 and 9 of 9 negative cases failing as they should.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup SS, slice / stitch / top / top rev2 (ps)
     - +21.3 / +31.7 / +22.7 / +13.7
     - +21.3 / +31.7 / +18.0 / +22.6
   * - hold FF, the same (ps)
     - +9.3 / +10.1 / +11.0 / +8.8
     - +9.3 / +10.1 / +11.3 / +7.0
   * - flat setup and hold, first / second revision (ps)
     - +21.3, +6.8 / +8.1, +9.3
     - +21.3, +5.3 / +20.2, +6.3
   * - top cell area, first / second revision (um2)
     - 2,487.7 / 2,475.9
     - 2,493.2 / 2,465.3
   * - top routed cells, the same
     - 18,506 / 18,344
     - 18,578 / 18,276
   * - whole-block power at TT over the traffic window
     - 163.49 / 163.48 mW
     - 163.53 / 163.44 mW
   * - IR drop at the top
     - 0.48% / 0.47%
     - 0.56% / 0.68%
   * - insertion, skew across the levels
     - 487.6, 48.2 / 487.4, 50.5 ps
     - 489.4, 50.5 / 487.4, 48.6 ps
   * - port registers from the mean at SS, sign-off (plan 30 ps)
     - 20.0 / 24.7 ps
     - 33.9 / 36.4 ps
   * - top mutants, all / control
     - 93.3% / 95%
     - 93.3% / 100%

The first revision's worst setup is ``vox_tready`` into the stitch
(+18.0 ps), and the second's is ``ch_tdata[83]`` into its window register
(+22.6 ps), which the faster leaves now clock earlier. Flat hold is
``ch_tdata[2]`` (+5.3 ps) and ``ch_tdata[202]`` (+6.3 ps), inputs whose hold
the top repairs 6 ps short of its margin; flat setup is a register path
inside slice 2 and the same window register. The slice's and stitch's rows
of ``runs/signoff.csv`` did not change.

What was not run
----------------

The release run, one ``make signoff`` of 5868452 from a clean clone that
compares every figure with ``runs/signoff.csv``, was not made in this
session; the record runs above took the time. The lock check is not
applicable in a clone outside the project tree. The read half of the ring
fault (a word changing under the ring's sampling edge) has no failing test,
only reasoning, since the bench runs without cell delays.

Open
----

- Port registers sit 33.9 and 36.4 ps from the mean at SS, inside sign-off's
  41.65 ps but over the plan's 30 ps; the ingress window registers under
  their clock gate are the late ones in both revisions.
- The slice starts its outline at 52.97%, 0.03 points under the utilization
  check's bar (run record 021).
