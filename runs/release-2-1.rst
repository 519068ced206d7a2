=====================================================================
Release 2.1: clean run, and its sign-off command passing on its build
=====================================================================

Run ``clean-4``: ``make THREADS=8 SIGNOFF_ARGS=--release signoff`` from a
clean clone of 71ed1c5, with an empty build folder and an empty HOME,
started at 02:15 and through the sign-off command at 08:05 (350.2 minutes;
its sign-off
``signoff-clean-4``, ``signoff run signoff/hce.toml -j 12 --release``).

At 04:00, while the detailed route stage ran, the clone was fast-forwarded
to fa00a4e, which writes ``runs/signoff.csv`` anew from ``signoff-rec-1``
and changes only the README and records under ``runs/``.  No stage reads
those files; the make targets and the stage keys (the digests of each
stage's inputs) are the same at both commits.  So the stages ran from
files that are byte for byte those of fa00a4e, and the sign-off command ran
in a clean checkout of fa00a4e, whose record it compared.  Release 2.1 is
fa00a4e.  ``signoff/pending`` is empty at that commit.  The run is not a
sign-off: the command failed on its mutants check, which did not start its
bench (below).

Stages
======

Each stage's reports repeated those of the scratch runs of the same scripts
(``runs/flow-2-1.rst``), byte for byte, where the tree and global route
stages ran at 4 threads and the threshold swap at 6; here every stage ran at
8 threads and detailed routing at 14:

.. list-table::
   :header-rows: 1

   * - Stage (ended at), minutes
     - Figures of ``clean-4``
     - Repeats
   * - synthesis (02:17), 2.4
     - the same netlist, byte for byte, as release 2.0's
     - ``clean-3``
   * - floorplan, grid, scan swap, placement (02:24), 8.7
     - the same floorplan, grid and scan databases, byte for byte, and the
       same placement log (the placed database differs in bytes)
     - ``grt-g1``'s build
   * - tree (02:47), 23.3; global route (03:03), 15.6
     - the same logs and reports (the databases differ in bytes): 298
       clock buffers, 1,572 hold buffers at
       global route, setup +21.8 ps and hold +4.1 ps on the guides, no
       overflow
     - ``grt-g1``
   * - detailed route (04:26), 85.7
     - the same clock, timing and antenna reports: setup -32.4 ps, hold
       -12.5 ps extracted
     - ``route-g1``
   * - repair passes (04:52), 25.7
     - the same output of the three passes (only the build folder's name
       differs)
     - ``eco-g1``
   * - repair route (06:11), 79.5
     - the same clock, timing, electrical, DRC and antenna reports: 0
       violations, setup -7.4 ps, hold +6.2 ps extracted
     - ``eco-g1``
   * - threshold swap with the clock balance step (06:27), 15.2
     - the same list of swapped cells and the same clock, timing, shift and
       electrical reports: skew within ``clk`` 49.4 ps at SS and 31.2 at
       FF, ``lite_clk`` +7.9 and -7.9 ps, setup +22.1 ps, hold +6.2 ps
     - ``vt-c1``
   * - fill and stream (06:27), 0.9
     - ``final.def`` the same as ``vt-c1``'s but for its header; the GDS
       differs from it at byte 16, in the stream's date
     - ``vt-c1``

Sign-off
========

``signoff-clean-4``, ``signoff run signoff/hce.toml -j 12 --release``, from
06:28 (97.2 minutes), as ``make signoff`` printed it::

    ERROR mutants      0 of 1 items passed, 134 s
            error run: the bench did not start: prlimit: failed to execute
            /var/cache/rel21/main/build/signoff/hce/mutants/bench0/test=reset_both.sh: Text file busy
    ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hce (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the release bars: lock, size, structure,
design, coverage, bench, equiv, gatesim, grid, placement, rtl, crossings,
power, macros, electrical, parasitics, slack (36 of 36 items), corners,
lvs, ir, drc, exceptions, constrained, clocks (16 of 16), sdc, routing,
goals and record.  ``Text file busy`` is the system's refusal to run a
file that a process still holds open for writing: the command ran the
bench script that it had just written.  The project wrote none of these
files; the command makes its bench folder for each run.  Run
``signoff-mut-1``, ``signoff run signoff/hce.toml -j 12 --only mutants
--out build/sig-mut`` in the same clone on the same build folder at 08:14,
passed (2 of 2 items, 279 s; the one equivalent survivor as in every
earlier run).  Release 2.0's run at 8 jobs, ``signoff-c2`` at 11 and every
CI run at 8 had passed the check; this was its first failure to start.

Figures of the report (``make release-figures``):

- setup / hold in ps, ``func``: +22.1 / +22.8 at SS, +119.1 / +12.6 at TT,
  +171.2 / +6.1 at FF; ``shift``: +4,630.0 / +22.8, +4,696.7 / +12.6,
  +4,738.6 / +6.1;
- clock slew 52.9 ps at TT (limit 60); port register skew on ``clk`` 14.8
  ps (limit 50); the command's skew figure 43.9 ps and latency 339.2 ps;
- slew at most 303.1 ps at SS (limit 320), capacitance at most 19.52 fF
  (limit 23.04);
- drop 1.36% on VDD (9.55 mV, at ``dictionary[0].unit.way1.ram``) and
  1.11% on VSS (7.79 mV);
- power 104.8 mW at TT in the workload (clock network 10.1 mW, memories'
  stated figures 69.8 mW);
- cell area 14,509.9 um², 95,896 placed cells, utilization 56.0%; wire
  1,041,302 um, 1,196,193 vias;
- DRC: 0 violations on 113 of 561 windows (258 rules); LVS: 0 opens of
  97,585 nets, 0 shorts, 0 of 1,172 ports without their label;
- the record check: 18 of 18 figures within 2% of ``runs/signoff.csv``
  (``signoff-rec-1``).

Own steps of ``make signoff``
=============================

In order, each as ``make signoff`` printed it (06:28 to 07:16), beside the
command:

- ``tests/scan/run.sh`` on the final database: ``SCAN PASS: 18688 flops in
  12 chains, every bit at scan_out as shifted in``; its ``--cut`` case:
  ``SCAN FAIL chain 6: scan_out[6] matches no shift by 1557 or 1558
  flops``, as it must;
- ``tests/xprop/run.sh`` on the RTL and on the synthesized netlist: ``XPROP
  PASS`` both (68 records accepted, 275 beats sent, 980 cycles checked);
- ``make check-floorplan``: ``all passed``;
- ``make check-final``: SLVT share 9.3% (8,902 of 95,896 cells),
  utilization 55.5% (cells 14,510 um²), read path from bank 0 at +259.1 ps,
  ``PASS``; ``make check-final-bad`` failed on its SLVT limit of 0.1%, as it
  must;
- ``make eco-bad``: the repair stage stopped, ``102 of 108 untouched sample
  nets changed their wire capacitance, so the extracted parasitics were
  replaced``;
- ``make check-floorplan-bad``: its cases failed as they must (the
  321.84 x 163.08 um die, a pin on the wrong edge, signal layers M2-M8);
- ``make views``: all ten views written; ``make accept``: ``all passed``;
  ``make accept-bad``: the swapped pin list and the wrong outline failed as
  they must;
- ``make paths``: ``func`` setup +22.1 ps at SS and hold +6.1 ps at FF,
  ``shift`` setup above +4.6 ns and hold +6.5 ps at FF, on the flow's
  extraction;
- ``== make signoff: 1 step(s) failed``, the command.

What ran beside it
==================

From 08:14 to 08:19, after the run, ``signoff-mut-1`` (above).  From 02:15
to 03:58 the sign-off command's record run ``signoff-rec-1`` ran
at 6 jobs in another clone, on ``vt-c1``'s stream, beside the first stages
(``runs/flow-2-1.rst``); from 02:30 to 02:32, a count of the cells named
hold in ``eco-g1``'s databases at one thread (``hold-count-1``).  They read
nothing of this run's build folder.  From 06:43 to 07:03 a CI dry run of
fa00a4e (``.ci/run`` at 8 threads, in a clone of its own, exit 0 in 1,206
s) ran beside the command and the own steps.  No other ``make`` ran in this
clone.  Until ``signoff-clean-4b`` (below), no other ``make`` ran in
this clone.

The sign-off command again: ``signoff-clean-4b``
================================================

At 08:42, in the same clone, still at fa00a4e (``git status`` clean), with
the same build folder and the same empty HOME, the release run's ``make``
command was given again, with the sign-off command's jobs set to 7 on the
command line::

    make THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release signoff

Seven jobs left eight cores for another run on the machine.  No stage key
had changed (its output names no ``.key changed`` line), so no stage ran:
``final.gds`` kept its time of 06:27 and its content.  Only the sign-off
command, ``signoff run signoff/hce.toml -j 7 --release``, and the own steps
ran, from 08:42:31 to 10:31:29 (109.0 minutes).  The command's lines, as
``make signoff`` printed them::

    PASS  mutants      2 of 2 items passed, 727 s
            note: survivor 20 (all): rtl/hce_update_packer.v:232: bit 0 of 'pad + pair_beats(known + next_misses, start_parity)' stuck at 0 in ...
    ...
    PASS  slack        36 of 36 items passed, 3519 s
    PASS  exceptions   3 of 3 items passed, 5996 s
    PASS  clocks       16 of 16 items passed, 5997 s
    PASS  ir           2 of 2 items passed, 6260 s
    PASS  macros       11 of 11 items passed, 6369 s
    PASS  routing      6 of 6 items passed, 6525 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=14510 wire_length_um=1.0413e+06 power_mw=104.76 period_ns=1 setup_slack_ns=0.022109 hold_slack_ns=0.006148 ...
    SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == make signoff: 0 step(s) failed

Against ``signoff-clean-4``: the line of figures is the same, character
for character; every check but mutants passed with the same items and the
same notes (only their order of completion differs); the mutants check ran
its bench this time and passed, with the same survivor as
``signoff-mut-1``.  The own steps printed the same results as in
``clean-4``: ``SCAN PASS`` on 12 chains and 18,688 flip-flops and its cut
case failing on chain 6, ``XPROP PASS`` twice, ``check-final`` with SLVT
9.3% (8,902 of 95,896 cells) and the bank 0 read at +259.1 ps, ``102 of
108 untouched sample nets`` in ``make eco-bad``, the floorplan and
acceptance cases failing as they must.

Release 2.1 is signed off by this run on the layout that ``clean-4`` built
from an empty build folder.  The passing command is the second run of the
release run's sign-off on that build, not a run from an empty build
folder; the first failed only because the command's mutants check did not
start its own bench.

Beside it ran the first stages of ``clean-5``, a second run of the release
command from a clean clone of afd7013 (a commit that changes only the
README and records after fa00a4e), at 8 threads and 14 for detailed
routing, in its own clone and build folder (``runs/README.rst``).

Release run ``clean-5``: ``SIGNOFF PASS`` from an empty build folder
======================================================================

At 08:42:24, in a clean clone of afd7013 of its own (``git clone``, no
build folder), with an empty HOME::

    make THREADS=8 SIGNOFF_ARGS=--release signoff

afd7013 is fa00a4e with only ``README.rst``, ``runs/README.rst`` and this
record changed; the stage keys and ``runs/signoff.csv`` are those of
fa00a4e.  Every stage ran (each ``.key changed``).  Its logs match
``clean-4``'s but for times, memory, CPU time and the build folder's name;
``synth.v`` is the same, byte for byte, and ``final.def`` is the same as
``clean-4``'s.  Stage minutes from the key file times: synthesis to
placement 9.5, tree 22.6, global route 14.3, detailed route 75.9, repair
passes 26.6, repair route 80.8, threshold swap 17.0, stream 1.2.

Its sign-off command, ``signoff-clean-5``, ``signoff run signoff/hce.toml
-j 12 --release``, ran from 12:50:30 to 14:21:13 (90.7 minutes) with the
own steps beside it.  As ``make signoff`` printed it::

    PASS  mutants      2 of 2 items passed, 591 s
    ...
    PASS  slack        36 of 36 items passed, 2636 s
    PASS  clocks       16 of 16 items passed, 4950 s
    PASS  routing      6 of 6 items passed, 5437 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == make signoff: 0 step(s) failed

Its line of figures is the same, character for character, as those of
``signoff-clean-4`` and ``signoff-clean-4b``.  The whole run took 338.8
minutes.  Beside it ran ``signoff-clean-4b`` until 10:31 and a CI dry run
of e91cb7b (``.ci/run`` at 8 threads in a clone of its own, 11:03 to 11:25,
exit 0).
