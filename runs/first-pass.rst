==========
First pass
==========

These runs took the trial netlist through the clock tree, global and detailed
routing, fill and GDS, and through the whole sign-off command.  Every figure
is at the slow corner (SS) for setup and at the slow and fast (FF) corners for
hold, in mode ``func``, unless a row says otherwise.

Scan order after the tree
=========================

In ``cts-2`` about 14,460 endpoints missed hold before repair, and repair
stopped at its cap of 16,040 buffers at -38.8 ps.  A report of the fast
corner on that database showed why:

.. code-block:: text

   Startpoint: dictionary[0].unit.probe_row[2]$_DFF_P_
   Endpoint: update_packer.even_fifo.entries[1178]$_DFF_P_
     248.2 ^ dictionary[0].unit.probe_row[2]$_DFF_P_/CLK   (register tree)
     277.8 v update_packer.even_fifo.entries[1178]$_DFF_P_/SI
     293.4 ^ update_packer.even_fifo.entries[1178]$_DFF_P_/CLK (gated tree)
       0.0   clock reconvergence pessimism
     -29.0   slack (VIOLATED)

The tree builder hangs the free register tree and the gated trees on the
port apart, so two flip-flops on different branches share no part of their
clock paths, and the 5% derates act on the whole insertion delay of both.
Chains stitched by location after placement pass from one kind of branch to
the other on most hops.

Two orders were tried on the ``cts-2`` database (scratch runs, the same tree
and placement):

.. list-table::
   :header-rows: 1

   * - Chain order
     - Hold endpoints before repair
     - Worst hold (ps)
   * - by location (``place-4``)
     - 14,464
     - -39.1
   * - by clock arrival, latest first, in 8 ps buckets
     - 3,915
     - -66.9 (scan input ports)
   * - depth-first along the built tree (``flow/scan_order.tcl``)
     - 18
     - -9.3

Ordering by arrival helps little, because two flip-flops with equal arrival
on different branches still carry the derate on both paths.  The tree order
keeps consecutive flip-flops on one leaf net, or on sibling branches, so they
share all but the last stages of the tree.  The stage now runs in the tree
step after the memories are hung and the ``lite_clk`` delay chain is built.
The ``lite_clk`` flip-flops end their chain behind a latch clocked by
``clk``, which opens half a period away from every ``lite_clk`` edge.  With
the old order the latch opened on a falling ``lite_clk`` edge, which is also a
rising ``clk`` edge, and missed hold by 38.5 ps.

Clock tree, ``cts-3``
=====================

``cts-3`` (commit bdb383c) is the first tree run through make with these
changes, on a placement of the netlist with the egress port clock gates in
65-bit slices.  The clk port also gets one buffer after the tree, so that it
drives a single load.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-2``
     - ``cts-3``
   * - hold endpoints before repair
     - 14,464
     - 4,346
   * - hold buffers
     - 16,040 (cap)
     - 6,963
   * - hold WNS after repair
     - -38.8 ps
     - +5.5 ps
   * - setup WNS after repair
     - -32.0 ps (``m_axis_tready`` into the skid gate)
     - -0.95 ps
   * - ``m_axis_tready`` to the port gates
     - -32.0 ps
     - +0.9 ps
   * - area (um²)
     - about 28,600
     - 27,985 (56%)
   * - clk insertion at SS, flip-flops (ps)
     - 436 to 505
     - 435 to 506

The 4,346 endpoints of ``cts-3`` were not broken down by kind.  The worst
before repair was ``core_map[9]`` (-39.1 ps), a ``clk`` register loaded from
the ``lite_clk`` register file, whose two trees are balanced at their means
but share no stage.  The tree order itself was measured only on the ``cts-2``
database above.

Frozen RTL, ``place-5`` to ``grt-3``
====================================

The frozen RTL (commit 32a017f) adds the lane copies of the read gather's
selects, 35 flip-flops in all.  ``function-4`` passes the bench with 100% of
lines and branches covered and 29 of 30 and 20 of 20 mutants caught, as
``function-3`` did for the sliced port gates.  The shift simulation of a
placement with the ``lite_clk`` flip-flops at the chain ends passed on all
18,650 flip-flops (``scan-sim-2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-5``
     - ``cts-4``
     - ``grt-3``
   * - cells after synthesis
     - 84,832
     -
     -
   * - setup WNS, SS
     - -1.7 ps
     - +19.5 ps
     - -162.0 ps (``scan_out[10]``)
   * - hold WNS
     - +31.0 ps
     - +5.0 ps (8,753 buffers)
     - -76.1 ps, not repaired
   * - area (um²)
     - 26,897
     - 28,235
     - 28,539
   * - overflow
     -
     -
     - 0

The worst path of ``grt-3`` runs from
``read_gather.bank[1].data[93]``, the last flop of chain 10 in tree order,
to the ``scan_out[10]`` pin on the west edge, against the functional output
budget of the scan ports.  ``cts-4`` used the chain reorder with the fault
described in the sign-off section, so these databases are not carried on.
``grt-4`` repeated the tree and global route with the fixed reorder
(commit 057b212) and gave the same figures as ``grt-3``; its detailed route
had not finished when these records were written.

Global route, ``grt-2``
=======================

``grt-2`` ran the global route stage of bdb383c on ``cts-3``.  Overflow was 0
(total usage 31%, M3 the fullest layer at 42%), but setup read -196.6 ps on
the global route parasitics, against -10.9 ps on the placement estimate of
the same database:

.. code-block:: text

   Startpoint: read_gather.column_even[1]$_DFF_P_
   Endpoint: egress.first_beat[122]$_DFF_P_
     559.5 ^ read_gather.column_even[1]$_DFF_P_/QN
     606.1 ^ _086840_/Y (BUFx3_ASAP7_75t_SL)    fanout 9
     834.6 v _086842_/Y (BUFx2_ASAP7_75t_SL)    fanout 10, slew 136
     977.9 v _087250_/Y (BUFx2_ASAP7_75t_SL)    fanout 10
    -196.6   slack (VIOLATED)

The register is the low bit of the stage-2 column pair, which selects the
first rotator level across all 1,024 bits.  Its buffer tree has four levels
of fanout 10, and routed it lost about 190 ps against the estimate.  The RTL
now gives each 128-bit lane of the rotator and of the gather register its own
kept copy of the column pair and kind registers (commit 32a017f).

The repair after global route did not end: its hold pass reran the global
router over the whole grid for every buffer (a stack sample showed
``RepairHold::makeHoldDelay`` inside ``GlobalRouter::updateDirtyRoutes``), and
the stage was stopped after 45 minutes.  The stage now repairs slew and setup
only, and hold is left to the routed database.

Detailed route and sign-off, ``route-1`` and ``signoff-1``
==========================================================

To find every class of miss without waiting for a clean global route, the
``grt-2`` database was routed as it stood after global route, with no repair
after it (``route-1``), then filled and streamed, and the whole sign-off was
run on it (``signoff-1``).  The netlist is that of commit bdb383c, which is
older than the frozen RTL, and the run is a scratch variant of the flow: the
records below show what fails, not the figures of the frozen design.

Detailed routing converged in six passes (47,610, 9,752, 8,472, 352, 7 and 0
violations) in about 70 minutes on 8 threads, at 17.8 GB.  Wire length was
1,126,786 um, most of it on M3 (338,397 um) and M4 (269,422 um).

.. image:: route.png
   :width: 600
   :alt: routed block, signal layers M2 to M7

The picture shows the signal layers of the streamed GDS: the north band of
column logic is routed densely, the bank buses drop over the eight banks of
the south band, and the dictionary ways sit in the south-west.

The stage's own timing report first read setup at +172.1 ps and hold at
-103.4 ps, with clk insertion at 286 ps.  That session had both corners
loaded, and the extraction reached only one of them, so the slow corner was
timed without wire parasitics.  The stage now writes the extraction out and
reads it back for each corner, with the platform's cut resistances.  Read
that way on the same database, OpenROAD gives the sign-off figures to the
picosecond:

.. list-table:: ``route-1``, extracted parasitics
   :header-rows: 1

   * - Figure
     - OpenROAD, both corners read back
     - ``signoff-1``
   * - setup WNS / TNS, SS
     - -269.9 ps / -53.0 ns
     - -269.9 ps, 1,060 endpoints, -53.0 ns
   * - hold WNS, FF
     - -52.1 ps, 4,263 endpoints
     - -52.1 ps, 4,262 endpoints
   * - hold WNS, SS
     - not read separately
     - -18.6 ps, 174 endpoints

The worst setup path starts at ``read_gather.kind_2[0]``, the stage-2 kind
register of the read gather, which the frozen RTL also gives one copy per
lane, and most setup misses end in the gather register.  The rest of the
setup misses come from the missing repair after global route in this
variant.

Hold misses are almost all register to register inside ``clk`` (4,201 of
4,263 at FF), with 60 on the memories' write data, one scan hop from a scan
input and one scan output.  The worst shows the cause:

.. code-block:: text

   Startpoint: update_packer.packing[413]$_SDFFCE_PP0P_  (register tree)
   Endpoint: update_packer.odd_fifo.entries[925]$_DFF_P_ (gated tree)
     283.7 ^ update_packer.packing[413]$_SDFFCE_PP0P_/CLK
     364.4 v update_packer.odd_fifo.entries[925]$_DFF_P_/D
     408.8 ^ update_packer.odd_fifo.entries[925]$_DFF_P_/CLK
     -52.1   slack (VIOLATED)

At FF with routed parasitics the gated branches arrive up to 125 ps after
the free register tree, which the tree builder balanced on placement
estimates.  The tree order of the chains holds the scan hops (one miss), but
functional paths between the two kinds of branch need the tree balanced on
routed parasitics, or hold buffers on the routed database.

Sign-off verdicts of ``signoff-1`` (the whole command, both modes, SS, TT and
FF):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size
     - pass
   * - crossings, placement, grid, macros, parasitics, corners, lvs, drc
     - pass
   * - antenna
     - N/A, the kit has no antenna rules
   * - structure
     - fail: 4 constant AXI4-Lite response outputs and 4 ignored address
       inputs not listed; with them listed, the check alone passes on the
       same netlist (``structure-1``)
   * - equiv, rtl
     - fail: ``dictionary[0].unit.decision_word0[5]`` and its way write pin
       differ from the synthesized netlist and the RTL (chain reorder fault,
       fixed in 057b212)
   * - gatesim
     - fail: the same fault corrupts update beats in every run on the final
       netlist; the synthesized netlist passes
   * - power, ir
     - error: the workload fails on the final netlist, so no activity
   * - electrical
     - fail: 2,158 pins over the 320 ps slew limit at SS (worst 706 ps) and
       7 over the capacitance limit, from the missing repair after global
       route
   * - slack
     - fail: setup -269.9 ps at SS, hold -52.1 ps at FF, -18.6 ps at SS,
       output setup and hold of ``scan_out[0]`` and ``scan_out[10]``
   * - clocks
     - fail: two port registers 52.5 ps from the clk mean at SS (limit 50),
       and 105 ps of clock slew at TT on the lockup latch, which was placed
       midway between its neighbours on a leaf net of the first
   * - routing, exceptions, constrained, sdc
     - pass
   * - goals
     - error: the 1.5% drop goal has no figure, since ir could not run
   * - record
     - error: no ``runs/signoff.csv`` yet
   * - frozen, rebuilt, levels, faults
     - N/A, nothing listed

The verdict was ``SIGNOFF FAIL``: 18 checks passed, 11 failed or could not
run, and 5 had nothing to judge.  The run took about 50 minutes on 8 threads.

The equivalence fault came from the chain reorder.  The last flop of a chain
after placement, ``dictionary[0].unit.decision_word0[5]``, fed the
``scan_out`` port through a buffer that repair had also given a functional
load (the flop's own enable feedback).  The reorder followed the port back
through that buffer and moved its input to the new last flop, so the
feedback came from ``read_gather.bank[2].data[91]``.  The scan shift
simulation cannot see this, since every chain still shifts.  The reorder now
follows the port back only through buffers that feed it alone (commit
057b212); that version has not yet run.

Hold repair on the routed database, ``eco-1``
=============================================

A scratch script tried the hold repair on the ``route-1`` database with the
extraction read back at both corners, inside an incremental global route so
that only the changed nets would be routed again.  It found 4,786 endpoints
below its 5 ps margin (-52.1 ps, -73.7 ns) and was stopped after about 10 minutes
without finishing its first pass: a stack sample again showed ``RepairHold::makeHoldDelay``
rerunning the global router over the whole grid.  A hold repair of this size
needs the tree balanced first, so that far fewer endpoints miss, or a repair
outside the incremental window with the touched nets routed again after it.
The script is not part of the flow.
