=====================================
Release 2.1 flow: the first full run
=====================================

These runs took attempt C's tree (``grt-g1``, ``runs/tree-2.rst``) through
every later stage in a scratch clone: the detailed route (``route-g1``), the
repair stage (``eco-g1``), the threshold swap (``vt-g1``), the stream and
the sign-off command with the release bars and ``--record``
(``signoff-g1``).  A clock balance step in the threshold swap then ran on
``eco-g1``'s database (``vt-c1``, c01e9e3), and the sign-off's clock,
slack and electrical checks on its stream (``signoff-c1``).  None of these
runs is from a clean checkout.  Setup is at SS and hold at every corner in
mode ``func`` unless a row says otherwise; the clock figures are the flow's
own clock report.

The repair stage, ``eco-g1``
============================

``make eco`` at 8 threads (passes) and 14 threads (detailed route) on
``route-g1`` (setup -32.4 ps, hold -12.5 ps, ``lite_clk`` 35.3 ps early at
SS and 23.0 at FF):

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells
     - Nets with new guides
   * - first, mode ``func``
     - one ``lite_clk`` delay stage (BUFx2 LVT: ``lite_clk`` 8.6 ps late at SS
       and 1.8 ps early at FF on its estimate), 194 slew buffers on 130 nets,
       6 cells resized for slew, 2 setup buffers, 141 cells resized for
       setup (138 of them to another flavour), 75 hold buffers: 314 new and
       147 resized cells
     - 901
   * - second, mode ``func``
     - 3 hold buffers (35 new cells in the pass's count)
     - 70
   * - mode ``shift``
     - 1 hold buffer (9 new cells in the pass's count)
     - 18

The repair is about a third of release 2.0's (``eco-16``: 1,534 and 96
nets).  The full detailed route then took 67 minutes at 14 threads (0
violations after 13 passes, 1,041,302 um, 21.3 GB at its peak).  On the
flow's extraction: setup -7.4 ps (TNS -0.013 ns), hold +6.2 ps; skew within
``clk`` 68.4 ps at SS and 38.3 at FF, registers 323.4 to 391.8 ps; ``lite_clk``
9.6 ps early at SS and 12.7 at FF.  The route moved the tree by 3.4 ps at
the mean, and the ``lite_clk`` delay stage's estimate did not hold at FF.
The full route cost 17 ps of setup against the pass's own figures, where
release 2.0's cost 85 to 92.

The threshold swap, ``vt-g1`` and ``vt-c1``
===========================================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vt-g1`` (10f2f47)
     - ``vt-c1`` (c01e9e3)
   * - clock cells changed for balance
     - none
     - 26 for skew (20 LVT to RVT above the earliest registers, 6 clock
       gates LVT to SLVT above the latest), 3 in the ``lite_clk`` tree (LVT
       to RVT)
   * - skew within ``clk``, SS / FF (ps)
     - 68.4 / 38.3
     - 49.4 / 31.2
   * - ``clk`` at SS, min / mean / max (ps)
     - 323.4 / 356.5 / 391.8
     - 335.9 / 356.7 / 385.3
   * - ``lite_clk`` mean against ``clk``, SS / FF (ps)
     - -9.4 / -12.7
     - +7.9 / -7.9
   * - port registers' spread about their mean (ps)
     - 17.9 (``clk``), 4.7 (``lite_clk``)
     - 17.9, 4.9
   * - cells swapped in all
     - 127
     - 177
   * - setup at SS / hold at SS, TT, FF (ps)
     - +22.1 / +29.3, +16.2, +6.2
     - +22.1 / +22.8, +12.6, +6.2
   * - SLVT share
     - 8,879 of 95,896 cells (9.3%)
     - 8,902 of 95,896 (9.3%)
   * - shift check
     - met at every corner
     - met at every corner

The balance step reads the late arrival at each clock pin of the scan
registers and the memories with the slow corner loaded, as the clock report
does, and changes one clock cell at a time, each kept only where the
spread narrows: 68.4 to 49.4 ps in 26 changes, stopped at the 50 ps aim.
Above the earliest registers, leaf buffers (``clk_leaf_29`` to
``clk_leaf_37``, ``clk_leaf_84`` to ``clk_leaf_90``, ``clkbuf_leaf_143``),
two south band buffers and four clock gates took RVT; above the latest, five
clock gates of the packer's odd FIFO and the read gather's gate took SLVT.  ``lite_clk``'s
delay stage and first chain stage took RVT: an RVT stage slows SS about
twice as much as FF, so the two corners' gaps end at +7.9 and -7.9 ps, the
best that one flavour step a cell gives.  The step does not read clock
slew; ``signoff-c1`` gives it.

Sign-off
========

``signoff-g1`` was ``make signoff SIGNOFF_ARGS="--release --record"`` on
``vt-g1``'s stream, the first run of the target with the sign-off command in
the background (12ca6f7).  The command stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``--record`` needs a run of its own, without ``--release``, and the
target counted the command as its one failed step.  The own steps ran beside
it from 23:16 to 23:57 (41 minutes) and each passed: the scan shift
simulation of the final netlist (18,688 flip-flops in 12 chains) and its cut
case failed as it must (``SCAN FAIL chain 6``); both four-state simulations;
``check-floorplan`` and its bad cases; ``check-final`` (SLVT 9.3%, 8,879 of
95,896 cells; utilization 55.5%; read path from bank 0 +259.1 ps) and its
bad case; the repair stage's extraction check on its failing case; ``make
views``, ``make accept`` (all passed) and its bad cases; ``make paths``
(``func`` setup +22.1 ps at SS and +171.5 at FF, ``shift`` above +5.6 ns).

``signoff-c1``, the clock, slack and electrical checks on ``vt-c1``'s stream
at 4 threads, passed slack (36 of 36 items) and electrical (13 of 13); it
was stopped before its clocks check ended, for ``signoff-c2``.

``signoff-c2`` was ``signoff run signoff/hce.toml -j 11 --record`` on
``vt-c1``'s stream (from 00:08).  These checks passed: lock, size, design,
structure, bench, coverage, equiv, gatesim, mutants, placement, grid, lvs,
crossings, rtl, drc (0 violations on 113 of 561 windows), power, macros,
electrical, parasitics, slack (36 of 36 items), corners and ir (drop);
frozen, rebuilt
and antenna were not applicable.  Its timing reports give, in ps, setup /
hold: ``func`` +22.1 / +22.8 at SS, +119.1 / +12.6 at TT, +171.2 / +6.1 at
FF; ``shift`` +4,920.9 / +22.8, +4,932.3 / +12.6, +4,941.4 / +6.1.  Its
clock and routing checks were still running when it was stopped at
the end of the working session, so it wrote no verdict, no figures and no
record: its clock timing audits ran one at a time, over 20 minutes each.
``runs/signoff.csv`` therefore still holds release 2.0's figures.

The record, ``signoff-rec-1``
=============================

``signoff run signoff/hce.toml -j 6 --only
placement,routing,power,slack,constrained,exceptions,clocks,electrical
--record --out build/sig-rec`` on ``vt-c1``'s stream (71ed1c5's sign-off
configuration, in the scratch clone), from 02:15 to 03:58, beside the first
stages of the clean run ``clean-4``.  With ``--only`` the record check
renews the figures of the checks that ran::

    PASS  placement    4 of 4 items passed, 129 s
    PASS  power        4 of 4 items passed, 1599 s
    PASS  electrical   13 of 13 items passed, 2525 s
    PASS  slack        36 of 36 items passed, 2529 s
    PASS  exceptions   3 of 3 items passed, 5323 s
    PASS  constrained  19 of 19 items passed, 5324 s
    PASS  clocks       16 of 16 items passed, 5325 s
    PASS  routing      6 of 6 items passed, 6184 s
    N/A   record       11 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL hce (not signed off): 8 passed; not applicable: record; ...

``runs/signoff.csv`` is the file that this run wrote.  Against release
2.0's record: cell area 14,509.9 um² (14,890.9), wire 1,041,302 um
(1,101,711), power 104.76 mW (105.83), setup +22.1 ps (+6.0), hold +6.1 ps
(+2.2); die, core, endpoints (80,802) and exceptions (2) unchanged.  The
other recorded figures (bench, synthesized cells, aspect) are from checks
that did not run and stay as release 2.0 wrote them; the function and the
synthesized netlist are the same (its digest equals release 2.0's).

Its clock check gives the figures that ``signoff-c2`` did not reach:

- clock slew at TT 52.9 ps (limit 60, target 55), at
  ``bank[0].ram.write_data[59]``'s register, 0 of 18,689 pins over;
- port register skew on ``clk`` 14.8, 13.0 and 13.2 ps at SS, TT and FF
  (limit 50, target 40); on ``lite_clk`` 7.0, 5.6 and 4.9 ps;
- the command's own skew figure 43.9 ps and latency 339.2 ps; mean
  arrival of ``clk`` 330.5, 257.9 and 217.0 ps at SS, TT and FF, of
  ``lite_clk`` 339.2, 255.1 and 208.3 ps (``lite_clk`` +8.7 ps at SS and
  -8.7 ps at FF against ``clk``, on the command's means);
- power 104.8 mW at TT in the workload, 69.8 mW of it the memories' stated
  figures, 10.1 mW in the clock network (release 2.0: 10.1).

The routing check's tile runs began after the clock check's timing audits,
which ran one at a time, each over 20 minutes: the first tile's script was
written at 02:18 and its run began at 02:57.
