============================================================================
Release 2.2: split register writes, an eight-beat update FIFO and timed scan
============================================================================

Release 2.2 repairs three faults of release 2.1 (fa00a4e) at their causes and
lays the block out again in the frozen outline and pin order.

Split register writes
=====================

An AXI4-Lite write whose address and data handshakes fell in different cycles
was never performed and never answered.  The register file raised
``s_axil_awready`` and ``s_axil_wready`` together whatever the valids did, but
performed a write only when both valids were high at the same edge, so a lone
address or data handshake completed on the port and was dropped.  The
register file now takes each half on its own handshake, holds the first one
with its ready low, and performs the write when the second arrives (7f167cd).
``test=lite`` drives the two channels apart by up to three cycles in either
order, to ``MAP_LO``, a commit and a flush, and checks the readies and the
single OKAY response in every cycle; ``test=reset_lite`` resets the register
file while half of a write is held.  On the RTL of fa00a4e both fail::

    BENCH FAIL edge 713: s_axil_bvalid did not rise in the cycle after the write
    BENCH FAIL edge 1100: write to 010 with its data 3 cycles before its address not answered

No other handshake of the block waits for two valids.

Update FIFO of eight beats
==========================

At ``NUM_DICT`` = 6, with every beat accepted, the six-beat reserve closed an
ingress slot five cycles after a block of 256 rows closed with an open pair
(beat 0 stored, 4 records packed) and a last row missing in all six columns.
The final checkpoint counted F = 1 and final = pairs(10, 1) + pairs(18, 0) =
7, 8 beats against the limit of 6, and no pair was issued at that edge to be
credited.  Random hit and miss traffic met the case about once in 2,000
records.  The update FIFO is now two FIFOs of 4 beats and every limit of the
rule is two beats higher (7f167cd); the derivation is in the specification
(Sizes and margins, Update FIFO and reserve).  ``test=reserve_close`` runs the
case and 4,096 random records after it and requires every record to be
accepted one frame after the one before.  On the six-beat RTL::

    BENCH FAIL edge 1089: s_axis_tready 0 in the slot that began at edge 1088, the update reserve gives 1 (fifo 1, issued 0, issue 0, pack 10, parity 1, pad 0, misses 6+6+6, closes 100: first 1, early 3, final 7)
    BENCH FAIL edge 9628: row 2 of the block after the close accepted at A+8, expected A+6

and ``make throughput`` read 499.9 M records/s with 1 ingress stall cycle at
``NUM_DICT`` = 6.  On the eight-beat RTL every run of ``make throughput``
gives 500.0 M records/s, no stall and 5 cycles of flush latency at
``NUM_DICT`` 3, 4, 5 and 6, ``test=reserve_close`` included.

The change adds 1,072 flip-flops (19,760 in all) and raises the start
utilization of the frozen core from 52.45% to 53.40% (``place-h1``).
``make check-floorplan`` reports that figure as unmet against 52 +/- 0.5 and
waives it, because the outline is frozen at RTL freeze.

Scan inputs timed in shift
==========================

The shift constraints held ``scan_en`` at 1 by case analysis.  OpenSTA passes
no clock edge through an ``ICGx1`` whose test enable is held at 1, so the scan
inputs behind the clock gates were untimed in the sign-off's ``shift`` mode and
in the hand-off SDC, and the view check did not count unconstrained
endpoints in ``shift``.  The constraints now time ``scan_en`` as a core input
with the 4 ns budget of the others (065a828).  On the placed netlist of
``place-h1`` the view check finds no unconstrained endpoint with the new file
and 14,061 with the enable held::

    Warning: There are 14061 unconstrained endpoints.

``make views-bad`` keeps that failing case, and the view check counts
unconstrained endpoints in both modes.

Layout run
==========

Run ``flow-h1`` built the layout with ``make THREADS=8 gds`` from an empty
build folder, on the RTL, constraints and flow of 7f167cd and 065a828, and
ran the threshold swap stage again at 61e759b after its first run stopped.
Every stage ran at 8 threads and the two detailed routes at 14.  The
minutes are those of ``make release-figures`` on the build folder.

.. list-table::
   :header-rows: 1

   * - Stage (minutes)
     - Figures
   * - synthesis to placement (9.1)
     - 89,266 cells after synthesis, 19,760 flip-flops in 12 chains of
       1,646 and 1,647, start utilization 53.40%, setup +1.4 ps placed
   * - tree (17.1)
     - skew within ``clk`` 81.3 ps at SS; band cluster inputs -47.0 to +2.8
       ps from the north clusters' mean
   * - global route (11.9)
     - no overflow, setup +21.1 ps, 1,992 hold buffers
   * - detailed route (50.5)
     - 0 violations, 1,081,118 um, setup -109.5 ps, hold -13.6 ps extracted
   * - repair passes (16.6)
     - 434 new and 59 resized cells, then 8 and 31 (shift)
   * - repair route (45.1)
     - 0 violations, 1,082,461 um, setup -24.4 ps, hold +3.9 ps extracted
   * - threshold swap (8, stopped; then 17 at 61e759b)
     - the first run stopped on its shift check at -5.64 ps at SS; with the
       shift hold step: ``func`` setup +19.4 ps at SS, hold +6.65 ps at FF,
       ``shift`` hold +4.50 ps at SS, skew within ``clk`` 71.7 ps at SS
   * - stream (0.8)
     - ``final.gds``

The detailed route read 109.5 ps short of setup on paths from the read
gather's lane column pair register to the egress gather register, with the
launch 89 ps after the capture (377.7 against 288.9 ps at SS).  The repair
passes mended them on their estimate, the full route left 24.4 ps, and the
threshold swap gave 116 cells their SLVT flavour.

In mode ``shift`` the scan enable reached ``registers.lane[0].lo_byte[5]``
at 357.6 ps against its clock at 341.3 ps plus 8 ps of uncertainty and
9.8 ps of hold time (-1.5 ps after the repair route, -5.64 ps after the
threshold swap, whose ``lite_clk`` balance moved that clock 8.8 ps later at
SS).  The shift hold step gave ``registers.held_data_gate``,
``registers.lane[0].lo_gate``, ``registers.lane[0].hi_gate`` and
``registers.read_gate`` a faster flavour, and both modes were timed again
on the same extraction::

    corner  setup_wns  hold_wns          (shift)
    slow      2649.57      4.50
    typical   3463.19      8.73
    fast      3921.67      6.65
    corner  setup_wns  hold_wns          (func)
    slow        19.40     13.85
    typical    120.24     14.10
    fast       171.96      6.65

First sign-off and the port reference
=====================================

Run ``signoff-h1``, ``make THREADS=8 SIGNOFF_ARGS=--record signoff`` on
``vt-h1``'s stream (00:33 to 01:58), gave::

    SIGNOFF FAIL hce (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its slack check read::

    fail hold/func/SS: -0.004568 ns (at least 0), scan_in[0] to field_map.lookup_raw[460]$_DFF_P_/SI; 1 of 42080 endpoints miss, by 0.004568 ns in all
    fail hold/shift/SS: -0.013924 ns (at least 0), scan_en to registers.lane[1].hi_byte[5]$_SDFF_PP1_/SE; 52 of 63035 endpoints miss, by 0.4334 ns in all
    fail hold/shift/TT: -0.007714 ns (at least 0), scan_en to registers.lane[0].lo_byte[5]$_SDFF_PP0_/SE; 50 of 63035 endpoints miss, by 0.2259 ns in all
    fail hold/shift/FF: -0.001717 ns (at least 0), scan_en to registers.lane[0].lo_byte[5]$_SDFF_PP0_/SE; 6 of 63035 endpoints miss, by 0.006947 ns in all

Every other check passed, the own steps of ``make signoff`` among them but
for the command itself (``1 step(s) failed``).  The flow had read the same
two paths as +10.1 and +0.7 ps at SS.  Each port budget counts from a
reference register that the constraints choose at the mean clock arrival
when they are read.  The flow's stages read the constraints before the
extraction, and so chose a register whose early arrival at SS is 306.0 ps,
where the sign-off, which reads the extraction first, chose
``field_map.ingress_data[129]`` at 291.4 ps.  Every input with a hold budget
of 0 was therefore 14.6 ps more optimistic in the flow.

Commit b22ba65 changes the threshold swap stage only:

- every session of the stage reads the extraction before the constraints;
- the ``lite_clk`` balance acts only while the two clocks' means lie over
  10 ps apart (it had moved ``lite_clk`` 8.8 ps later from -2.2 ps at SS and
  -9.4 ps at FF);
- the shift hold step also gives a slower flavour to the cells after an
  input port on a short path.

Run ``vt-h2`` ran the stage of b22ba65 on ``eco-h1``'s database (4 threads,
in a copy of the build folder): the func hold round slowed 5 cells,
``scan_in_buffer_0`` and four on bank write data paths, and the shift hold step gave 12 clock cells of the
register file and the ``lite_clk`` root a faster flavour in four rounds::

    vt shift: read slow hold WNS -8.62 ps
    vt shift: round 1, 50 endpoints short (worst -8.62 ps), 0 port path cells slower, 9 clock cells faster
    vt shift: round 4, 2 endpoints short (worst 2.67 ps), 0 port path cells slower, 0 clock cells faster

    corner  setup_wns  hold_wns          (shift)
    slow      2672.85      7.32
    typical   3483.23      2.67
    fast      3940.44      3.38
    corner  setup_wns  hold_wns          (func)
    slow        19.40      8.16
    typical    140.28     11.63
    fast       190.72      6.65

``lite_clk`` now lies 13.8 ps before ``clk``'s mean at SS and 12.2 ps at FF,
outside release 2.1's 10 ps target.  ``make THREADS=8 gds`` in ``flow-h1``'s
build folder at b22ba65 ran the same stage at 8 threads and swapped the same
cells.

Sign-off
========

Run ``signoff-h2``, ``signoff run signoff/hce.toml -D build=(the copy) -j 12
--record`` on ``vt-h2``'s stream (01:45 to 02:58), gave::

    SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-h1`` (``vt-h1``)
     - ``signoff-h2`` (``vt-h2``)
   * - ``func`` hold at SS / TT / FF (ps)
     - -4.6 / +4.6 / +6.7
     - +7.3 / +10.8 / +6.7
   * - ``shift`` hold at SS / TT / FF (ps)
     - -13.9 / -7.7 / -1.7
     - +6.5 / +1.8 / +3.2
   * - ``func`` setup at SS (ps)
     - +19.4
     - +19.4
   * - power (mW)
     - 106.1
     - 106.1
   * - timed endpoints
     - 106,255
     - 106,255

``make THREADS=8 gds`` in ``flow-h1``'s build folder at b22ba65 ran the
threshold swap stage at 8 threads, swapped the cells that ``vt-h2`` had
swapped and streamed the same ``final.def`` (``cmp``).  ``make THREADS=4
SIGNOFF_RUN=true signoff`` there ran every own step of the target without
the command and ended with ``0 step(s) failed``: the scan shift simulation
passed (12 chains, 19,760 flip-flops) and its cut case failed, both
four-state simulations passed, ``check-floorplan`` (start utilization
unmet and waived) and ``check-final`` (SLVT 8.1%, read path from bank 0
+119.2 ps) passed and their bad cases failed, the repair stage's extraction
check stopped on its failing case, ``make views`` wrote all ten views with
the ``shift`` SDC read without a finding, ``make views-bad`` failed as it
must, ``make accept`` passed and its bad cases failed, and ``make paths``
wrote its four reports.

Not run: a release run (``--release``) from a clean checkout, ``make
model``, and the throughput runs on the netlist.
