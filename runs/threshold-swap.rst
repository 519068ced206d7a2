===========================================
Threshold swap on the routed database
===========================================

These runs follow ``clean-2`` and ``signoff-clean-2`` (``runs/release-1.rst``),
which left slack, clocks, electrical and record open.  Figures are the flow's
own (OpenSTA on the stage's extraction, which matched the sign-off's setup
slack to 0.01 ps on ``clean-2``) unless a row names a sign-off run.

Why a stage after the repair
============================

The repair stage reaches +10 to +12 ps of setup on its own figures, and the
full detailed route after it has lost 85 to 92 ps in every run since
``eco-13`` (``runs/repair-passes.rst``); a route that keeps the untouched
wires did not converge (``eco-15``).  Any further repair that adds or moves
cells needs another detailed route and meets the same loss.

The kit's three threshold flavours of a cell have one footprint and the same
pin shapes: their abstracts differ only in the threshold implant layers
(compared for every cell of the LVT, RVT and SLVT sets).  A cell that takes
its SLVT flavour therefore keeps every routed wire, and the extraction of
the routed database stays as it is.  ``flow/vt_swap.tcl`` (``make vt``) uses
that on the repair stage's routed database, in one session with SS, TT and
FF loaded:

- **Port registers.**  The registers on port paths are found from the
  ports (each register whose data input an input port reaches, or whose
  output reaches an output port; the clock ports and ``scan_en`` left out):
  1,059 on ``clk`` and 103 on ``lite_clk``, the counts that the sign-off
  gives.  A register whose clock arrives more than 40 ps after their mean
  (late arrival at SS, early at FF, both derated) gets the SLVT flavour of
  its clock gate or leaf buffer, then of the buffers above, one level a
  round, up to four levels.
- **Setup.**  Every endpoint short of 10 ps at SS gives its worst path; each
  cell on the path's data part, and the launching register, takes its SLVT
  flavour where it keeps 15 ps of hold slack at every corner (at its outputs,
  and at a register's data inputs too, whose hold time changes with the
  flavour).  Registers come only once no other cell on the failing paths is
  left, since a register's clock pin load changes with the flavour.  Mode
  ``func`` times the scan data inputs for hold as well, with the hold
  uncertainty within ``clk`` of mode ``shift``.  Latches, clock gates and
  memories are never swapped in this part.
- The stage extracts the unchanged wires again, reports on that extraction
  and stops if hold is missed at any corner.

Trial on the ``clean-2`` repair database (``vt-1``)
=====================================================

The stage ran four times on a copy of the ``clean-2`` build folder (the
release 1.0 database, commit 2996661), at 8 threads, under the output names
``vttest`` to ``vttest4``.  The first three trials had faults of the script:
registers were not candidates (the launching register is the path's start,
not one of its points), and the port register part named the clock pin in a
form that the database does not find.  The script was edited while two
trials ran, and both stopped in their last lines with errors that name no
text of the script they started with; the edit is the likely cause, and no
trial ran while its script was edited again.  ``vttest4`` ran the
committed script (8cacbe8) to its end.

.. list-table::
   :header-rows: 1

   * - Step (``vttest4``)
     - Figures
   * - read (the ``clean-2`` extraction)
     - setup -82.13 ps at SS, +93.88 at TT, +148.57 at FF; hold +10.16 ps at
       SS, +14.24 at TT, +5.72 at FF
   * - port registers on ``clk``
     - 1,059; spread about their mean 73.5 ps, 3 over 40 ps; two clock gates
       at level 1, then for ``read_gather.bank[4].data[51]`` its leaf buffer
       and two tree buffers (levels 2 to 4): 66.4, 56.4, 49.7 and 46.2 ps
   * - port registers on ``lite_clk``
     - 103; spread 4.9 ps, none swapped
   * - setup, round 1
     - 201 endpoints short, worst -82.13 ps; 1,014 cells swapped, 6 kept for
       hold
   * - rounds 2 to 4
     - 2 endpoints at -8.90 ps, 2 cells; then the launching register of the
       last one (``read_gather.header_word[1]``); then +6.38 ps with no cell
       left
   * - swapped in all
     - 1,022 cells: 989 RVT and 33 LVT (one register, five clock cells);
       SLVT 9,897 of 102,312 cells (9.7%, fill and taps aside)
   * - on the new extraction
     - setup +6.38 ps at SS, +98.97 at TT, +151.54 at FF; hold +10.16 ps at
       SS, +14.24 at TT, +5.72 at FF

The worst path left is the read gather's header word to an egress first-beat
register across the north band, through four long-wire buffers of the
repair stages, every cell on it SLVT but the two registers' capture side.

The port register figures of the stage are derated (5% late on SS
arrivals, 5% early on FF ones), so they read about 5% above the sign-off's:
73.5 ps here against the sign-off's 64.5 ps at SS and 56.7 ps at FF for the
same register on ``clean-2``.  This trial was not signed off; the sign-off
runs on the next repair database (below).

Memory leaves and weak drivers in the repair stage (``eco-16``)
================================================================

Two causes of the ``clean-2`` misses lie in the repair stage, before its
detailed route, and were changed there (505761e):

- **Clock slew.**  ``make clock-slew`` on ``clean-2`` (TT, the sign-off's
  figures to the digit) put every clock pin over 60 ps behind one of nine
  leaf cells that drive a memory's clock pin as well as registers: that pin
  is 25 fF, the load of about 50 register clock pins, on a BUFx4 (six pins,
  up to 75.7 ps) or a BUFx8 (24 pins, up to 76.6 ps).  Every leaf cell that
  drives a memory clock pin now becomes BUFx16f (fourteen leaves: seven
  BUFx4, seven BUFx8).  The tree stage is the better place for this; it
  stays for a run that starts there.
- **Slew on a scan flop's net.**  The net over the limit was made by the
  first pass's slew repair: a wire buffer 67 um from an SDFHx1, judged on the
  placement estimate and routed at 39.6 fF.  Each net that a pass made or
  changed, whose driver is of size x1 or smaller and whose farthest load lies
  more than 30 um away, now gets a BUFx4f at its driver.  On the route
  database 2,731 nets of such drivers reach that far, nearly all within the
  limits on their extraction, so only the new and changed ones count.

Run ``eco-16``: ``make THREADS=8 eco`` on a copy of the ``clean-2`` build
folder (its ``route-4`` database), with the scripts of 505761e, detailed
routing at 14 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clean-2`` (2996661)
     - ``eco-16`` (505761e)
   * - extraction read
     - setup -183.5 ps, hold -27.5 ps
     - setup -183.5 ps, hold -6.6 ps (TNS -0.08 ns), with the fourteen
       memory leaves resized before the read
   * - first pass
     - 1,075 new, 111 resized
     - 617 new, 125 resized: 192 slew buffers in 148 nets, 30 weak-driver
       buffers (among them ``read_gather.bank[3].data[127]``, 45.8 um),
       2 limit buffers, 9 setup buffers, 384 hold buffers
   * - second pass, read
     - setup +10.2 ps, hold -52.0 ps
     - setup +10.2 ps, hold -34.9 ps; 46 hold buffers, no weak or limit
       buffer
   * - detailed route
     - 0 violations, 1,103,286 um
     - 0 violations (50,371 after the first pass), 1,101,711 um; 53
       minutes, 21.1 GB peak
   * - own extraction
     - setup -82.1 ps, hold +5.7 ps
     - setup -83.6 ps (TNS -4.88 ns), hold -3.17 ps (TNS -0.007 ns)
   * - slew and capacitance
     - 3 pins over at SS (621.4 ps)
     - 1 pin: ``wire12492/A`` at 324.4 ps (limit 320), now driven by the
       weak-driver buffer
   * - hold buffers in all, area
     - 7,636; 28,617 um2
     - 7,194; 28,591 um2

The route again lost the repair's setup, as in every run since ``eco-13``,
and left a small hold miss, both for the next stage.

Threshold swap on ``eco-16`` (``vt-2``)
=======================================

``make THREADS=8 vt`` on the ``eco-16`` database.  Two faults stopped the
first two attempts: the launching register ``read_gather.bank[4]...`` was
looked up by the timer's name, which escapes the brackets of bus bits
(02a972c; on ``clean-2`` such cells had been skipped without notice), and the
hold part changed cells while it still read the timer's paths, which a change
frees (segmentation fault; 912fcdb).  The stage then gained two parts (435ce43):
the driver of each pin over a slew or capacitance limit takes SLVT, and cells
on paths short of 2 ps of hold take a slower flavour (SLVT to LVT, LVT to
RVT) where their setup slack keeps 20 ps.

.. list-table::
   :header-rows: 1

   * - Step (``vt-2``, 912fcdb)
     - Figures
   * - read
     - setup -83.60 ps at SS, +93.59 at TT, +147.06 at FF; hold +10.21 ps at
       SS, +14.28 at TT, -3.17 at FF
   * - port registers on ``clk``
     - spread 73.9 ps, 3 over 40 ps; the same five clock cells as in
       ``vt-1`` to SLVT: 46.2 ps
   * - setup
     - 215 endpoints short (-83.60 ps): 1,072 cells, 7 kept for hold; then 3
       at -9.34 ps: 10 cells; then 1 register; +6.01 ps with no cell left
   * - limits
     - ``wire12492/A``: its driver (the weak-driver buffer) to SLVT
   * - hold
     - 9 endpoints short of 2 ps (-3.24 ps): 19 cells from LVT to RVT, none
       kept for setup; then none short
   * - changed in all
     - 1,108 cells: 1,056 RVT and 33 LVT to SLVT, 19 LVT to RVT; SLVT 9,964
       of 101,899 cells (9.8%)
   * - on the new extraction
     - setup +6.01 ps at SS, +98.67 at TT, +150.03 at FF; hold +10.21 ps at
       SS, +14.28 at TT, +2.23 at FF; no pin over a slew or capacitance
       limit at SS, TT or FF
   * - clock slew at TT (``make clock-slew`` on the stage's extraction)
     - no clock pin over 60 ps; worst 58.0 ps behind an ICGx5 on 19 or more
       pins, 54.1 ps behind a memory leaf (BUFx16f)

Sign-off of the swapped layout (``signoff-vt-2``)
=================================================

``make THREADS=8 gds`` streamed the ``vt-2`` database (fill and stream, 1.5
minutes), and ``signoff run signoff/hce.toml -j 8 --record`` ran in the same
clone at commit 29f9c1a, with ``signoff/pending`` empty, in 5,776 s.  The
command's own lines::

    PASS  electrical   13 of 13 items passed, 3560 s
    PASS  slack        36 of 36 items passed, 3564 s
    PASS  clocks       16 of 16 items passed, 5694 s
    PASS  routing      6 of 6 items passed, 5776 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote (``--record``); the next
run compares its main figures with it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-clean-2``
     - ``signoff-vt-2``
   * - setup at SS, ``func``
     - -82.1 ps, 154 endpoints
     - +6.0 ps (``read_gather.header_word[1]`` to ``egress.first_beat[124]``);
       +154.5 ps at TT, +203.5 ps at FF; ``shift`` +4.77 ns
   * - hold, ``func`` at SS, TT, FF
     - +25.9, +20.9, +5.7 ps
     - +10.2, +16.0, +2.2 ps (FF: bank 5 write data to its SRAM); ``shift``
       +28.3, +19.3, +2.2 ps
   * - output setup and hold at SS
     - setup +20.2 ps, hold +72.6 ps
     - setup +30.9 ps (``scan_out[11]``), hold +73.0 ps
   * - slew at SS, TT, FF (limit 320 ps)
     - 3, 3 and 1 pins over (621.4 ps)
     - none over; worst 313.9 ps at SS (``wire3179/A``)
   * - capacitance (limit 23.04 fF)
     - met
     - met; worst 21.25 fF at FF
   * - port register skew on ``clk`` at SS, TT, FF (limit 50 ps)
     - 64.5, 59.8, 56.7 ps
     - 37.8, 43.1, 46.9 ps, all at ``read_gather.bank[4].data[51]``
   * - clock slew at TT (limit 60 ps)
     - 76.6 ps, 25 pins over
     - 58.0 ps, none over
   * - skew within ``clk`` (figure, not a limit)
     - 158.1 ps
     - 146.5 ps
   * - drop VDD, VSS (limit 3%)
     - 1.43%, 1.11%
     - 1.37% (9.6 mV), 1.11%
   * - power at TT in the workload
     - 105.8 mW
     - 105.8 mW (69.8 memories, 10.1 clock, 2.0 leakage)
   * - wire, DRC, LVS
     - 1,103,286 um, pass, pass
     - 1,101,711 um, pass (258 rules), pass

The margins are thin: setup +6.0 ps, hold +2.2 ps at FF, port register skew
46.9 ps at FF against 50, clock slew 58.0 ps against 60.

Own steps on the same database
==============================

The steps of ``make signoff`` after the sign-off command ran one after the
other in the same clone while the sign-off ran (not as one ``make signoff``):
the scan shift simulation of the final netlist passed (18,688 flip-flops in
12 chains) and its cut case failed as it must; both four-state simulations
passed; ``check-floorplan`` passed and its three bad cases failed as they
must; ``check-final`` passed (SLVT 9.8%, 9,964 of 101,899 cells; utilization
56.3%; read path from bank 0, the farthest, +195.2 ps) and its bad case
failed; ``eco-bad`` stopped as it must (109 of 112 untouched sample nets
changed); ``make paths`` wrote the worst paths of each mode at SS and FF
(``func`` setup at SS +5.0 ps to ``scan_out[11]`` on the flow's own
reading of the output budget, against +30.9 ps in the sign-off, which counts
port budgets from the mean clock arrival; ``func`` hold +6.3 ps at SS and
+2.2 ps at FF; ``shift`` hold +6.3 ps at SS and +10.7 ps at FF); ``make views``, ``make accept`` and ``make accept-bad``
passed, the bad cases failing as they must.  No step failed.

What this run is not
====================

The stages up to ``route-4`` come from the ``clean-2`` build folder (a copy
of the release 1.0 build), and the repair stage, the threshold swap and the
stream ran on it at 505761e to 912fcdb.  ``make signoff`` has not yet run
from a clean checkout of a commit that holds these scripts, and ``signoff
run --release`` was not run.
