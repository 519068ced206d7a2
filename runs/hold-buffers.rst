============
Hold buffers
============

Release 2.0 carries 7,194 hold buffers, 7.4% of its cells.  This record
counts them by the kind of path they delay, finds why there are so many, and
gives the runs that cut them.

Hold buffers of release 2.0 by class
====================================

Run ``hold-classes-r20``: ``make THREADS=4 hold-classes`` (``flow/hold_classes.tcl``,
a diagnosis that judges nothing) on the final database of release 2.0 and its
own SS and FF extraction (3 min 26 s).  Each hold buffer (a cell named
``hold<N>``) is traced forward through the logic to the path ends that it
delays and backward to the path starts, and is counted once, under the first
class that it feeds in the order of the table.  Skew is the capture clock's
arrival minus the launch clock's at FF, derated, before the reconvergence
credit, as a median over the endpoints of the class.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Endpoints
     - Worst hold slack at FF (ps)
     - Skew at FF, median (min, max) (ps)
   * - memory inputs, banks
     - 2,872
     - 961
     - +2.2
     - 18.9 (-25.6, 61.6)
   * - memory inputs, dictionary ways
     - 393
     - 206
     - +12.3
     - -4.3 (-24.3, 22.5)
   * - ``lite_clk`` to ``clk``
     - 166
     - 66
     - +27.7
     - 3.1 (-6.1, 11.9)
   * - ``clk`` to ``lite_clk``
     - 16
     - 12
     - +14.4
     - -5.0 (-8.6, -3.8)
   * - input ports to registers
     - 1,420
     - 624
     - +8.4
     - 34.8 (20.7, 41.7)
   * - registers to scan data inputs, one clock
     - 1,385
     - 1,355
     - +13.3
     - 4.6 (-3.5, 68.4)
   * - registers to functional data inputs, one clock
     - 941
     - 1,422
     - +6.9
     - 11.1 (-42.6, 85.8)
   * - other (one ``lite_clk`` register to ``scan_out[0]``)
     - 1
     - 1
     - +38.5
     - -21.2

414 buffers feed more than one class.  The same reading of the tree stage's
database on its own estimate (``hold-classes-cts``) counts the 3,743 buffers
that the tree stage put in: 1,893 at bank inputs, 310 at way inputs, 111
from ``lite_clk`` to ``clk``, 1,146 at input ports, 95 at scan data inputs
and 188 at functional data inputs.  The classification was compared with the
timer on 400 buffers taken at random: 397 lay on a worst hold path of their
class at FF, and the other three are bank buffers whose worst path ends at a
scan data input.  The diagnosis stops with an error on a database without
hold buffers (``hold-classes-bad-1``, the floorplan), on a missing
parasitics file (``hold-classes-bad-2``) and on a hold buffer whose output
drives nothing (``hold-classes-bad-3``).

The memories need the most.  Their Liberty views give every input a hold
time of 50 ps, which the 10% macro derate and the 8 ps hold uncertainty
bring to about 63 ps, while a register's clock to output delay is about
25 ps at FF.  Input ports come next: their minimum input delay of 0 ps is
taken at the mean clock arrival, and the port registers' clocks arrive about
35 ps after it.

One hold cell for the whole design
==================================

Every hold buffer of release 2.0 is a ``BUFx2_ASAP7_75t_R``.  The resizer
fixes hold with a single cell, the buffer with the best delay per area in
the least leaky flavour that is free to use, and the flow's dont-use pattern
for the ``xp`` sizes bars the kit's delay cells in RVT (the flow freed only
their LVT copies, which the resizer does not consider).  ``report_buffers
-filtered`` on the placed database names ``HB4xp67_ASAP7_75t_R`` once the
RVT delay cells are freed.  From the kit's Liberty, at the smallest load:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay at FF (ps)
     - Delay at SS (ps)
   * - ``BUFx2_ASAP7_75t_R``
     - 0.073
     - 13.0
     - 24.4
   * - ``HB4xp67_ASAP7_75t_R``
     - 0.102
     - 33.8
     - 67.1

A memory input short of 40 ps therefore took three BUFx2 cells and takes one
or two HB4xp67 cells.  The flow now frees the RVT delay cells for every hold
repair (``repair_hold`` in ``flow/setup.tcl``).

Hold repair at the tree stage
=============================

The tree stage repaired hold on its own placement estimate with a 10 ps
margin, and the global route stage again on the router's figures with a
15 ps margin.  Three global route stages on the same tree (the ``cts-7``
tree, M5 and M6 at full capacity), each read by the route stage's reports
on its guides:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair
     - Endpoints short at global route
     - Hold buffers in all
     - Setup / hold at SS, FF (ps)
     - Area with macros (um2)
   * - ``clock-exp-2``
     - tree stage 10 ps, global route 15 ps, BUFx2 RVT
     - not logged
     - 6,429 (3,743 + 2,686)
     - +22.1 / +10.0
     - not read
   * - ``grt-e1``
     - tree stage 10 ps, global route 15 ps, HB4xp67 RVT at global route
     - 2,138
     - 5,870 (3,744 + 2,126)
     - +20.7 / +11.0
     - 28,481
   * - ``grt-e2``
     - global route 10 ps only, HB4xp67 RVT
     - 1,933 (hold -38.9 ps before the repair)
     - 1,969
     - +23.9 / +5.8
     - 28,198

The buffers of the tree stage were spent on an estimate that global route
changes: with them, the global route stage still found more endpoints short
than without them.  The flow now repairs hold first at the global route
stage, with a 10 ps margin, which covers the 6 ps that hold lost from
``grt-6`` to ``route-3``.  The repair stage on the routed database keeps its
10 ps margin.

Hold buffers of the 2.1 flow by class
=====================================

Run ``hold-classes-c1``: ``flow/hold_classes.tcl`` (as ``make
hold-classes``, at 2 threads) on ``vt-c1``'s stream and the threshold swap's
extraction.  1,691 hold buffers in all, against 7,194 in release 2.0: 1,572
from the global route stage (``grt-g1``) and 119 from the repair stage's
passes (``eco-g1``).  40 feed more than one class, and each is counted once,
in the class that ranks first.

The pass reports of ``eco-g1`` give 75, 3 and 1 hold buffers, 79 in all.
Run ``hold-count-1`` counted the cells that the tools name ``hold`` and a
number (as the flow's clock report does) in each database of that build:
1,572 after global route and after detailed route, 1,647 after the first
pass, 1,682 after the second and 1,691 after the ``shift`` pass and in the
streamed layout.  The second and ``shift`` passes add 35 and 9 such cells,
which are the new cells in their own counts, where the repair command's
message gives 3 and 1 hold buffers; the first pass's 75 agree.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers (2.0)
     - Endpoints
     - Worst hold slack at FF (ps)
     - Skew at FF, median (min, max) (ps)
   * - memory inputs, banks
     - 716 (2,872)
     - 748
     - +6.1
     - 7.5 (-20.1, 29.7)
   * - memory inputs, dictionary ways
     - 64 (393)
     - 79
     - +29.5
     - -5.4 (-22.6, 12.7)
   * - ``lite_clk`` to ``clk``
     - 57 (166)
     - 55
     - +23.4
     - 4.7 (-7.3, 11.5)
   * - ``clk`` to ``lite_clk``
     - 13 (16)
     - 13
     - +40.4
     - -10.6 (-15.1, -8.6)
   * - input ports to registers
     - 551 (1,420)
     - 584
     - +22.4
     - 28.6 (18.8, 37.7)
   * - registers to scan data inputs, one clock
     - 57 (1,385)
     - 57
     - +37.2
     - 7.6 (-8.2, 22.1)
   * - registers to functional data inputs, one clock
     - 232 (941)
     - 656
     - +31.5
     - 1.9 (-13.7, 27.2)
   * - other (an input to a scan enable pin, ``hold7267``)
     - 1 (1, another path)
     - 0
     - -
     - -

The short register-to-register classes fell most (2,326 to 289), as the
tree's skew did; the memory inputs and the input ports keep most of the
rest, where the memories' hold need and the port budgets set the delay.
