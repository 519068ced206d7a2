====
Runs
====

Each row is one run of the flow or of the sign-off command.  WNS and TNS are
setup slack at the slow corner (SS, 0.63 V, 100 C) in mode ``func``, with 5%
OCV (10% on the macros) and 30 ps of setup uncertainty.  Hold is the worst
hold slack at the corners that the run timed.  The records named in the last
column give the reports and the reasoning.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - NUM_DICT
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``synth-sweep``
     - 9aaeaad
     - 3 to 6
     - synthesis
     -
     -
     -
     -
     -
     - 24,537 to 27,360 (cells and macros)
     - trial-netlist
   * - ``grt-0``
     - before 8817070
     - 3
     - global route, no repair after it
     - -711
     - -88.8
     -
     - 0
     -
     - 26,672
     - trial-netlist
   * - ``place-1``
     - a0348e4
     - 3
     - placement with timing repair
     - +0.8
     - 0
     -
     -
     -
     - 26,671
     - trial-netlist
   * - ``place-2``
     - 9aaeaad
     - 3
     - placement with timing repair
     - +7.5
     - 0
     -
     -
     -
     - 26,671
     - trial-netlist
   * - ``place-4``
     - b11ebaa
     - 3
     - placement, stitched chains, fenced capture registers
     - +0.9
     - 0
     -
     -
     -
     - 26,788
     - trial-netlist
   * - ``function-1``
     - e15efe4
     - 3
     - RTL bench and mutants
     -
     -
     -
     -
     -
     -
     - trial-netlist
   * - ``scan-sim-1``
     - b11ebaa
     - 3
     - scan shift simulation of the ``place-4`` netlist
     -
     -
     -
     -
     -
     -
     - trial-netlist
   * - ``function-2``
     - 0486c34
     - 3
     - RTL bench (eleven runs) and mutants
     -
     -
     -
     -
     -
     -
     - trial-netlist
   * - ``cts-1``
     - 6b6f48e
     - 3
     - clock tree, setup and hold repair
     - -32.0
     - -0.056
     - -269
     -
     -
     - 28,615
     - clock-tree

   * - ``cts-2``
     - 5fd4d31
     - 3
     - clock tree with lite_clk delay chain
     - -32.0
     - -0.056
     - -38.8
     -
     -
     - about 28,600
     - clock-tree

   * - ``grt-1``
     - 5fd4d31
     - 3
     - global route after cts-1, setup repair
     - -21.2
     - -0.027
     - hold repair not finished
     - 0
     -
     -
     - clock-tree
   * - ``scan-sim-2``
     - a11e7a1
     - 3
     - scan shift simulation of the placed netlist, lite_clk flops at chain ends
     -
     -
     -
     -
     -
     -
     - first-pass
   * - ``function-3``
     - a11e7a1
     - 3
     - RTL bench, mutants and coverage
     -
     -
     -
     -
     -
     -
     - first-pass
   * - ``cts-3``
     - bdb383c
     - 3
     - clock tree, chains in tree order, setup and hold repair
     - -0.95
     - -0.001
     - +5.5
     -
     -
     - 27,985
     - first-pass
   * - ``grt-2``
     - bdb383c
     - 3
     - global route on cts-3, repair stopped after 45 minutes
     - -196.6 before repair
     - -6.98
     - -41.1, not repaired
     - 0
     -
     -
     - first-pass
   * - ``route-1``
     - bdb383c, scratch variant
     - 3
     - detailed route of grt-2 with no repair after global route, fill, GDS
     - -269.9
     - -53.0
     - -52.1
     - 0
     - 0 (router)
     - 28,233
     - first-pass
   * - ``signoff-1``
     - bdb383c, scratch variant
     - 3
     - whole sign-off of route-1, both modes, SS, TT, FF
     - -269.9
     - -53.0
     - -52.1 (FF)
     -
     - pass
     - 28,233
     - first-pass
   * - ``function-4``
     - 32a017f
     - 3
     - RTL bench, mutants and coverage of the frozen RTL
     -
     -
     -
     -
     -
     -
     - first-pass
   * - ``place-5``
     - 32a017f
     - 3
     - placement of the frozen RTL
     - -1.7
     - -0.002
     - +31.0
     -
     -
     - 26,897
     - first-pass
   * - ``cts-4``
     - 149b29e
     - 3
     - clock tree, setup repaired with 20 ps of margin
     - +19.5
     - 0
     - +5.0
     -
     -
     - 28,235
     - first-pass
   * - ``grt-3``
     - 9034fab
     - 3
     - global route on cts-4, setup and slew repair only
     - -162.0 (scan_out[10])
     - -0.162
     - -76.1, not repaired
     - 0
     -
     - 28,539
     - first-pass
   * - ``structure-1``
     - 9034fab
     - 3
     - structure check alone on the route-1 netlist, with the listed AXI4-Lite ports
     -
     -
     -
     -
     -
     -
     - first-pass
   * - ``eco-1``
     - 86c05b4, scratch script
     - 3
     - hold repair on the route-1 database, stopped after about 10 minutes in its first pass
     -
     -
     - -52.1 before repair
     -
     -
     -
     - first-pass
   * - ``grt-4``
     - 057b212
     - 3
     - tree (with the fixed chain reorder) and global route of the frozen RTL; detailed route started, not finished in this session
     - -162.0 (scan_out[10])
     - -0.162
     - -76.1, not repaired
     - 0
     -
     - 28,539
     - first-pass
   * - ``clean-1``
     - 6f47f7a
     - 3
     - ``make signoff`` from a clean clone, through detailed route, fill and GDS
     - -78.0
     - -1.50
     - -42.5
     - 0
     - 0
     - 28,549
     - clean-pass
   * - ``signoff-2``
     - 6f47f7a
     - 3
     - the whole sign-off command on ``clean-1``: SIGNOFF FAIL, 19 passed
     - -78.0
     - -1.50
     - -42.5 (FF), -33.7 (SS)
     -
     - 0
     - 28,549
     - clean-pass
   * - ``scan-sim-3``
     - 6f47f7a, fixed script
     - 3
     - scan shift simulation of the ``clean-1`` final netlist, and its cut case
     -
     -
     -
     -
     -
     -
     - clean-pass
   * - ``eco-2``
     - 53bea70 working tree, scratch
     - 3
     - repair stage on the route-1 database; detailed route with the untouched wires kept, stopped at 1.84 million violations
     - -269.9 before repair
     - -53.0 before repair
     - -52.1 before repair
     - 0
     -
     -
     - clean-pass
   * - ``eco-bad-1``
     - 53bea70 working tree, scratch
     - 3
     - failing case of the repair stage's parasitics check on the route-1 database: the check did not trip
     -
     -
     -
     -
     -
     -
     - clean-pass
   * - ``eco-3``
     - 89ad1b2
     - 3
     - repair stage through make on the ``clean-1`` route database, full detailed route again
     - -40.3
     - -0.286
     - -1.65
     - 0
     - 0
     - 29,002
     - clean-pass
   * - ``signoff-eco-3``
     - 89ad1b2
     - 3
     - sign-off ``--only slack,electrical,clocks`` on the ``eco-3`` layout: SIGNOFF PARTIAL
     - -40.3
     - -0.286
     - -1.7 (FF)
     -
     -
     - 29,002
     - clean-pass
   * - ``views-1``
     - 0557377 working tree
     - 3
     - ``make views`` on the final database of ``eco-3`` (outline 321.84 x 163.08 um), timing models at SS, TT and FF
     - -40.3
     -
     - -1.3 (FF)
     -
     -
     - 29,002
     - handoff
   * - ``accept-1``
     - 0557377 working tree
     - 3
     - ``make accept`` and ``make accept-bad`` on the ``views-1`` abstract and netlist: outline FAIL (earlier outline), every pin item passed, both failing cases failed
     -
     -
     -
     -
     -
     -
     - handoff
   * - ``accept-2``
     - 0557377 working tree
     - 3
     - acceptance script on an abstract of the floorplan database at the frozen outline (324.00 x 162.00 um), and reading of its grid database: outline and every pin item passed
     -
     -
     -
     -
     -
     -
     - handoff
   * - ``throughput-1``
     - 0557377 working tree
     - 3 to 6
     - ``make throughput`` and ``make throughput-bad``: sustained workload and all-miss run on the RTL at each ``NUM_DICT``, 500.0 M records/s in all eight runs
     -
     -
     -
     -
     -
     -
     - throughput
   * - ``ready-drop-1``
     - 0557377 working tree
     - 3
     - ``make ready-drop`` and ``make ready-drop-bad``: a one-cycle ready drop at every header and data beat position of a flush on the RTL; the failing case failed
     -
     -
     -
     -
     -
     -
     - ready-drop
   * - ``function-5``
     - 0557377 working tree
     - 3
     - RTL bench with twelve runs (``signoff --only bench``): pass
     -
     -
     -
     -
     -
     -
     - ready-drop
   * - ``function-6``
     - e335c7d working tree
     - 3
     - lock, design, bench, mutants and coverage on the read gather change: pass, one mutant survives as before
     -
     -
     -
     -
     -
     -
     - leaf-tree
   * - ``place-7``
     - 837b3f6
     - 3
     - placement at the 2:1 die, read gather change; 52.45% starting utilization
     - +1.0
     - 0
     - +26.7
     -
     -
     -
     - leaf-tree
   * - ``cts-5``
     - 837b3f6
     - 3
     - leaf-cell clock tree, 4,810 hold buffers
     - +20.2
     - 0
     - +6.2
     -
     -
     - 27,953 (55%)
     - leaf-tree
   * - ``grt-5``
     - 837b3f6
     - 3
     - global route on cts-5, setup and slew repair only
     - -56.5
     - -0.337
     - -37.4, not repaired
     - 0
     -
     - 28,290 (56%)
     - leaf-tree
   * - ``eco-bad-2``
     - 58b00d0 working tree, scratch
     - 3
     - failing case of the repair stage's extraction check on the ``clean-1`` route database: all 111 untouched sample nets changed, the stage stopped
     -
     -
     -
     -
     -
     -
     - leaf-tree
   * - ``route-2``
     - 837b3f6
     - 3
     - detailed route of grt-5, six passes, extracted timing
     - -112.5
     - -4.36
     - -79.7
     - 0
     - 0
     - 28,290 (56%)
     - leaf-tree
   * - ``signoff-route-2``
     - 837b3f6
     - 3
     - sign-off ``--only slack,electrical,clocks`` on the route-2 layout: SIGNOFF PARTIAL, 25 minutes
     - -112.5
     - -4.36
     - -64.0 (FF)
     -
     -
     - 28,290 (56%)
     - leaf-tree
   * - ``eco-4``
     - 837b3f6
     - 3
     - repair stage on the route-2 database: extraction check passed (0 of 111 sample nets changed), slew repair inserted 519 buffers, setup repair stopped on GRT-0703 at its first move
     - -78.0 after slew repair
     -
     -
     -
     -
     -
     - leaf-tree
   * - ``paths-1``
     - 3f3f45e working tree
     - 3
     - path report script, mode ``func`` at FF, on the final database and extraction of ``eco-3``: worst hold -1.7 ps, live map to core map
     -
     -
     - -1.7 (FF)
     -
     -
     -
     - leaf-tree
   * - ``eco-5``
     - 6bedf98 working tree, scratch
     - 3
     - the repair stage without the incremental global route, stopped after setup repair, on the route-2 database
     - +5.5 (placement estimate on changed nets)
     -
     -
     -
     -
     -
     - leaf-tree
   * - ``clock-slew-1``
     - 9f42be3 script
     - 3
     - clock pin slew at TT by leaf cell, route-2 database with the sign-off's TT extraction; 4,220 pins over 60 ps, 4,095 on ICGx2 copies with 19 to 24 registers
     - -
     - -
     - -
     - -
     - -
     - -
     - leaf-sizing
   * - ``cts-6``
     - 9f42be3
     - 3
     - clock tree, leaf cells sized by load, port buffers on both clocks; lite_clk 7.0 ps late at SS, 24.9 early at FF; 3,810 hold buffers
     - -20.4
     - -0.14
     - +5.6
     - -
     - -
     - 27,917
     - leaf-sizing
   * - ``grt-6``
     - 9f42be3
     - 3
     - global route, with slew and capacitance margins in its repair
     - -74.3
     - -0.27
     - -24.3 (unrepaired)
     - 0
     - -
     - 28,353
     - leaf-sizing
   * - ``route-3``
     - 9f42be3
     - 3
     - detailed route, 0 violations after seven passes, 1,101,106 um
     - -106.0
     - -3.69
     - -30.7
     - 0
     - 0 (router)
     - 28,353
     - leaf-sizing
   * - ``clock-slew-2``
     - 9f42be3
     - 3
     - clock pin slew at TT by leaf cell on route-3 with its own extraction: 33 pins over 60 ps, on BUFx4 leaves with 7 to 12 pins
     - -
     - -
     - -
     - -
     - -
     - -
     - leaf-sizing
   * - ``eco-6``
     - 9f42be3 working tree, scratch
     - 3
     - repair stage on route-2 with the incremental window and without buffer removal; setup repair stopped after 25 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - leaf-sizing
   * - ``eco-7``
     - 9f42be3 working tree, scratch
     - 3
     - repair stage on route-2 without the window: every cell taken for new, every wire removed (variable clash); not routed
     - +5.5 (estimate)
     - -
     - +5.0 (estimate)
     - -
     - -
     - -
     - leaf-sizing
   * - ``eco-8``
     - 9f42be3 working tree, scratch
     - 3
     - repair stage on route-2 with lite_clk stages connected by hand: EST-0104 at the slew repair
     - -
     - -
     - -
     - -
     - -
     - -
     - leaf-sizing
   * - ``eco-9``
     - 9f42be3 working tree, scratch
     - 3
     - repair stage on route-2, 1,660 new cells; route with kept wires crashed (checkConnectivity break on a port net)
     - +5.5 (estimate)
     - -
     - +5.0 (estimate)
     - -
     - -
     - -
     - leaf-sizing
   * - ``eco-10``
     - 9f42be3 working tree
     - 3
     - repair stage on route-3 with leaf resizing ahead of extraction: stopped by ODB-0390 (a kept wire shorts the new BUFx8)
     - -
     - -
     - -
     - -
     - -
     - -
     - leaf-sizing
   * - ``eco-11``
     - 9f42be3
     - 3
     - repair stage on route-3: 847 new cells, 108 resized, 1,943 nets to route; route with kept wires crashed (segmentation fault)
     - +5.0 (estimate)
     - -
     - +5.0 (estimate)
     - -
     - -
     - -
     - leaf-sizing
   * - ``signoff-route-3``
     - 9f42be3
     - 3
     - sign-off --only slack,electrical,clocks on the route-3 layout before the repair stage: SIGNOFF PARTIAL, 26 minutes; 59 slew pins at SS, 33 clock pins over 60 ps at TT, port skew passes
     - -106.0
     - -3.64
     - -29.2 (FF)
     - -
     - -
     - -
     - leaf-sizing
   * - ``eco-12``
     - f9328f6
     - 3
     - repair stage on route-3 with a full detailed route: 0 violations; own extraction
     - -65.8
     - -2.15
     - -16.1
     - -
     - 0 (router)
     - -
     - leaf-sizing
   * - ``cts-7``
     - 6fb0cf7
     - 3
     - clock tree from an empty build folder, BUFx4 leaves only up to 6 pins; lite_clk 7.5 ps late at SS, 24.6 early at FF; 3,743 hold buffers
     - +7.4
     - 0
     - +7.5
     - -
     - -
     - 27,916
     - repair-passes
   * - ``grt-7``
     - 6fb0cf7
     - 3
     - global route, repair on the router's own figures read back (setup to +30 ps, hold to +15 ps at SS/TT/FF on its figures), first guides kept for 90,552 nets; figures on the saved guides
     - -101.6
     - -1.60
     - -19.7
     - 0
     - -
     - 28,522
     - repair-passes
   * - ``route-4``
     - 6fb0cf7
     - 3
     - detailed route at 14 threads, 0 violations, 1,101,305 um, 60 minutes, 22.4 GB peak; own extraction
     - -183.5
     - -9.74
     - -27.5
     - 0
     - 0 (router)
     - 28,522
     - repair-passes
   * - ``eco-test-1``
     - 6fb0cf7 working tree, scratch
     - 3
     - both repair passes in one session on the grt-7 database, global route estimate for the extraction; the second pass's slew repair estimated the first pass's nets from placement again
     - +12.8 (second pass, read)
     - 0
     - -48.8 (second pass, read)
     - -
     - -
     - -
     - repair-passes
   * - ``eco-13``
     - 6fb0cf7
     - 3
     - repair stage on route-4, two passes (1,074 new cells, 120 resized), guides of unchanged nets kept, full detailed route: 0 violations, 1,103,255 um; own extraction
     - -74.8
     - -3.56
     - +1.75
     - -
     - 0 (router)
     - 28,617
     - repair-passes
   * - ``eco-bad-3``
     - 6fb0cf7
     - 3
     - the repair stage's failing case on route-4: 109 of 112 untouched sample nets changed, the stage stopped (the Makefile's grep read the wrong file and is fixed in c741a17)
     - -
     - -
     - -
     - -
     - -
     - -
     - repair-passes
   * - ``paths-2``
     - c741a17
     - 3
     - make paths on the eco-13 final database: func at SS and FF; shift stopped at its constraint check (12,995 unconstrained endpoints)
     - -74.8
     - -
     - +1.7 (FF)
     - -
     - -
     - -
     - repair-passes
   * - ``views-2``, ``accept-3``
     - c741a17
     - 3
     - make views and make accept on the eco-13 final database: ten views written in 13.6 minutes at three threads; the abstract and netlist accepted against the frozen outline and pin list (all items passed)
     - -
     - -
     - -
     - -
     - -
     - -
     - repair-passes
   * - ``signoff-eco-13``
     - c741a17
     - 3
     - sign-off of the eco-13 layout, cut off during the drop analysis by a machine shutdown, no verdict line; slack and electrical open, 15 checks passed before the cut
     - -74.8
     - -3.56
     - +1.7 (FF)
     - -
     - pass
     - 28,617
     - repair-passes
   * - ``eco-14``
     - cf0743b
     - 3
     - make route eco from an empty build folder: cts-7, grt-7 and route-4 repeated to the digit; the repair stage kept the routed guides of the resized cells' nets (369) and read them on the extraction; full detailed route 0 violations; own extraction; both changes taken out again (eae6de9)
     - -86.7
     - -3.72
     - +3.68
     - 0
     - 0 (router)
     - 28,617
     - repair-passes
   * - ``paths-3``
     - cf0743b
     - 3
     - make paths on the eco-14 final database: func and shift at SS and FF, shift with scan_en free (5155a63)
     - -86.7
     - -
     - +3.7 (FF)
     - -
     - -
     - -
     - repair-passes
   * - ``signoff-eco-14``
     - eae6de9 tree, eco-14 layout
     - 3
     - signoff run --only clocks,slack,electrical on the eco-14 layout: slack open (setup -86.7 ps at SS, 140 of 39,831 endpoints, 3.711 ns in all; hold met), electrical open (6 pins over the slew limit at SS, 3 at TT, 1 at FF; _099786_/Y 25.6 to 25.8 fF); clocks had not reported when the run was stopped
     - -86.7
     - -3.71
     - met
     - -
     - -
     - 28,617
     - repair-passes
   * - ``clock-diag-1``
     - 2996661 tree, cts-7 and eco-14 databases
     - 3
     - make clock-leaves on the tree stage's database (its own estimate) and the eco-14 final database (SS extraction): leaf inputs of clk spread 59.5 ps on the estimate and 130.8 ps routed; the root buffer's net routed over 145 um on M2 to M7
     - -
     - -
     - -
     - -
     - -
     - -
     - tree-skew
   * - ``eco-15``
     - 2996661
     - 3
     - both repair passes at 7 threads on route-4 (limit buffers on two nets in the first pass, none in the second; second pass read setup +10.2 ps, hold -52.0 ps on its figures); a detailed route keeping 101,368 untouched wires counted 3,312,983 violations at 60% of its first pass and was stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - repair-passes
   * - ``clock-exp-1``
     - 2996661 with a trial tree stage
     - 3
     - tree stage with sink clusters of at most 6 leaf cells within 20 um, and its global route stage, at 6 threads on the cts-7 placement: skew within clk 84.2 ps on the tree stage's estimate (91.9 on cts-7), 4,268 hold buffers there (3,743), leaf inputs spread 134.0 ps on the first global route (93.1 on grt-7); not routed, not kept
     - -150.1 (first global route)
     - -4.63
     - -65.4 (first global route)
     - 0
     - -
     - -
     - tree-skew
   * - ``clean-2``
     - 2996661 (release 1.0)
     - 3
     - make signoff from a clean clone with an empty build folder and HOME: cts-7, grt-7 and route-4 repeated to the digit; repair stage with limit buffers on two nets, full detailed route 0 violations, 1,103,286 um; own extraction; then the own steps of make signoff
     - -82.1
     - -4.20
     - +5.72
     - 0
     - 0 (router)
     - 28,617
     - release-1
   * - ``signoff-clean-2``
     - 2996661 (release 1.0)
     - 3
     - signoff run -j 8 inside make signoff: SIGNOFF OPEN, 25 passed; open slack (-82.1 ps, 154 endpoints, 4.201 ns), clocks (port register skew 64.5 ps at SS, clock slew 76.6 ps at TT on 25 pins), electrical (3 pins at SS on one net, capacitance met), record; drop 1.43%, power 105.8 mW
     - -82.1
     - -4.20
     - +5.7 (FF)
     - -
     - pass
     - 28,617
     - release-1
   * - ``vt-1``
     - 8cacbe8 stage on the ``clean-2`` repair database (2996661)
     - 3
     - threshold swap stage (trials ``vttest`` to ``vttest4``, the last at 8cacbe8): port registers on clk spread from 73.5 to 46.2 ps on the stage's derated figures with five clock cells SLVT; setup from -82.13 to +6.38 ps at SS with 1,022 cells swapped, hold unchanged; not signed off
     - +6.4
     - 0
     - +5.72
     - -
     - -
     - 28,617
     - threshold-swap
   * - ``eco-16``
     - 505761e, on the ``clean-2`` route database
     - 3
     - repair stage with the memory clock leaves as BUFx16f and buffers at weak drivers of new nets longer than 30 um (617 new, 125 resized in the first pass, 46 hold buffers in the second); full detailed route 0 violations, 1,101,711 um; one pin at 324.4 ps of slew
     - -83.6
     - -4.88
     - -3.17 (FF)
     - 0
     - 0 (router)
     - 28,591
     - threshold-swap
   * - ``vt-2``
     - 912fcdb stage on ``eco-16``
     - 3
     - threshold swap: five clock cells above a late port register, 1,083 cells to SLVT on setup paths and one limit driver, 19 cells to RVT on hold paths; no wire changed; SLVT 9.8%
     - +6.0
     - 0
     - +2.23 (FF)
     - -
     - 0 (router)
     - 28,591
     - threshold-swap
   * - ``signoff-vt-2``
     - 29f9c1a, ``vt-2`` layout
     - 3
     - signoff run -j 8 --record: SIGNOFF PASS, 28 passed, record written (runs/signoff.csv); port register skew 46.9 ps at FF, clock slew 58.0 ps at TT, drop 1.37%, power 105.8 mW; the own steps of make signoff on the same database passed, run one by one
     - +6.0
     - 0
     - +2.2 (FF)
     - -
     - pass
     - 28,591
     - threshold-swap
   * - ``clean-3``
     - 42fc50c (release 2.0)
     - 3
     - make THREADS=8 SIGNOFF_ARGS=--release signoff from a clean clone, empty build folder and HOME: every stage repeated cts-7, grt-7, route-4, eco-16 and vt-2 to the digit; every own step of make signoff passed, 0 step(s) failed
     - +6.0
     - 0
     - +2.2 (FF)
     - 0
     - pass
     - 28,591
     - release-2
   * - ``signoff-clean-3``
     - 42fc50c, ``clean-3`` layout
     - 3
     - signoff run -j 8 --release in make signoff: SIGNOFF PASS, 29 passed, the record check comparing 16 figures with runs/signoff.csv, each equal; 275 of 277 items as in signoff-vt-2 (two name the build folder); 6,686 s
     - +6.0
     - 0
     - +2.2 (FF)
     - -
     - pass
     - 28,591
     - release-2
   * - ``clock-exp-2``
     - 42fc50c with one line added to a scratch copy of the global route stage
     - 3
     - global route stage with M5 and M6 (the clock layers) at full capacity, the other signal layers at 0.25 as before, at 2 threads on the clean-2 tree stage database, and the route stage's reports before detailed routing: skew within clk 93.2 ps at SS (143.4 on grt-7), registers of clk 361.9 to 455.1 ps (387.3 to 530.8), 6,429 hold buffers (6,764), root clock net without its 34 um detour, global route 2.5 minutes (18.6); then routed at 6 threads: 0 router violations, 1,040,332 um, setup -78.0 ps and hold -3.2 ps extracted (route-4: -183.5, -27.5), skew within clk 110.3 ps at SS (157.4); not repaired or signed off, not kept
     - +22.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - -
     - 28,460
     - tree-skew
   * - ``hold-classes-r20``
     - df7a924, on the ``clean-3`` layout
     - 3
     - make hold-classes on the final database of release 2.0 and its own extraction: 7,194 hold buffers, all BUFx2 RVT; 2,872 at bank inputs, 393 at way inputs, 166 lite_clk to clk, 16 clk to lite_clk, 1,420 at input ports, 1,385 at scan data inputs, 941 at functional data inputs, 1 other; the diagnosis stops on a database without hold buffers, a missing extraction and an untraceable buffer (hold-classes-bad-1 to -3)
     - -
     - -
     - +2.2 (FF)
     - -
     - -
     - -
     - hold-buffers
   * - ``grt-e1``
     - df7a924 with the RVT delay cells freed for the global route stage's hold repair
     - 3
     - global route stage at 4 threads on the cts-7 tree stage database, M5 and M6 at full capacity; hold repair with HB4xp67 RVT at a 15 ps margin: 2,138 endpoints short, 2,126 hold buffers added to the tree stage's 3,744 BUFx2 (5,870 in all, against 6,429 in clock-exp-2)
     - +20.7 (global route)
     - 0
     - +11.0 (global route)
     - 0
     - -
     - 28,481
     - hold-buffers
   * - ``grt-e2``
     - as grt-e1, without the tree stage's hold repair and at a 10 ps margin
     - 3
     - tree stage and global route stage at 4 threads on the cts-7 placement: hold -38.9 ps before the repair, 1,933 endpoints short, 1,969 hold buffers in all (1,965 HB4xp67 RVT); skew within clk 99.8 ps at SS on the guides
     - +23.9 (global route)
     - 0
     - +5.8 (global route)
     - 0
     - -
     - 28,198
     - hold-buffers
   * - ``eco-c1``
     - df7a924 with the repair stage's shift pass and a detailed route of the changed nets only
     - 3
     - repair stage on the clock-exp-2 routed database at 4 threads: first pass 253 new and 115 resized cells from setup -78.0 ps, second pass 103 hold buffers, shift pass 4 hold buffers (shift hold -74.1 ps at SS on scan_en to a scan enable pin); detailed route of the 564 changed nets with 101,546 wires kept: 4,133,997 violations at 90% of the first pass and 24 GB, stopped; the repair stage keeps its full route
     - -78.0 (start)
     - -
     - -
     - -
     - stopped
     - -
     - repair-routing
   * - ``shift-check-bad-1``
     - as eco-c1
     - 3
     - make's shift check (flow/shift_check.tcl) on the clock-exp-2 routed database before its repair: shift hold -51.5 ps at SS, -27.6 at TT, -22.5 at FF; the check failed as it must
     - -
     - -
     - -22.5 (FF, shift)
     - -
     - -
     - -
     - repair-routing
   * - ``tree-a1``, ``tree-a2``
     - df7a924 with the flow's own tree builder
     - 3
     - tree stage and global route stage at 4 threads: skew within clk 78.3 ps at SS at the tree stage and 65.7 on the global route guides (tree-a2), latest register 438.1 ps, lite_clk -2.8 / -9.4 ps from clk at SS / FF, 613 clock buffers, 6,414 hold buffers; not routed
     - +19.0 (global route)
     - 0
     - +8.1 (global route)
     - 0
     - -
     - -
     - tree-2
   * - ``tree-b1`` to ``tree-b4``
     - df7a924 with the tool's tree builder, BUFx16f tree, leaf and cluster sizing
     - 3
     - tree stage and global route stage at 4 threads: skew within clk 63.5 ps at SS at the tree stage and 63.0 on the global route guides (tree-b4), registers 335.1 to 398.1 ps, lite_clk +13.0 / +9.9 ps from clk at SS / FF, 239 clock buffers, 5,863 hold buffers; not routed; the flow takes this tree
     - +23.4 (global route)
     - 0
     - +8.6 (global route)
     - 0
     - -
     - 28,377
     - tree-2
   * - ``grt-f1``
     - the flow with attempt B's tree and the new hold repair
     - 3
     - tree stage (repeats tree-b4, no hold buffer) and global route stage at 4 threads: skew within clk 85.1 ps at SS on the guides, registers 336.3 to 421.4 ps (bank 4's capture registers latest), lite_clk +9.7 / +7.9 ps, 1,762 hold buffers in all, 1,219,214 um after the repair's global route
     - see tree-2
     - 0
     - see tree-2
     - 0
     - -
     - -
     - tree-2
   * - ``tree-c1`` to ``tree-c6``
     - 887a039 with a branch of its own for the south band and cluster sizing in rounds
     - 3
     - tree stage and global route stage at 4 threads: skew within clk 53.7 ps at SS at the tree stage and 59.4 on the global route guides (tree-c5), registers 335.1 to 394.5 ps, lite_clk +2.9 / -2.2 ps from clk at SS / FF, 298 clock buffers; not routed
     - +27.0 (global route)
     - 0
     - +9.5 (global route)
     - 0
     - -
     - -
     - tree-2
   * - ``grt-g1``
     - the flow with attempt C's tree
     - 3
     - tree stage (repeats tree-c5) and global route stage at 4 threads: skew within clk 59.4 ps at SS and 33.7 at FF on the guides, registers 334.6 to 394.0 ps, lite_clk +2.9 / -2.1 ps, 1,572 hold buffers in all, 1,222,208 um after the repair's global route
     - +21.8 (global route)
     - 0
     - +4.1 (global route)
     - 0
     - -
     - 28,167
     - tree-2
   * - ``route-f1``
     - the flow with attempt B's tree, grt-f1
     - 3
     - detailed route at 10 threads, 1 hour 34 minutes, 0 violations after 10 passes, 1,037,290 um: skew within clk 82.4 ps at SS, registers 340.8 to 423.2 ps, lite_clk 45.2 ps early at SS and 27.5 at FF on the flow's extraction
     - -66.9
     - 2.22
     - -29.8
     - 0
     - 0 violations
     - 28,133
     - tree-2
   * - ``eco-f1``
     - the flow with attempt B's tree, route-f1
     - 3
     - repair stage passes at 8 threads, 26 minutes: a lite_clk delay stage (39.8 to 6.8 ps early at SS), 441 new and 280 resized cells in the first pass, 15 hold buffers in the second, 2 in the shift pass; not routed again, swapped or signed off
     - -66.8 (start), +11.2 (second pass)
     - -
     - -29.3 (start)
     - -
     - -
     - -
     - repair-routing
   * - ``eco-x1``
     - 10f2f47 with a detailed route of the listed nets only, the kept nets without guides
     - 3
     - detailed route of eco-f1's repair at 4 threads, beside route-g1: the wires of the 1,446 nets that the three passes listed removed (764 had wires), 96,422 nets' wires kept and their 977,846 guides removed; pin access 24 minutes; memory 18 GB early in the first pass (the full route beside it: 13.6 GB at 20%), stopped; the repair stage keeps its full route
     - -
     - -
     - -
     - -
     - stopped
     - -
     - repair-routing
   * - ``route-g1``
     - 10f2f47 (the flow with attempt C's tree), grt-g1
     - 3
     - detailed route at 14 threads, 65 minutes, 0 violations after 10 passes, 1,040,714 um, 21.5 GB peak: skew within clk 65.0 ps at SS and 35.8 at FF, registers 321.5 to 386.5 ps, lite_clk 35.3 ps early at SS and 23.1 at FF on the flow's extraction
     - -32.4
     - 0.55
     - -12.5
     - 0
     - 0 violations
     - -
     - tree-2
   * - ``eco-g1``
     - 10f2f47, route-g1
     - 3
     - repair stage: lite_clk delay stage (BUFx2), 314 new and 147 resized cells in the first pass (75 hold buffers), 3 hold buffers in the second, 1 in the shift pass (901, 70 and 18 nets with new guides); full detailed route at 14 threads, 67 minutes, 0 violations after 13 passes, 1,041,302 um; skew within clk 68.4 ps at SS, lite_clk 9.6 / 12.7 ps early at SS / FF
     - -7.4
     - 0.013
     - +6.2
     - 0
     - 0 violations
     - -
     - flow-2-1
   * - ``vt-g1``
     - 10f2f47, eco-g1
     - 3
     - threshold swap: 127 cells, SLVT 9.3%; shift check met; stream; the own steps of make signoff beside the command (41 minutes), each passed
     - +22.1
     - 0
     - +6.2
     - -
     - -
     - 14,510 (own final check)
     - flow-2-1
   * - ``signoff-g1``
     - 12ca6f7, vt-g1
     - 3
     - make signoff SIGNOFF_ARGS="--release --record": the command stopped at once (SIGNOFF ERROR: --record takes a run of its own)
     - -
     - -
     - -
     - -
     - -
     - -
     - flow-2-1
   * - ``vt-c1``
     - c01e9e3 (threshold swap with the clock balance step), eco-g1's database, 6 threads
     - 3
     - 26 clock cells changed for skew, 3 for lite_clk, 177 cells in all: skew within clk 49.4 ps at SS and 31.2 at FF, registers 335.9 to 385.3 ps, lite_clk +7.9 / -7.9 ps at SS / FF; SLVT 9.3%; shift check met; stream
     - +22.1
     - 0
     - +6.2
     - -
     - -
     - 14,510 (own final check)
     - flow-2-1
   * - ``hold-classes-c1``
     - c01e9e3, vt-c1
     - 3
     - hold buffers by class: 1,691 in all (716 at bank inputs, 551 at input ports, 289 between registers of one clock)
     - -
     - -
     - +6.1 (FF)
     - -
     - -
     - -
     - hold-buffers
   * - ``signoff-c1``
     - c01e9e3, vt-c1
     - 3
     - signoff run --only clocks,slack,electrical at 4 cores: slack and electrical passed; stopped before the clocks check ended, for signoff-c2
     - +22.1
     - -
     - +6.1 (FF)
     - -
     - -
     - -
     - flow-2-1
   * - ``signoff-c2``
     - c01e9e3, vt-c1
     - 3
     - signoff run -j 11 --record: 22 checks passed (among them drc, lvs, equiv, power, ir, electrical, parasitics, slack, corners); stopped unfinished after 101 minutes at the end of the working session with clocks and routing still running; no record written
     - +22.1
     - 0
     - +6.1 (FF)
     - -
     - 0 (113 windows)
     - -
     - flow-2-1
   * - ``hold-count-1``
     - 12ca6f7, eco-g1's build
     - 3
     - cells named hold in each database: 1,572 after global and detailed route, 1,647, 1,682 and 1,691 after the three repair passes, 1,691 streamed
     - -
     - -
     - -
     - -
     - -
     - -
     - hold-buffers
   * - ``signoff-rec-1``
     - 71ed1c5, vt-c1
     - 3
     - signoff run --only placement,routing,power,slack,constrained,exceptions,clocks,electrical --record: 8 checks passed, runs/signoff.csv renewed (cell area 14,509.9 um², wire 1,041,302 um, power 104.76 mW); clock slew 52.9 ps at TT, port register skew 14.8 ps
     - +22.1
     - 0
     - +6.1 (FF)
     - -
     - 0 (router)
     - 14,510
     - flow-2-1
   * - ``clean-4``
     - 71ed1c5 fast-forwarded to fa00a4e
     - 3
     - make THREADS=8 SIGNOFF_ARGS=--release signoff from a clean clone, empty build folder and HOME: every stage repeated the scratch runs' reports (grt-g1, route-g1, eco-g1, vt-c1); every own step of make signoff passed; the target failed on the sign-off command (350.2 minutes)
     - +22.1
     - 0
     - +6.1 (FF)
     - 0
     - 0 (router)
     - 14,510
     - release-2-1
   * - ``signoff-clean-4``
     - fa00a4e
     - 3
     - signoff run -j 12 --release: SIGNOFF FAIL, 28 passed, failed: mutants (the bench did not start: Text file busy); record 18 of 18 passed; clock slew 52.9 ps, port register skew 14.8 ps, power 104.8 mW
     - +22.1
     - 0
     - +6.1 (FF)
     - -
     - 0 (113 windows)
     - 14,509.9
     - release-2-1
   * - ``signoff-mut-1``
     - fa00a4e, clean-4's build
     - 3
     - signoff run -j 12 --only mutants: passed, 2 of 2 items (279 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - release-2-1
   * - ``signoff-clean-4b``
     - fa00a4e, clean-4's clone and build
     - 3
     - make THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release signoff given again: no stage ran; signoff run -j 7 --release: SIGNOFF PASS, 29 passed, mutants 2 of 2, record 18 of 18, the same line of figures as signoff-clean-4; every own step passed (109.0 minutes)
     - +22.1
     - 0
     - +6.1 (FF)
     - -
     - 0 (113 windows)
     - 14,509.9
     - release-2-1
   * - ``clean-5``
     - afd7013
     - 3
     - make THREADS=8 SIGNOFF_ARGS=--release signoff from a clean clone, empty build folder and HOME: every stage ran, final.def the same as clean-4's; signoff-clean-5 (-j 12 --release): SIGNOFF PASS, 29 passed, mutants 2 of 2, record 18 of 18, the same line of figures; every own step passed (338.8 minutes)
     - +22.1
     - 0
     - +6.1 (FF)
     - 0
     - 0 (router); 0 (113 windows)
     - 14,509.9
     - release-2-1
   * - ``function-7``
     - 830a0a5 tree (the split write, the eight-beat FIFO and the new tests)
     - 3
     - signoff run -j 4 --only lock,design,bench,mutants,coverage: 5 passed, bench 16 of 16, coverage 100% of 520 lines and 224 branches, mutants 29 of 30 (the equivalent survivor in the reserve) and 20 of 20 in control; on release 2.1's RTL lite, reset_lite, reserve and reserve_close fail
     - -
     - -
     - -
     - -
     - -
     - -
     - release-2-2
   * - ``throughput-2``
     - 830a0a5 tree
     - 3 to 6
     - make -j2 throughput: workload, all_miss and reserve_close at each NUM_DICT, 500.0 M records/s, no ingress stall, flush latency 5; throughput-bad fails on each of its four cases; on release 2.1's RTL 499.9 M records/s and 1 stall cycle at NUM_DICT 6
     - -
     - -
     - -
     - -
     - -
     - -
     - release-2-2
   * - ``place-h1``
     - 7f167cd, 065a828 (flow-h1)
     - 3
     - synthesis to placement, 8 minutes: 89,266 cells after synthesis, 19,760 flip-flops in 12 chains of 1,646 and 1,647, start utilization 53.40%; the shift view check on it finds no unconstrained endpoint, and 14,061 with scan_en held
     - +1.4
     - 0
     - +12.9
     - -
     - -
     - 27,648
     - release-2-2
   * - ``cts-h1``
     - 7f167cd, 065a828 (flow-h1)
     - 3
     - tree stage, 17 minutes: band cluster inputs -47.0 to +2.8 ps from the north clusters' mean, skew within clk 81.3 ps at SS and 55.1 at FF, 307 clock buffers; worst setup paths the scan outputs of the last chain registers
     - -203.5
     - 0.40
     - -54.5
     - -
     - -
     - 28,200
     - release-2-2
   * - ``tree-d1``
     - cts-h1 with BUFx8 and BUFx10 chains and BUFx4 to BUFx8 channel buffers allowed (scratch copy, not in the flow)
     - 3
     - tree stage at 4 threads on place-h1: band cluster inputs -35.6 to +1.3 ps, skew within clk 62.8 ps at SS and 45.7 at FF
     - +8.9
     - 0
     - -54.7
     - -
     - -
     - -
     - release-2-2
   * - ``grt-h1``
     - 7f167cd, 065a828 (flow-h1)
     - 3
     - global route stage, 10 minutes: 1,992 hold buffers, 1,267,465 um on the guides, skew within clk 79.4 ps at SS
     - +21.1 (global route)
     - 0
     - met (10 ps margin)
     - 0
     - -
     - -
     - release-2-2
   * - ``route-h1``
     - 7f167cd, 065a828 (flow-h1)
     - 3
     - detailed route at 14 threads, 51 minutes, 0 violations, 1,081,118 um, 21.9 GB peak: skew within clk 92.1 ps at SS, the worst setup paths from read_gather.lane[1].column_pair[0] to the egress gather register
     - -109.5
     - 1.62
     - -13.6
     - 0
     - 0 violations
     - 28,799
     - release-2-2
   * - ``eco-h1``
     - 7f167cd, 065a828 (flow-h1)
     - 3
     - repair stage: 434 new and 59 resized cells in the first pass, 8 in the second, 31 in the shift pass (16 minutes); full detailed route at 14 threads, 52 minutes, 0 violations, 1,082,461 um; scan_en to the register file's scan enables -1.5 ps at SS in shift
     - -24.4
     - 0.11
     - +3.9
     - 0
     - 0 violations
     - 28,857
     - release-2-2
   * - ``vt-h1``
     - 61e759b (flow-h1)
     - 3
     - threshold swap: 25 clock cells, 116 setup and 7 hold swaps, then 4 register file clock gates faster for shift hold (-5.64 to +4.50 ps at SS); both modes met on the same extraction; SLVT 8.1%; skew within clk 71.7 ps at SS; a first run at 065a828 stopped on the shift check (-5.64 ps at SS)
     - +19.4
     - 0
     - +6.65 (FF)
     - -
     - -
     - 28,857
     - release-2-2
   * - ``signoff-h1``
     - 61e759b, flow-h1's build
     - 3
     - make THREADS=8 SIGNOFF_ARGS=--record signoff on vt-h1's stream (85 minutes): SIGNOFF FAIL, 27 passed, failed: slack (hold -4.6 ps at SS on scan_in[0] to a scan input in func and shift, -13.9 ps at SS on scan_en to the register file in shift); 1 own step failed, the command
     - +19.4
     - 0
     - -13.9 (SS, shift)
     - -
     - pass
     - 15,157.3
     - release-2-2
   * - ``vt-h2``
     - b22ba65, eco-h1's database (copy, 4 threads)
     - 3
     - threshold swap with the constraints read after the extraction, the lite_clk balance only outside 10 ps, and the shift hold step: 144 swaps (5 hold), then 12 clock cells faster in shift; shift hold +7.32 / +2.67 / +3.38 ps at SS / TT / FF; lite_clk 13.8 ps before clk's mean at SS; make THREADS=8 gds in flow-h1's build at b22ba65 swapped the same cells and streamed the same final.def
     - +19.4
     - 0
     - +6.65 (FF)
     - -
     - -
     - 28,857
     - release-2-2
   * - ``signoff-h2``
     - b22ba65, vt-h2's stream
     - 3
     - signoff run signoff/hce.toml -D build=(the copy) -j 12 --record (73.2 minutes): SIGNOFF PASS, 28 passed, runs/signoff.csv written; hold +1.8 ps at TT in shift, +6.7 at FF in func; then make THREADS=8 gds in flow-h1's build at b22ba65 streamed the same final.def and make THREADS=4 SIGNOFF_RUN=true signoff ran every own step: 0 step(s) failed
     - +19.4
     - 0
     - +1.8 (TT, shift)
     - -
     - pass
     - 15,157.3
     - release-2-2
