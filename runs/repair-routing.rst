=====================================
Repair stage: routing and mode shift
=====================================

The repair stage on the routed database (``make eco``) repairs slew, setup
and hold on the extraction in two passes of mode ``func``, then routes the
design again.  Release 2.0's repair (``eco-16``) changed 1,534 nets in its
first pass and 96 in its second, removed every signal wire and routed the
whole design again, which cost 85 to 92 ps of setup that the threshold swap
won back.  This record covers the routing of a small repair with the other
wires kept, and the timing of mode ``shift`` in the repair stage.

A small repair
==============

Run ``eco-c1`` took the routed database of ``clock-exp-2`` (the ``cts-7``
tree with M5 and M6 at full capacity in global route, 0 router violations,
setup -78.0 ps and hold -3.2 ps on the flow's extraction) through the repair
stage's passes at 4 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Timing at its start (ps)
     - Cells
     - Nets with new guides
   * - first, mode ``func``
     - setup -78.0, hold +0.1
     - 253 new (174 slew buffers, 5 setup buffers, 33 hold buffers and the
       weak-driver buffers), 115 resized (89 of them to SLVT)
     - 737
   * - second, mode ``func``
     - setup +15.1, hold -13.2
     - 103 hold buffers
     - 206
   * - mode ``shift``
     - hold -74.1 at SS, -41.4 at TT, -20.2 at FF
     - 4 hold buffers
     - 14

The repair is small, as the tree's better timing lets it be.

Routing only the changed nets
=============================

The detailed route of ``eco-c1`` removed the wires of the 564 listed nets
that had wires (954 listed in all, the rest new) and kept the other 101,546,
then called ``detailed_route`` as the route stage does (8 threads).  The
router counted 1,876,957 violations at 30% of its first pass and 4,133,997 at
90%, and its memory rose to 24 GB, against 17 GB for a full route.  The run
was stopped there.  The earlier attempts with kept wires ended the same way
or worse (``eco-9`` and ``eco-11``: crashes).  The repair stage therefore
still removes every signal wire and routes the design again; its guides keep
every unchanged net on the route that the repair timed.

Run ``eco-x1`` tried one cause of that.  The router reads a net that keeps
its wires as routed and leaves it alone in its first three passes, but track
assignment still worked through every guide of the design in ``eco-c1``
(477,570 vertical and 356,535 horizontal wires, as many as a full route).
``eco-x1`` took ``eco-f1``'s repaired database (attempt B's tree) at 4
threads, removed the wires of the 1,446 nets that the three passes listed
(764 had wires, the rest were new), kept the wires of the other 96,422 nets
and removed their 977,846 guides, so that only the listed nets had guides
(28,950).  Track assignment then handled 12,755 and 9,542 wires.  Pin access
took 24 minutes (the route stage of ``grt-g1`` ran beside it at 14 threads),
and in the first pass the router's memory rose to 10.3 GB at 10% and 18 GB
soon after, against 9.2 GB and 13.6 GB for the full route at 14 threads
beside it.  It was stopped at 18 GB, so as not to put that route at risk; its
violation count was not read.  The guides of the kept nets are therefore not
the cause, and the repair stage keeps its full detailed route, for the
reasons of ``eco-c1`` and ``eco-x1``.

Mode shift in the repair stage
==============================

The repair stage now times mode ``shift`` as well, in a third pass of its
own (``flow/eco_shift.tcl``) over the same parasitics as the second pass:
the nets that a pass made or changed on their global routes and every other
net on the extraction.  OpenSTA passes no clock through a clock gate whose
test enable is held at 1, so the flow's own shift timing leaves ``scan_en``
free with the budget of the other core inputs (the same constraints as the
``make paths`` reports), and so it also times ``scan_en`` itself to the scan
enable pins.  In ``eco-c1`` the worst shift hold path was such a path,
``scan_en`` to ``s_axil_rdata[2]``'s scan enable at -74.1 ps at SS, and four
hold buffers fixed it.  The sign-off times shift with the enable held, where
these paths are not timed.  The threshold swap stage ends with the same
shift timing on its extraction (``flow/shift_check.tcl``) and fails when
setup or hold is negative at any corner.

The repair stage on attempt B's routed tree
===========================================

Run ``eco-f1`` took ``route-f1`` through the repair stage's three passes at
8 threads (``make eco_place``, 26 minutes).  The detailed route of the
repair, the threshold swap and the sign-off were not run.

.. list-table::
   :header-rows: 1

   * - Pass
     - Timing at its start (ps)
     - Cells
   * - first, mode ``func``
     - setup -66.8, hold -29.3 (``lite_clk`` 39.8 ps early at SS and 24.8
       at FF)
     - one ``lite_clk`` delay stage (BUFx2, which left ``lite_clk`` 6.8 ps
       early at SS and 9.4 ps at FF), 185 slew buffers, 33 buffers at weak
       drivers, 1 setup buffer, 221 hold buffers; 112 cells to SLVT, 156
       leaf buffers resized by the rules of release 2.0
   * - second, mode ``func``
     - setup +11.2, hold -17.7
     - 15 hold buffers, 1 cell to SLVT
   * - mode ``shift``
     - hold -3.6 at SS, -4.0 at TT, -17.7 at FF (``bank[7]``'s write data)
     - 2 hold buffers (25 new cells in the pass's count)

The repair changed 1,370, 34 and 50 nets in its three passes, against 1,534
and 96 in ``eco-16``.  The 156 leaf buffers that the repair stage resized
(142 BUFx4 to BUFx8, 14 to BUFx16f) undo the tree stage's leaf balance, so
the flow no longer resizes them there (5f7ecb8).
