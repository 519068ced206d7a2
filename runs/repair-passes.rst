=====================================================
Repair on the router's figures, with the guides kept
=====================================================

These runs follow ``route-3`` and ``eco-12`` (``runs/leaf-sizing.rst``).  The
build folder was empty at the start, so the flow ran again from synthesis at
6fb0cf7's scripts: ``cts-7``, ``grt-7`` and ``route-4`` with ``make
THREADS=8`` (detailed routing at 14 threads), and the repair stage ``eco-13``
on ``route-4``.  Figures are the flow's own (OpenSTA on the stage's
parasitics), not the sign-off's, unless a row names a sign-off run.

What ``eco-12`` showed
======================

``eco-11`` repaired ``route-3`` to +5.0 ps of setup and hold on its own
figures, and its full detailed route (``eco-12``) came back at -65.8 ps of
setup and -16.1 ps of hold extracted.  Two causes were found in this
session, both in the way the repaired nets reach the router:

- **New guides for every net.**  The repair stage gave every net new guides
  with one global route after the repair, so the full detailed route moved
  nets that the repair had timed on their extraction.  The same happens at
  the global route stage: in the first ``grt-7`` attempt, the second full
  global route gave a net of two loads 55 um apart 16.9 fF of wire where
  the first had given 10.4 fF, on a path whose AOI21x1 then took 243 ps.
- **The placement estimate of the nets that a repair makes.**  A net that a
  repair makes or changes is estimated from placement until it is routed.
  On ``grt-7`` the repair reached +30 ps on those figures, while the same
  database read -101.6 ps on its global route guides: a long-wire buffer
  that the repair added drove 31.5 fF routed against 1.7 fF estimated, and
  the net it was cut from kept 44.8 fF of its old figure in the first view.

Neither is a tool fault: the first is the global router's freedom, the
second the estimate that the resizer uses for what it changes.

Global route stage (``grt-7``)
==============================

The stage now repairs without an incremental window.  It writes the global
route's parasitics for each corner and reads them back over a placement
estimate, repairs slew and capacitance (20% and 10% margin), setup (30 ps
margin, SS), hold (15 ps margin, SS, TT and FF) and setup again after the
hold repair, legalizes, routes globally once more for the nets that the
repair made or changed, and gives every other net its first guides back.
Nets named after their cells are renamed first: the tree stage names each
leaf net after its leaf cell, and a parasitics file read back took the
net's nodes for the cell's pins (STA-1652) and lost the leaf wires.

.. list-table::
   :header-rows: 1

   * - Figure (``grt-7``)
     - Value
   * - first global route: wire, overflow
     - 1,296,770 um, 0
   * - setup / hold before the repair (SS / all corners)
     - -147.9 ps / -25.4 ps
   * - slew repair
     - 883 buffers in 524 nets, 76 cells resized
   * - setup repair (268 endpoints)
     - 9 buffers, 125 cells resized, 3 pin swaps, 2 clones; +30 ps on its figures
   * - hold repair (2,361 endpoints)
     - 3,021 hold buffers; +15 ps on its figures
   * - cells new / resized / moved by legalization
     - 3,915 / 195 / 2,934
   * - nets with new guides / with their first guides
     - 12,175 / 90,552
   * - second global route: wire, overflow
     - 1,324,777 um, 0
   * - on the saved guides (route stage, before detailed routing)
     - setup -101.6 ps (TNS -1.60 ns), hold -19.7 ps (TNS -0.21 ns)
   * - area
     - 28,522 um2

``grt-6`` had reached -74.3 ps after its repair in an incremental window; the
repair there ended early on its figures.  ``grt-7`` repairs more (setup to
+30 ps, hold at three corners) but its own figures for the new nets are
short, so the saved guides read -101.6 ps.  A second repair pass on the
guides' figures, as the repair stage now does, was not added to this stage
in this session.

Detailed route (``route-4``)
============================

``make THREADS=8 route``, detailed routing at 14 threads: router violations
11,012, 8,925, 354, then to 21, 3, 3 and 0; 1,101,305 um of wire; 60 minutes
of detailed routing and a peak of 22.4 GB.  On the stage's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``route-4``
   * - setup WNS / TNS at SS
     - -106.0 ps / -3.69 ns
     - -183.5 ps / -9.74 ns
   * - hold WNS / TNS
     - -30.7 ps / -4.58 ns
     - -27.5 ps / -1.14 ns
   * - clk insertion at SS, min / mean / max (ps)
     - 398.5 / 449.6 / 537.4
     - 385.4 / 445.0 / 542.8
   * - skew within clk at SS / FF (ps)
     - 139 / -
     - 157.4 / 106.4
   * - lite_clk mean at SS / FF (ps)
     - 392.0 / 189.0
     - 400.3 / 192.6

The worst path is the read gather's lane copy of the column pair to an
egress gather data register, as on ``route-3``, now through an AOI21x1 on
25.6 fF (252 ps of slew, 167 ps).  Setup is worse than on ``route-3``; hold
TNS is a quarter of it.

Repair stage, two passes (``eco-test-1``, ``eco-13``)
=====================================================

The repair stage now records each net's global route guides before it
repairs, and after its global route gives every net that it did not make or
change those guides back, so that the full detailed route follows the
routes that its extraction timed.  Hold is repaired at TT as well as SS and
FF, since ``signoff-route-3`` found hold misses at TT alone (bank write data
to the SRAM).  A second pass then times the nets that the first made or
changed on their global routes and every other net on the extraction, and
repairs again (``flow/eco_second.tcl``; ``flow/spef_subset.py`` drops the
changed nets from the extraction).

``eco-test-1`` ran the two passes in one session on the ``grt-7`` database,
in a scratch build folder, with the global route estimate standing in for
the extraction.  In the second pass setup read +12.8 ps, but the slew repair
then estimated the first pass's hold buffer nets from placement again (from
0.4 to 5.3 fF on one), and the hold repair found one endpoint where the
report had read -48.8 ps.  The second pass now runs in a session of its own.

``eco-13`` (``make THREADS=8 eco`` on ``route-4``):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - extraction read
     - setup -183.5 ps (TNS -9.74 ns), hold -27.5 ps (TNS -1.14 ns); 111 untouched sample nets kept their extracted capacitance
   * - lite_clk
     - 44.6 ps early at SS, 57.6 at FF as routed; one HB4xp67 stage leaves it 22.8 ps late at SS and 25.7 early at FF
   * - first pass: slew, setup, hold
     - 192 buffers in 148 nets; setup 296 endpoints to +12.1 ps with 115 resized, 9 buffers, 8 pin swaps; hold 655 endpoints (-44.3 ps) to +10.0 ps with 309 hold buffers
   * - first pass: cells, guides
     - 1,073 new, 120 resized, 0 moved; 2,445 nets with new guides, 101,355 with their guides kept; global route 80 s
   * - second pass, read
     - setup +12.1 ps, hold -52.0 ps (TNS -1.82 ns)
   * - second pass: repair
     - 1 hold buffer; the hold repair found 2 endpoints
   * - detailed route
     - (being filled from the run)

In the second pass, 335 nets, 303 of them made or changed by the first pass,
had pins that their new guides do not reach (EST-0026), and the slew repair
again estimated nets from placement before the hold repair: the -52.0 ps
that the pass read was not repaired, and its cause is not traced.
