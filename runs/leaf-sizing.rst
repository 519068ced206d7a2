=============================================
Leaf sizing, lite_clk port buffer, repair stage
=============================================

These runs follow ``route-2`` and ``signoff-route-2`` (``runs/leaf-tree.rst``).
They size the clock tree's leaf cells by their load, move the ``lite_clk``
delay stages ahead of a port buffer, and make the repair stage on the routed
database run through.  The tree change reruns the flow from the tree stage
(``cts-6``, ``grt-6``, ``route-3``); the repair stage was first developed on
the ``route-2`` database in scratch build folders.

Clock slew at TT, by leaf cell
==============================

``make clock-slew`` (``flow/clock_slew.tcl``, new) reads a layout and an
extraction at TT and groups the slew of every clock pin by the master of its
driver and the number of pins on the net.  It judges nothing.  Run on the
``route-2`` database with the sign-off's own TT extraction from
``signoff-route-2`` (run ``clock-slew-1``), it gives the sign-off's figure,
4,220 clock pins over 60 ps, worst 101.6 ps, and shows where they are:

.. list-table::
   :header-rows: 1

   * - Leaf cell (``clock-slew-1``)
     - Pins on the net
     - Clock pins
     - Over 60 ps
     - Mean / worst (ps)
   * - ICGx2
     - 19 to 24
     - 5,504
     - 4,095
     - 68.0 / 101.6
   * - ICGx2
     - 7 to 12
     - 4,521
     - 0
     - 43.9 / 58.9
   * - ICGx2
     - 1 to 6
     - 1,914
     - 0
     - 23.6 / 38.3
   * - BUFx4
     - 19 to 24
     - 6,030
     - 92
     - 28.6 / 73.7
   * - BUFx4
     - 7 to 12
     - 419
     - 33
     - 21.1 / 62.6
   * - BUFx12 (tree), BUFx4 on up to 6 pins
     - 1 to 12
     - 1,373
     - 0
     - at most 57.0

Nearly all of the miss (4,095 of 4,220 pins) lies on clock gate copies of
type ICGx2 that drive 19 to 24 registers: the gate's output stage is too weak
for that load.  The copies on up to 12 registers stay under the limit, with
little margin from 7 pins up.

Tree stage
==========

The tree stage now chooses each leaf cell by the number of pins that it
drives: a clock gate copy is ICGx2 up to 6 registers, ICGx3 up to 12 and
ICGx5 above; a leaf buffer is BUFx4 up to 12 pins and BUFx8 above.  The
groups themselves (at most 24 pins within 24 um) are unchanged.

On ``route-2`` the last ``lite_clk`` delay cell (HB4xp67) drove the long wire
to the ``lite_clk`` tree's root: 133 ps on the placement estimate, 69 ps
extracted, so ``lite_clk`` routed far earlier than it was built.  Now each
clock port drives one BUFx12 port buffer at the west edge, as ``clk`` already
did, and the ``lite_clk`` delay stages come ahead of it, each driving only the
next stage.  The balance takes both corners: a stage stays only while it
brings the larger of the two gaps (mean late arrival at SS, mean early
arrival at FF) down.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-5``
     - ``cts-6``
     - ``grt-5``
     - ``grt-6``
   * - clk insertion at SS, min / mean / max (ps)
     - 368 / 413.6 / 463
     - 365 / 403.6 / 460
     - 408 / 468.4 / 538
     - 400 / 447.9 / 522
   * - skew within clk, SS / FF (ps)
     - 95.3 / 51.2
     - 94.0 / 48.9
     - 129.8 / 84.9
     - 122.2 / 82.3
   * - lite_clk mean at SS / FF (ps)
     - 411.0 / 188.1
     - 410.6 / 197.6
     - 418.8 / 191.7
     - 417.5 / 201.0
   * - hold buffers of the tree stage
     - 4,810
     - 3,810
     - 4,810
     - 3,810
   * - setup / hold after the stage's repair (ps)
     - +20.2 / +6.2
     - -20.4 / +5.6
     - -56.5 / -37.4
     - -74.3 / -24.3
   * - setup TNS (ns)
     -
     - -0.14
     - -0.34
     - -0.27

``cts-6`` placed 6 delay stages on ``lite_clk`` and matched it to 7.0 ps late
at SS and 24.9 ps early at FF on the placement estimate.  At global route the
``clk`` tree grows by 44 ps and ``lite_clk`` by 7, so ``grt-6`` has
``lite_clk`` 30 ps early at SS and 51 ps early at FF: the estimate of the
``clk`` tree's long wires is still short.  Global route has no overflow
(M2 39.0%, M3 43.7% of their resources), 1,287,057 um of wire.  The global
route stage now repairs slew and capacitance with a margin (20% and 10%), since
``route-2`` had 587 pins over the slew limit at SS before its repair.

Repair stage
============

Four faults stood between the repair stage and a routed, repaired database.

- **The incremental global route.**  ``eco-4`` stopped at the setup repair's
  first move with GRT-0703.  That move is a buffer removal, which merges two
  nets' global routes, and the message belongs to the router's search for
  the segment at a pin; the cause is inferred from that, not traced.
  Without buffer removal (run ``eco-6``, with the incremental window) the
  setup repair had not ended after 25 minutes and was stopped; ``eco-5``, with
  buffer removal and no window, ended in under a minute.  The stage now
  repairs with no incremental window and, once the repair is legalized,
  gives every net new guides with one global route (41 s on ``route-2``).
- **Every cell counted as new.**  The extraction check's loop reused the
  variable that held each cell's master and place before the repair, so the
  stage took every cell for a new one and removed every wire (run ``eco-7``:
  "cells touched: new 107991").  The check's variables are renamed.
- **lite_clk on the extraction.**  The stage now reads the ``lite_clk`` to
  ``clk`` gap on the extracted tree and adds delay stages at the port while a
  stage brings the larger gap of the two corners down.  Cells connected by
  hand left the estimator with nets that it had not estimated, and the slew
  repair then refused to start (run ``eco-8``: ``[ERROR EST-0104] inconsistent
  parasitics state``).  The stages now go in and out by ``insert_buffer`` and
  ``remove_buffers``, which keep the estimator consistent.
- **Kept wires of changed nets.**  The stage removed the wires of nets on
  new, resized and moved cells only.  A removed buffer leaves its input net
  with the buffer's loads, and a pin swap moves nets between a cell's pins,
  while every cell on those nets stays where it was.  On the ``route-2``
  database (run ``eco-9``, after 1,660 new cells, 116 resized, one buffer
  removed and one pin swap) the router found a kept wire that no longer
  reached its pins and crashed::

      Error: checkConnectivity break, net s_axis_tdata[143]

  The stage now also records each net's pins before the repair and removes
  the wires of every net whose pins changed.

The stage still repairs hold at SS and FF only, with a 5 ps margin; the
sign-off also times TT.  Shift mode is not timed in the stage: the scan data
inputs' hold checks are timed in ``func`` as well, so the hold repair covers
the chains, but the shift mode's own port budgets are not seen.

Detailed route
==============

``route-3`` (``make THREADS=8 route`` of 9f42be3's tree and global route
stages): router violations 46,849, 8,971, 7,056, 236, 7, 1 and 0, 1,101,106 um
of wire, peak 19.7 GB, 74.5 minutes of detailed routing and 93 minutes for
the stage.  On the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2``
     - ``route-3``
   * - setup WNS / TNS at SS
     - -112.5 ps / -4.36 ns
     - -106.0 ps / -3.69 ns
   * - hold WNS / TNS
     - -79.7 ps / -8.20 ns
     - -30.7 ps / -4.58 ns
   * - clk insertion at SS, min / mean / max (ps)
     - 404 / 469.1 / 535
     - 398.5 / 449.6 / 537.4
   * - free / gated registers, mean at SS (ps)
     - 452.4 / 478.6
     - 436.1 / 457.2
   * - lite_clk mean at SS / FF (ps)
     - 312.0 / 146.1
     - 392.0 / 189.0

The ``clk`` tree now routes as global route estimated it (449.6 against
447.9 ps), and ``lite_clk`` is 58 ps early at SS and 65 at FF, against 157
and 119 on ``route-2``.  The worst setup path is the one of ``route-2``:
``read_gather.lane[1].column_pair[0]`` to ``egress.first_beat[114]``, with
the OR3x1 on 25.4 fF (218 ps slew).

``make clock-slew`` on the ``route-3`` database with its own extraction at TT
(run ``clock-slew-2``; the flow's extraction rules hold one RC model, so this
is the figure that the sign-off's TT extraction gives within its own
differences):

.. list-table::
   :header-rows: 1

   * - Leaf cell (``clock-slew-2``)
     - Pins on the net
     - Clock pins
     - Over 60 ps
     - Mean / worst (ps)
   * - ICGx5
     - 19 to 24
     - 5,504
     - 0
     - 32.5 / 55.8
   * - ICGx3
     - 7 to 12
     - 4,514
     - 0
     - 31.3 / 44.6
   * - ICGx2
     - 1 to 6
     - 1,921
     - 0
     - 23.5 / 38.1
   * - BUFx8
     - 19 to 24
     - 6,030
     - 0
     - 18.2 / 41.7
   * - BUFx4
     - 7 to 12
     - 419
     - 33
     - 21.1 / 62.6
   * - BUFx4 on up to 6 pins, BUFx12, ICGx5 on 13 to 18
     - 1 to 18
     - 1,405
     - 0
     - at most 57.0

The 33 pins left over the limit hang on BUFx4 leaf buffers with 7 to 12
pins, which the tree stage kept at BUFx4.  The repair stage now resizes those
35 leaf buffers to BUFx8.

.. image:: route-3-cells.png
   :width: 600
   :alt: cells of the route-3 database by kind

The cells of the ``route-3`` database (``IMAGE_DB`` given to ``make
image``'s script): flip-flops green, clock gate copies orange, other cells
blue, macros hatched red.

Sign-off of route-3
===================

``signoff run signoff/hce.toml --only slack,electrical,clocks`` on the
``route-3`` database, before the repair stage (run ``signoff-route-3``,
26 minutes, ``-j 6``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-route-2``
     - ``signoff-route-3``
   * - setup, SS
     - -112.5 ps, 175 endpoints, 4.36 ns
     - -106.0 ps, 181 endpoints, 3.64 ns
   * - hold, FF / TT
     - -64.0 ps (418) / -40.0 (141)
     - -29.2 ps (421) / -12.8 (45)
   * - output hold ``scan_out[0]``, FF
     - -75.3 ps
     - -23.4 ps
   * - slew at SS / capacitance
     - 587 pins (worst 578 ps) / 2 outputs over
     - 59 pins (worst 463 ps) / passes
   * - clock slew at TT
     - 4,220 of 18,689 pins, worst 101.6 ps
     - 33 of 18,689 pins, worst 62.6 ps
   * - port register skew
     - 51.4 ps at SS (limit 50)
     - passes

The 33 clock pins are those that ``clock-slew-2`` found on the BUFx4 leaves
with 7 to 12 pins, worst ``bank[7].ram.write_data[55]``; the repair stage
resizes those leaves.  The worst FF hold path is now a ``clk`` path
(``ingress.live_map[12]`` to ``core_map[12]``), no longer a ``lite_clk``
crossing.

Repair stage on route-3
=======================

``make eco`` of 9f42be3 on the ``route-3`` database (run ``eco-11``) resized
35 BUFx4 leaf buffers to BUFx8, read the extraction (setup -95.8 ps, TNS
-3.64 ns; hold -32.0 ps, TNS -4.53 ns, with both corners loaded) and passed
its extraction check (none of 116 untouched sample nets changed).  Then:

.. list-table::
   :header-rows: 1

   * - Step (``eco-11``)
     - Result
   * - ``lite_clk`` balance on the extraction
     - 50.3 ps early at SS and 62.1 at FF as routed; one HB4xp67 stage
       leaves it 17.1 ps late at SS and 30.3 early at FF
   * - slew and capacitance repair (10% margins)
     - 112 slew and 1 capacitance violations; 151 buffers, 4 cells resized
   * - setup repair
     - 212 endpoints, WNS to +5.0 ps on the extraction with placement
       estimates for changed nets; 8 buffers, 70 cells resized (66 by
       threshold voltage), one buffer removed, one pin swap
   * - hold repair at SS and FF, 5 ps margin
     - 503 endpoints, WNS -32.0 to +5.0 ps
   * - cells touched
     - 847 new (151 slew, 8 setup, 1 ``lite_clk`` stage and 687 hold
       buffers), 108 resized, none moved; 3 more nets with new pins; 1,943
       nets to route again
   * - guides
     - one global route of every net, 33 s

The stage took 8 minutes up to its route.  Its detailed route, with the
untouched wires kept, ended with a segmentation fault after about 40
minutes, and its console output was not kept (the make recipe sent it to
``/dev/null``; it now goes to ``build/hce/eco.out``).  On ``route-2`` the
same kind of route (``eco-9``) printed, before it crashed::

    Error: checkConnectivity break, net s_axis_tdata[143]

after the fault of the removed buffer's net, which the stage now handles, so
``eco-11``'s crash is a second, unknown one.  The stage's route now removes
every signal wire and routes the whole design along the new guides, as
``eco-3`` did on the earlier layout (run ``eco-12``, below).

Full route after the repair
===========================

``make eco`` of f9328f6 (run ``eco-12``) routed the whole repaired database
again along the new guides: 98,960 signal wires removed, 0 router violations
at the end.  On the stage's own extraction it gives setup -65.8 ps at SS (TNS
-2.15 ns) and hold -16.1 ps (TNS -0.41 ns), against +5.0 ps for both on the
repair's estimates: a full route moves most wires, so the repair's figures
do not carry over.  ``lite_clk`` is 11 ps late at SS and 32 ps early at FF
(means 460.3 / 221.4 ps against 448.9 / 253.6 on ``clk``), 4,497 hold buffers
in all.  Neither fill, stream nor the sign-off has run on it yet; a second
repair round on this database is the next step.
