=================
Integration notes
=================

Jwaneng-HCE (``hce``) is one flat ASAP7 block, placed four times on the chip,
once for each 200GbE capture port.  It takes records from the header parser
and sends columns to the host DMA writer, both through the capture spine at
its north edge.  What is seen at its ports and registers is given in the
Jwaneng-HCE interface document, and its implementation in the Jwaneng-HCE
specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Requirement at the block boundary
   * - ``clk``
     - 1.0 GHz
     - chip clock generator
     - core clock
   * - ``lite_clk``
     - 500 MHz
     - chip clock generator, derived from ``clk``
     - phase-aligned with ``clk``, every rising edge coinciding with a rising
       edge of ``clk``; at most 20 ps of skew between the two clock ports

The two clocks are synchronous.  Every path between them is timed as a
single-cycle path of 1 ns, with no clock groups and no false paths, so the
20 ps limit on their skew at the ports is a condition of the block's timing
sign-off.  The block's constraints carry that skew as inter-clock uncertainty
in both directions, for setup and hold.  No clock is asynchronous and the
block contains no synchronizer.

In scan shift both clock ports are driven from the tester at 100 MHz with
aligned edges, with ``scan_en`` held at 1.  In functional mode ``scan_en``
must be held at 0.  The ``shift`` constraints time ``scan_en`` as an input
with the budget of the other core inputs instead of holding it, because a
clock gate whose test enable is held at 1 passes no clock edge in static
timing and would leave the scan inputs behind it untimed.

Resets
======

Both resets are active low and synchronous to their own clock.  Each is
registered once inside the block at the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles
     - empties the core and then clears the dictionaries, with ingress closed
       for up to 270 cycles after the last edge at which ``rst_n`` is low;
       the registers keep their values
   * - ``lite_rst_n``
     - ``lite_clk``
     - 2 ``lite_clk`` cycles
     - returns the registers to their reset values and drops the AXI4-Lite
       transaction in progress; the stream ports keep running

The resets can be asserted in any order, together or alone, and at any point
in traffic.  A reset pin must be driven from a register of its own clock at
the chip level, because it is timed as an ordinary input of that clock.

Pins
====

Record ingress and column egress sit on the north edge in the frozen pin
order of the capture spine, and AXI4-Lite, clocks, resets and scan sit on the
west edge above the dictionary macros.  The committed pin list
``flow/hce.pins`` gives the edge and order of every pin.  The floorplan script
places the pins from it, and ``make accept`` holds the abstract view and the
netlist to it.

Every pin is a 0.024 um wide rectangle reaching 0.5 um into the die from its
edge.  North pins lie on M5 with their centres on the M5 tracks
(x = 0.012 + n x 0.048 um), 0.288 um apart, which is six tracks.  West pins
lie on M4 with their centres on the M4 tracks (y = 0.012 + n x 0.048 um),
0.432 um apart, which is nine tracks.  Bus bits run from bit 0 upwards.  The
positions below are the pin centres at the frozen outline of 324.00 x 162.00
um, read from the floorplan database of that outline by the acceptance script
(run ``accept-2``).  The floorplan note derives the pitches and the extent of
each field.

.. list-table:: North edge, on M5, from west to east
   :header-rows: 1

   * - Group
     - Pins
     - x of the first and last pin (um)
   * - ``s_axis_tvalid``
     - 1
     - 13.116
   * - ``s_axis_tready``
     - 1
     - 13.404
   * - ``s_axis_tdata[0]`` to ``[511]``
     - 512
     - 13.692 to 160.860
   * - ``m_axis_tdata[0]`` to ``[511]``
     - 512
     - 161.148 to 308.316
   * - ``m_axis_tuser[0]`` to ``[5]``
     - 6
     - 308.604 to 310.044
   * - ``m_axis_tlast``
     - 1
     - 310.332
   * - ``m_axis_tvalid``
     - 1
     - 310.620
   * - ``m_axis_tready``
     - 1
     - 310.908

The first three rows are the ingress group (514 pins) and the other five the
egress group (521 pins), 1,035 pins in all.

.. list-table:: West edge, on M4, from north to south
   :header-rows: 1

   * - Group
     - Pins
     - y of the first and last pin (um)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 2
     - 157.836, 157.404
   * - ``s_axil_awaddr[0]`` to ``[11]``
     - 12
     - 156.972 to 152.220
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 2
     - 151.788, 151.356
   * - ``s_axil_wdata[0]`` to ``[31]``
     - 32
     - 150.924 to 137.532
   * - ``s_axil_wstrb[0]`` to ``[3]``
     - 4
     - 137.100 to 135.804
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 2
     - 135.372, 134.940
   * - ``s_axil_bresp[0]`` to ``[1]``
     - 2
     - 134.508 to 134.076
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 2
     - 133.644, 133.212
   * - ``s_axil_araddr[0]`` to ``[11]``
     - 12
     - 132.780 to 128.028
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 2
     - 127.596, 127.164
   * - ``s_axil_rdata[0]`` to ``[31]``
     - 32
     - 126.732 to 113.340
   * - ``s_axil_rresp[0]`` to ``[1]``
     - 2
     - 112.908 to 112.476
   * - ``scan_en``
     - 1
     - 112.044
   * - ``scan_in[0]`` to ``[11]``
     - 12
     - 111.612 to 106.860
   * - ``scan_out[0]`` to ``[11]``
     - 12
     - 106.428 to 101.676
   * - ``rst_n``, ``lite_rst_n``
     - 2
     - 101.244, 100.812
   * - ``clk``, ``lite_clk``
     - 2
     - 100.380, 99.948

The west edge holds 135 pins.

Views handed off
================

``make views`` writes the views into ``views/`` under the build folder, from
the final database and its stream.  Each view is written by an OpenROAD
session of its own, and the target fails if any of the files below is
missing or empty.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corners and modes
   * - ``hce.gds``
     - layout, streamed with the kit's cell layouts
     - all
   * - ``hce.lef``
     - abstract
     - all
   * - ``hce_ss.lib``, ``hce_tt.lib``, ``hce_ff.lib``
     - timing model
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), mode ``func``
   * - ``hce.v``
     - netlist without supplies, fillers and taps
     - all
   * - ``hce_pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell
     - all
   * - ``hce.spef``
     - parasitics of every signal net
     - SS, TT and FF
   * - ``hce_func.sdc``, ``hce_shift.sdc``
     - constraints at the block boundary
     - modes ``func`` and ``shift``

GDS
  The layout is merged into the chip's layout and checked there.  The kit
  has no layout for the SRAM macros, so their cells in the GDS are empty,
  as in the block's own DRC and LVS.

Abstract
  The abstract is used to place and route the chip.  Its size is the die,
  324.00 x 162.00 um with the origin at the south-west corner.  Every signal
  pin stands on its edge and layer as given under Pins.  ``VDD`` and ``VSS``
  are pins on the 15 M9 straps of each net.  An obstruction covers the
  whole die on M1 to M7, so the chip routes no signal across the block below
  M8.  The 15 M8 straps of the block's grid are obstructions at their exact
  place, and the chip's M8 straps over the block must coincide with them
  (the floorplan note gives their pitch and offsets).  M9 carries no
  obstruction.  The abstract leaves out the implant layers and antenna
  figures, so the chip keeps a halo round the block and must check antennas
  on its own nets into the block's pins.

Timing models
  Each model is written with only its own corner's libraries loaded,
  because with several corners loaded the fast model would take the slow
  corner's clock-to-output.
  It is made from the functional constraints without their driving cell, so
  that no arc carries the delay of an input driver, and with the extracted
  parasitics.  The models give setup and hold at each input as fixed values
  against its clock, delays to each output as tables against the load, and
  the clock tree delay of ``clk`` and ``lite_clk`` (minimum and maximum).
  They contain no power, no on-chip variation and no ``shift`` mode.
  ``scan_en`` has no arcs, because the functional mode holds it at 0, and
  neither have the unread address bits 1 and 0 nor the constant responses
  ``s_axil_bresp`` and ``s_axil_rresp``.  The SRAM macros have a typical
  view only, which is used at every corner, so every arc that passes
  through a macro is an estimate.

Netlists
  ``hce.v`` is for simulation and timing at the chip level.  It leaves out
  the fillers and taps, which hold no logic and have no timing view.
  ``hce_pg.v`` keeps every cell and connects the supplies, for LVS and power
  analysis at the chip level.

Parasitics
  The kit's extraction rules hold one RC model, so one extraction of the
  final database serves every corner, as it does in the block's own timing.
  The file holds coupling capacitances, and its net names are those of
  ``hce.v``.

Constraints
  Each mode's file states the clocks and their uncertainty, the case
  analysis of ``scan_en`` in ``func``, the driving cell and load at the ports and the
  port budgets.  In ``func`` the 20 ps skew allowed between the two clock
  ports is carried as inter-clock uncertainty in both directions, 50 ps for
  setup and 28 ps for hold (the 30 and 8 ps of each clock plus 20 ps).  The
  constraints of ``shift`` carry no such term, so its file states no skew
  between the clock ports.  The block's own constraints
  measure the port budgets from the mean clock arrival at its registers,
  whereas these files state them against the clock at the port.  The
  on-chip variation derates of the block's cells and macros are left out.

Power
=====

The supply pins are the M9 straps, which are the chip's grid straps at the
chip's pitch over the block.  M8 and M9 carry only the grid, and the block's
signals stay on M1 to M7.  The static drop limit is 3% per rail.  The chip
grid's drop down to the M9 straps and the block's drop below them add, so the
3% has to be shared between the two levels.  The block's figure is measured
from its M9 straps, and the chip grid may use what the block leaves.

The block's drop analysis assumes 3.0 mW for each of the eight banks and
1.0 mW for each of the 2 x ``NUM_DICT`` dictionary ways, with the standard
cell activity of the sustained testbench workload.  The macro figures are
estimates.

Estimates
=========

The SRAM macros have typical-only timing views and estimated power.  Every
figure that rests on them, among them the timing of the dictionary loop and
of the bank read path, and the static drop, is an estimate, and sign-off
applies a 10% derate to those views.

Outline
=======

The outline was frozen at RTL freeze as a 2:1 die of 324.00 x 162.00 um
(52,488 um²) around a core of 319.68 x 157.68 um.  The floorplan note derives
it and places the macros, pins and grid in it.
