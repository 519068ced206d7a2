=======================
Clock tree, second form
=======================

Release 2.0's tree reads 146.5 ps of skew within ``clk`` at SS in the
sign-off and spreads the ``clk`` registers from 382.2 to 540.0 ps.  Its
causes are recorded in ``runs/tree-skew.rst``: the global route stage gave
the clock layers M5 and M6 only three quarters of their capacity, so the
tree nets detoured (fixed in the flow since df7a924), the tree builder's last
level reached the leaf cells over wires of up to 79 um, and the leaf cells
were sized by pin count alone, so a clock gate's own delay ranged from 17.9
to 48.3 ps at SS and a leaf buffer's from 28 to 72 ps.

Two trees were built for this floorplan and judged at the tree stage and on
the global route guides (the route stage's clock report and timing, before
detailed routing), both from the placed database of release 2.0 and both at
4 threads.  Neither ran detailed routing.

Attempt A: the flow's own tree builder
======================================

Runs ``tree-a1`` and ``tree-a2`` replaced the tool's tree builder with a
script that groups the leaf cells' clock inputs by balanced bisection, eight
to a group at the first level and four above, places one buffer at the
centre of each group (moved off the macros and legalized), and feeds the
root from the west port over a trunk of BUFx24 repeaters.  Every leaf cell
is reached through the same five buffers.  The tree is then sized level by
level from the top, on the stage's estimate, until the mean arrival at each
cell's loads meets the level's median, and in ``tree-a2`` a leaf cell whose
registers are still 12 ps or more early gets a buffer in front of it (360
buffers).  ``lite_clk`` gets the same depth, with a trunk beside the one of
``clk``, and its masters are chosen to bring its mean arrival to the one of
``clk`` at SS and at FF.

Attempt B: the tool's tree builder with sized leaves and a balancing pass
=========================================================================

Runs ``tree-b1`` to ``tree-b4`` kept the tool's tree builder, with a BUFx24
root and BUFx16f tree and cluster buffers, which let it choose clusters of
up to 20 leaf cells within 50 um (196 clusters and four levels, against 353
and five).  After the tree, every leaf cell is tried in each size (ICGx1 to
ICGx5 for the clock gates, BUFx4 to BUFx12f for the leaf buffers) and takes
the one whose delay to its registers comes nearest one common value, with
the slew at its registers kept at or under 75 ps at SS (about 52 ps at TT).
The cluster buffers and the leaf cells are then sized together to one
register arrival.  The ``lite_clk`` delay chain is built of BUFx16f stages,
the cell of the ``clk`` tree, each driving the mean stage wire of ``clk``
(47.7 um), so that both trees scale alike between corners: the old chain of
HB4xp67 and BUFx2 cells left ``lite_clk`` 7.5 ps late at SS and 24.6 ps early
at FF.

Results
=======

Latest arrival at SS and earliest at FF; ``lite_clk`` against the mean of
``clk`` (+ is later).  Hold buffers are those of the tree stage and the
global route stage together, with the hold repair of release 2.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-7`` / ``clock-exp-2``
     - ``tree-a2``
     - ``tree-b4``
   * - skew within ``clk`` at the tree stage, SS / FF (ps)
     - 91.9 / 52.9
     - 78.3 / 63.0
     - 63.5 / 45.9
   * - skew within ``clk`` on the global route, SS / FF (ps)
     - 93.2 / 60.0
     - 65.7 / 53.9
     - 63.0 / 43.6
   * - ``clk`` on the global route, SS min / mean / max (ps)
     - 361.9 / 406.1 / 455.1
     - 372.4 / 400.4 / 438.1
     - 335.1 / 365.2 / 398.1
   * - ``lite_clk`` on the global route, SS / FF (ps)
     - +11.4 / -19.8
     - -2.8 / -9.4
     - +13.0 / +9.9
   * - clock buffers (tree, port, repeaters, ``lite_clk`` stages)
     - 427
     - 613
     - 239
   * - hold buffers after global route
     - 6,429
     - 6,414
     - 5,863
   * - setup / hold on the global route (ps)
     - +22.1 / +10.0
     - +19.0 / +8.1
     - +23.4 / +8.6
   * - wire after the first global route (um)
     - 1,215,516
     - 1,221,231
     - 1,218,096

Clock slew at TT on the tree stage's estimate is at most 47.4 ps
(``tree-a2``) and 51.1 ps (``tree-b4``, 0 of 19,793 clock pins over 55 ps;
``cts-7`` had 28 over, up to 80.2 ps, on BUFx4 leaves).  Neither tree clocks
a memory early: on the global route of ``tree-b4`` the banks read 379.2 ps
and the ways 382.1 ps on average at SS, against 365.2 ps for all of
``clk``.

The flow took attempt B first.  It reads the least skew of the two at both
corners, its latest register is 40 ps earlier than attempt A's and meets the
420 ps target before routing, and it uses 239 clock buffers against 613.  Attempt
A tracks ``lite_clk`` more closely, which B's chain misses at SS by 3 ps on
the global route.

Attempt C: a branch of its own for the south band
=================================================

Runs ``tree-c1`` to ``tree-c6`` started from attempt B and changed two
things.  The 235 leaf cells of ``clk`` below the macros' top edge plus their
halo (89.4 um, found from the placed macros) are kept from the tool's tree
builder, which builds the north band only.  They get cluster buffers of at
most eight leaf cells within 30 um (60) under channel buffers of at most
eight clusters within 90 um (14), so that no branch below a channel buffer
leaves its channel, and each channel buffer is fed by a chain of buffers
(36 in all, one stage for each 60 um) that starts beside a tree buffer as
many levels above the leaf cells as the chain has stages, so that a band
register passes as many buffers as a north one.  The chain and channel
buffer sizes are chosen for each channel, measured, to meet the mean of the
north cluster inputs.  Second, every change of master now estimates the
changed cell's nets again: ``tree-b4`` measured its leaf and cluster tables
with those nets' wires missing from the estimate, which explains most of
its gap between 12.9 ps predicted and 66.4 ps measured.  The cluster
buffers are then sized in rounds on the mixed tree itself, moving only the
clusters that set the spread (``tree-c5``: 53.2 ps predicted, 53.7 ps
measured).  The ``lite_clk`` chain aims 9 ps early on the estimate, the
shift that ``tree-b4`` showed from the estimate to the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tree-b4``, tree stage / global route
     - ``tree-c5``, tree stage / global route
   * - skew within ``clk``, SS (ps)
     - 63.5 / 63.0
     - 53.7 / 59.4
   * - skew within ``clk``, FF (ps)
     - 45.9 / 43.6
     - 30.7 / 34.8
   * - ``clk`` at SS, min / mean / max (ps)
     - 337.4 / 367.8 / 400.9; 335.1 / 365.2 / 398.1
     - 343.9 / 365.3 / 397.6; 335.1 / 359.1 / 394.5
   * - ``lite_clk`` against ``clk``, SS / FF (ps)
     - +3.5 / +1.2; +13.0 / +9.9
     - -10.0 / -12.5; +2.9 / -2.2
   * - clock buffers
     - 239
     - 298
   * - hold buffers (release 2.0's hold repair)
     - 3,408; 5,863
     - 2,984; 5,528
   * - setup / hold (ps)
     - +20.2 / +6.8; +23.4 / +8.6
     - -57.1 / +6.3; +27.0 / +9.5

The -57.1 ps at the tree stage is one path, from the scan lockup latch
``scan_lockup_3`` over 59.5 fF of wire to a ``lite_clk`` register's scan
input, which the global route stage's repair clears.  The memories stay
after the registers, by less: on the global route the banks read 359.3 ps
and the ways 365.1 ps on average against 359.1 ps for all of ``clk``.  On
the tree stage's estimate 17 of 20,579 clock pins read over 55 ps at TT
(worst 64.5 ps), all of them inputs of the tool's cluster buffers or of the
root repeater; no register, memory or leaf cell clock pin is over 55 ps.

Both extremes of ``tree-c5`` are band leaf cells: the latest,
``summary.gate1.gate`` at (59.0, 41.3) um in the far west of the dictionary
area (350.2 ps at its input), under a channel buffer whose chain already
starts at the root, over three stages of 73 to 76 um; the earliest, a copy
of bank 5's capture gate at (212.0, 24.6) um (309.5 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Band cluster inputs against the north mean (ps)
     - Skew at the tree stage, SS (ps)
   * - ``tree-c1``
     - two taps, each feeding about 12 channel buffers directly
     - +117.6 on average
     - 200.3 (stopped)
   * - ``tree-c2``
     - one unbuffered tap for each channel, all at one level
     - -0.5 to +64.5
     - 89.8 (stopped)
   * - ``tree-c4``
     - tap level tried for each channel
     - -17.1 to +52.2
     - 108.2 before sizing (stopped)
   * - ``tree-c6``
     - ``tree-c5`` with channel groups of four within 60 um (21 channels)
     - -11.4 to +18.4
     - 54.4, latest 398.3 ps (stopped)

A single unbuffered feed of 100 to 150 um is too slow and breaks the slew
limit from any tap, hence the chains.  (``tree-c3`` was lost to an edit of
its script while it ran.)

In the flow
===========

Run ``grt-f1`` ran the flow with attempt B's tree stage and the global route
stage's new hold repair (``runs/hold-buffers.rst``) at 4 threads.  The tree
stage repeated ``tree-b4`` to the digit (63.5 ps at SS, 337.4 / 367.8 /
400.9 ps, ``lite_clk`` 3.3 ps early at SS and 1.2 ps at FF on its estimate)
and put in no hold buffer.  On the global route guides:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tree-b4``
     - ``grt-f1``
   * - skew within ``clk``, SS / FF (ps)
     - 63.0 / 43.6
     - 85.1 / 63.1
   * - ``clk`` at SS, min / mean / max (ps)
     - 335.1 / 365.2 / 398.1
     - 336.3 / 368.5 / 421.4
   * - ``lite_clk`` against ``clk``, SS / FF (ps)
     - +13.0 / +9.9
     - +9.7 / +7.9
   * - hold buffers
     - 5,863
     - 1,762
   * - wire after the repair's global route (um)
     - 1,226,235
     - 1,219,214

The latest registers of ``grt-f1`` are bank 4's capture registers
(``read_gather.bank[4].data[*]``, 421.4 ps), in the channel beside the bank,
and the free registers spread by 48.0 ps only.  The same tree, under a
global route with other cells in it, moved the south band's branch by about
20 ps: that branch is the weak part of the tree.

Run ``grt-g1`` ran the flow with attempt C's tree stage (``tree-c5``) in the
same way, and repeated ``tree-c5``'s tree stage and its skew on the guides.
The flow takes attempt C.

.. list-table::
   :header-rows: 1

   * - Figure, on the global route guides
     - ``grt-f1`` (attempt B)
     - ``grt-g1`` (attempt C)
   * - skew within ``clk``, SS / FF (ps)
     - 85.1 / 63.1
     - 59.4 / 33.7
   * - ``clk`` at SS, min / mean / max (ps)
     - 336.3 / 368.5 / 421.4
     - 334.6 / 359.1 / 394.0
   * - ``lite_clk`` against ``clk``, SS / FF (ps)
     - +9.7 / +7.9
     - +2.9 / -2.1
   * - hold buffers
     - 1,762
     - 1,572
   * - setup / hold (ps)
     - see ``runs/README.rst``
     - +21.8 / +4.1
   * - clock buffers
     - 239
     - 298
   * - wire after the repair's global route (um)
     - 1,219,214
     - 1,222,208

Routed, attempt B's tree
========================

Run ``route-f1`` routed ``grt-f1`` at 10 threads (1 hour 34 minutes, 0
violations after 10 passes, 1,037,290 um of wire, 20.5 GB at its peak).  On
the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-4`` (release 2.0)
     - ``clock-exp-2``
     - ``route-f1``
   * - setup / hold (ps)
     - -183.5 / -27.5
     - -78.0 / -3.2
     - -66.9 / -29.8
   * - skew within ``clk``, SS / FF (ps)
     - 157.4 / 106.4
     - 110.3 / 67.6
     - 82.4 / 62.7
   * - ``clk`` at SS, min / mean / max (ps)
     - 385.4 / 445.0 / 542.8
     - 360.4 / 410.4 / 470.7
     - 340.8 / 373.6 / 423.2
   * - ``lite_clk`` mean at SS / FF against ``clk`` (ps)
     - -44.7 at SS
     - -10.4 at SS
     - -45.2 / -27.5
   * - wire (um)
     - 1,101,305
     - 1,040,332
     - 1,037,290

``lite_clk`` came out 45.2 ps early at SS and 27.5 ps at FF, against 9.7 and
7.9 ps late on the guides: its chain of seven BUFx16f stages, each driving
47.7 um of wire along the west edge, routes faster than the global route
estimates it, while ``clk`` moved by 5 ps.  The early ``lite_clk`` makes
the worst hold paths (-29.8 ps).  The repair stage's ``lite_clk`` stage
closes the gap: on ``route-f1`` one BUFx2 stage at the port brought it to
6.8 ps early at SS and 9.4 ps at FF (``eco-f1``).  The chain's target on the
tree stage's estimate should allow for that shift; it does not yet.

Routed, attempt C's tree
========================

Run ``route-g1`` routed ``grt-g1`` at 14 threads, the flow's setting (65
minutes of detailed routing, 79 for the stage with its extraction and
reports; 0 violations after 10 passes, 1,040,714 um of wire, 21.5 GB at its
peak).  ``eco-x1`` ran beside it at 4 threads for 34 of those minutes.  On
the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-g1`` (guides)
     - ``route-g1``
   * - setup / hold (ps)
     - +21.8 / +4.1
     - -32.4 / -12.5 (TNS -0.55 and -0.19 ns)
   * - skew within ``clk``, SS / FF (ps)
     - 59.4 / 33.7
     - 65.0 / 35.8
   * - ``clk`` at SS, min / mean / max (ps)
     - 334.6 / 359.1 / 394.0
     - 321.5 / 352.8 / 386.5
   * - ``lite_clk`` mean at SS / FF against ``clk`` (ps)
     - +2.9 / -2.1
     - -35.3 / -23.1
   * - wire (um)
     - 1,222,208 (global route)
     - 1,040,714

Routing moved the tree 6 to 13 ps earlier and widened the skew by 5.6 ps at
SS.  ``make clock-leaves`` on the routed database: the leaf cells' input
arrivals span 290.6 to 334.2 ps (gated leaves) and 291.0 to 333.8 ps (free
leaves), and their cell delays 24.5 to 49.2 ps.  The earliest leaf is bank
5's capture gate, fed by the south band's feed chain and channel buffer
(``clkbuf_band_48`` at 290.4 ps); the latest is an egress FIFO gate at
(312.6, 96.7) um in the east of the north band, below five tree levels and
a leaf buffer (334.2 ps).  As on ``route-f1``, the ``lite_clk`` chain routed faster than
its estimate (35.3 ps early at SS, 23.1 at FF), which the repair stage's
delay stage takes up.

What limits the skew
====================

Both trees stop near 63 ps on the global route, for the same reasons
(``make clock-leaves`` on each tree stage database, on the stage's
estimate):

- The registers in the channels between the banks and in the dictionary
  channel are sparse.  The tree reaches them over long last branches that
  cross the macros: in ``tree-b4`` the latest leaf, ``clk_leaf_14`` at
  (56, 22) um, hangs 43 um from its level-4 buffer (about 25 ps of wire),
  while the earliest clusters sit 5 to 13 um from theirs; in ``tree-a2`` the
  latest leaf, bank 2's capture gate at (161.4, 8.6) um, is reached over a
  path that turns back on itself, through buffers that are all BUFx24
  already.
- A clock gate on one to three registers cannot be slowed: ICGx1 is the
  fastest size there (18 ps) and ICGx5 the slowest (24 ps), against about
  48 ps for a gate on 24 registers.
- Sizing balances the mean of each net's loads but not the spread of wire
  among them, 12 to 22 ps within one net above the first level in
  ``tree-a2``.  In ``tree-b4`` the balancing predicted 12.9 ps of spread and
  gave 66.4 ps, because each size was measured with every cluster buffer
  alike, while a weak buffer's delay depends strongly on its input slew.

The next change is a level of its own for the south band, so that no branch
crosses a macro, and cluster sizes measured in the mixed tree.  Neither was
built here.

Trials that did not help
========================

On the stage's estimate, SS skew within ``clk``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew (ps)
   * - ``tree-x1``
     - attempt A, fanout 8 on every level, no sizing
     - 138.1
   * - ``tree-x5``
     - attempt A, two-way levels above the first (9 levels)
     - 122.0 before sizing, latest register 574.8 ps
   * - ``tree-x7``
     - attempt A, buffers moved out until a net's loads lie at one distance
     - 198.7 (stopped)
   * - ``tree-x8``
     - attempt A, ICGx6p67DC and ICGx8DC at the top of the gate ladder
     - 93.2
   * - ``tree-x10``
     - attempt A, first two levels kept within one macro channel
     - 99.4
   * - ``tree-p1``
     - attempt B, clusters of 20 leaf cells within 30 um (3 levels)
     - 109.2 after sizing; cluster buffers on 19 to 24 leaf cells at 103 ps
       of slew at TT
   * - ``tree-p2``
     - attempt B, BUFx12 cluster buffers under a BUFx16f tree (5 levels)
     - 68.1 after sizing, mean 382 ps (stopped)
   * - ``tree-b3``
     - attempt B, each cluster's figure taken with the levels above it
     - 73.5 (stopped)

In ``tree-b1`` the ICGx8DC leaves drew 80 to 99 ps of input slew at SS from
weak cluster buffers, and the ICGx2p67DC to ICGx8DC sizes, with a 5.7 fF
clock input against 2.1 fF, loaded the cluster nets unevenly; the flow keeps
the clock gates to ICGx1 to ICGx5.
