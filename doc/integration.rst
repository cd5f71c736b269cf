=========================================================
Tiered-Memory Region Manager: Integration Datasheet
=========================================================

1 Design
========

The tiered-memory region manager (``trm``) is a hard macro of the CXL Type 3
memory expander. It sits between the CXL.mem transaction layer on its west
edge and the DRAM controller front end on its east edge, translates every
64 B host request to a device location, counts page heat and moves pages
between the uncompressed and compressed regions through the compression
engine on its north edge. Software reaches it through a register port on the
south edge, on a clock of its own. The block is built in ASAP7 for 800 MHz and
holds 16 SRAM macros. Its behaviour at the ports is given in the TRM
Interface Specification, and its implementation in the TRM Block
Specification.

This datasheet gives what the chip top level needs to place, supply, clock,
reset, test and time the block. Unless stated otherwise the figures are those
of run 11, the routed layout of the RTL frozen at commit 5cdb5f8, taken
through the layout flow, the ECO stage and the hand-off views. Run 12
rebuilt the same layout from a clean checkout of commit b7c8af0, with the
same cell count, insertion delay, skew and SRAM clock offsets, and ran the
sign-off command on it. The figures that only the sign-off gives (the port slack, the
mean clock arrival at the port registers, the IR drop, the power and the wire
capacitance of the sign-off) are run 12's, as are the comparison of the
timing model with the sign-off and the scan shift test. Where run 12 was
checked to reproduce a figure of run 11, the figure is marked as that of runs
11 and 12. The sign-off of run 12 ended SIGNOFF OPEN with the mutant score as
its only open check, so the block is not signed off.

2 Outline, pins and layers
==========================

2.1 Outline
-----------

The block is a rectangle of 186.624 um by 233.280 um (43,535.6
um\ :sup:`2`), with its origin at the lower left corner (run 11). Its
standard-cell core of 182.304 um by 228.960 um lies 2.16 um inside the
outline on every side. The outline is derived from the synthesized netlist
(TRM Block Specification, section 7.1), so it changes only with the RTL. The
2.16 um margin is the block's own choice and is still to be agreed with the
chip top level. Coordinates in this datasheet are given for the orientation
N.

2.2 Pins
--------

Every signal pin lies on the edge of its interface, as listed below for run
11. The counts and layers are those that ``scripts/lef_check.py`` reads from
the LEF abstract, which ``make views`` checks on every build. The extent is
the span of the pin centres.

===== ===================================== ===== =================== ==================================
Edge  Interfaces                            Pins  Layers              Extent (um)
===== ===================================== ===== =================== ==================================
West  host request, write data, read        1,174 M4 and M6, 587 each y = 4.0 to 229.3
      response

East  memory request, write data, read      1,176 M4 and M6, 588 each y = 4.0 to 229.3
      response

North compression engine, ``cmp_abort``     520   M5 and M7, 260 each x = 73.0 to 169.5

South register port, clocks, resets, test   89    M5                  x = 91.5 to 98.3

South scan inputs and outputs               64    M5                  x = 3.2 to 16.1 (chains 0 to
                                                                      15), 170.5 to 183.5 (16 to 31)
===== ===================================== ===== =================== ==================================

The block has 3,023 signal pins. Each pin is a rectangle 0.4 um deep at the
edge, 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7. The clock, reset
and mode pins stand at the south centre, at the pin centres listed below
(run 11).

============= ===== =================
Pin           Layer x (um), south edge
============= ===== =================
``scan_en``   M5    91.548
``test_mode`` M5    91.596
``reg_rst_n`` M5    91.692
``reg_clk``   M5    91.788
``clk``       M5    93.324
``rst_n``     M5    93.372
============= ===== =================

2.3 Layers and blockages
------------------------

Signals of the block use M1 to M7, and M8 and M9 are left to the chip's grid.
The LEF abstract blocks each of M1 to M7 over the whole outline, so the chip
top reaches the block only at its edge pins on M4 to M7 and at its supply
pins from M8. It has no shape on V7, M8, V8 or M9. The abstract also blocks
the threshold implant layers (LVTN, LVTP, RVTN, RVTP) over the outline, which
are no routing layers. The abstracts of runs 11 and 12 passed this check.

3 Power
=======

3.1 Supply pins
---------------

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Each
has 17 straps on M7, 0.544 um wide and 10.8 um apart, which run from
y = 2.151 um to y = 231.129 um (run 11). The straps of one net are its pin,
and the chip's M8 grid connects to them from above. Their centre lines are
given below.

======= ===== ============================= ======
Net     Layer Strap centre lines, x (um)    Straps
======= ===== ============================= ======
``VDD`` M7    5.596 + 10.8 *k*, *k* = 0..16 17
``VSS`` M7    4.860 + 10.8 *k*, *k* = 0..16 17
======= ===== ============================= ======

3.2 Chip grid and feed points
-----------------------------

The static IR drop of the block is analysed with the grid fed where the
chip's M8 straps cross the M7 supply pins, so the figure covers the block's
own drop and the chip top level accounts for the drop above M7. The grid that
this assumes is the integration rule of the TRM Block Specification,
section 9. It has one ``VDD`` and one ``VSS`` strap on M8, 1.6 um wide, every
43.2 um, centred on the block's height and placed as below in block
coordinates.

======= =========================== ============================================
Net     M8 strap centre lines       Feed points
======= =========================== ============================================
``VDD`` y = 8.64 + 43.2 *k* um,     102 (6 straps over the 17 M7 straps)
        *k* = 0..5
``VSS`` y = 10.80 + 43.2 *k* um,    102
        *k* = 0..5
======= =========================== ============================================

``scripts/feed_points.py`` writes these points from the floorplan into the
sign-off configuration (``make feed-points``), and the points above are those
of the floorplan of run 11. The static drop is checked by the sign-off
(check ``ir``) with 2 mW in each of the 16 SRAM macros, against the limit of
3% per rail. The drop of run 12 at these 102 feed points a net is given
below, with the point of the worst drop in block coordinates.

======= ===== ========= =================================================
Net     Drop  Drop (mV) Worst point
======= ===== ========= =================================================
``VDD`` 2.15% 15.1      page buffer ``u_migrate.u_buf_b_hi``, (152.3, 157.4)
``VSS`` 2.12% 14.8      heat counters ``u_heat.u_bank0``, (21.5, 213.1)
======= ===== ========= =================================================

The figure holds only for a grid aligned as above: a grid whose last strap
lies 43 um from an edge leaves the macros along that edge fed from one side.
The vias from M8 down to the M7 pins, and M9, are the chip's to draw.

3.3 Power at idle and at full load
----------------------------------

The idle-to-full-load power ratio is measured on the routed netlist with the
extracted parasitics. ``make check-power`` (``scripts/power_ratio``) runs the
testbench's ``workload`` and ``idle`` runs on the routed netlist, from a
random two-state register state, dumps the activity of the window that each
run states with its ``FIGURE`` lines (``load_start_ns`` to ``load_end_ns``
and ``idle_start_ns`` to ``idle_end_ns``), and computes the power at the
typical corner (TT, 0.70 V, 25 C). The results of runs 11 and 12, which are
the same, are given below.

============= ======================= =================== ================= ============
Run           Window (ns)             Standard cells (mW) SRAM macros (mW)  Total (mW)
============= ======================= =================== ================= ============
``workload``  1,327.5 to 5,827.5      24.8                45.1              69.9
              (3,600 cycles of one
              hit per cycle)
``idle``      960.0 to 3,960.0        1.42                2.06              3.48
              (2,400 cycles, no
              traffic)
============= ======================= =================== ================= ============

The idle standard-cell power is 5.73% of the full-load figure, against the
limit of 15%. At full load the standard cells split into 9.6 mW of clock,
7.2 mW of sequential and 8.0 mW of combinational power. At idle 1.23 mW of
the 1.42 mW is clock power.

The sign-off's own power check (check ``power``) reads the activity of the
``workload`` run over its load window of 3,600 cycles (1,317.5 to 5,817.5 ns
in the sign-off's simulation) at the typical corner. Its figures of run 12
are given below.

=============== ========== ==============================================
Part            Power (mW) Note
=============== ========== ==============================================
Standard cells  24.3       9.4 clock, 7.0 sequential, 7.9 combinational
SRAM macros     77.1       Liberty power and 2 mW a macro
Total           101.4
=============== ========== ==============================================

The standard-cell figure lies 0.5 mW under that of ``make check-power``. The
macro figure is 32.0 mW above it, which is the 2 mW a macro that the sign-off
configuration states for the IR drop (section 3.2), counted for all 16 macros
on top of their Liberty power. Every figure here is an estimate: the SRAM
macros have typical views only, and the activity comes from a simulation
without cell delays, so it has no glitches.

4 Clocks
========

4.1 Clock entry and insertion delay
-----------------------------------

``clk`` (1.25 ns) and ``reg_clk`` (10 ns) enter at the south centre (section
2.2) and are asynchronous to each other. Each drives its own tree inside the
block. The chip's clock tree must deliver each clock to its pin early by the
block's insertion delay, so that the block's port registers are clocked with
the chip's registers that they exchange data with. The port budgets count
from the mean clock arrival at the port registers (section 7), which is the
figure to balance against. The insertion delays of run 11 are given below in
ps, and the clock check of run 12 gave the same latest flop and skew figures.

=========== =========================== ===== ======= =====
Clock       Figure                      Slow  Typical Fast
=========== =========================== ===== ======= =====
``clk``     earliest sink               248.3 188.3   154.6
``clk``     latest sink                 316.5 240.4   197.0
``clk``     latest flop                 337.9         208.0
``clk``     skew, flops and SRAM pins   62.2          38.7
``reg_clk`` earliest sink               89.5  67.1    53.7
``reg_clk`` latest sink                 98.1  73.1    59.0
``reg_clk`` latest flop                 118.2         65.9
``reg_clk`` skew                        2.3           2.5
=========== =========================== ===== ======= =====

The earliest and latest sink are the minimum and maximum clock tree path of
the timing model at a clock slew of 20 ps, which a chip-level tree builder
reads from the model. They are taken without the port driver and without
OCV. The latest flop and the skew over flops and SRAM clock pins come from
``make check-clock``, with a ``BUFx4_ASAP7_75t_R`` driving each clock pin and
the 5% OCV derate, which adds about 20 ps. Both clocks keep within the
specification's limits of 350 ps of insertion delay and 80 ps of skew. The
corners are defined in section 8.

The mean arrival at the port registers is the sign-off's reference for the
port budgets, and it comes from the sign-off's clock check (check
``clocks``). It is taken over the 3,710 port registers of ``clk`` and the 81
of ``reg_clk``. The figures of run 12 are given below in ps, with the largest
difference between a port register's arrival and the mean.

=========== ==================== ===== ======= =====
Clock       Figure               Slow  Typical Fast
=========== ==================== ===== ======= =====
``clk``     mean arrival         292.3 218.6   177.6
``clk``     largest difference   15.5  13.8    14.2
``reg_clk`` mean arrival         110.5 78.8    61.4
``reg_clk`` largest difference   1.0   1.1     1.3
=========== ==================== ===== ======= =====

4.2 SRAM clock arrival
----------------------

The SRAM clock pins hang on the register tree of their own unit. The offset of
a pin is the mean clock arrival of the flops that drive the macro's inputs
less the arrival at the pin, so a positive offset clocks the macro early. The
window of the offset is derived from the macro's timing arcs in the TRM Block
Specification, section 8.3. The offset must be at least 0 ps, for hold at the
macro inputs at the fast corner, and at most 80 ps less *L*, where *L* is the
latest flop arrival of ``clk`` less the mean arrival of the driving flops, so
that the skew limit holds with the macros included. The tree stage aims each
pin at about 33 ps early.

``make views`` writes a report of every SRAM clock pin at the slow and fast
corners (``trm_sram_clock_slow.rpt`` and ``trm_sram_clock_fast.rpt``, by
``scripts/sram_clock_table.tcl``). For each of the 20 clock pins of the 16
macros it gives the pin's arrival, the minimum, mean and maximum clock
arrival of the flops that drive the macro's inputs and of the flops that
capture its outputs, and the worst setup and hold slack of those paths. The
heat counter macros have a read and a write clock each. The figures of runs
11 and 12, which are the same, are summarized below by macro group, in ps.

====== ============== ============ ============= ============= ========== ========= ========= =========
Corner Group          SRAM clock   Driving flops Offset        Capture    Input     Input     Output
                                   mean                        flops mean setup     hold      hold
====== ============== ============ ============= ============= ========== ========= ========= =========
Slow   remap tags     274.9..286.8 307.3         20.5..32.4    305.3..    113.9     138.8     121.2
                                                               317.7
Slow   remap entries  264.1..276.0 306.3         30.3..42.2    308.0..    122.1     115.5     125.9
                                                               310.4
Slow   heat counters  259.3..285.1 306.4..315.1  23.2..49.9    309.4..    822.6     103.5     128.8
                                                               316.9
Slow   page buffer    273.4..284.7 299.6..302.1  14.9..28.7    302.7..    125.3     111.6     132.6
                                                               307.9
Fast   remap tags     169.3..175.4 184.2         8.8..14.9     184.4..    621.7     36.4      157.7
                                                               188.5
Fast   remap entries  164.2..170.2 183.9         13.7..19.7    184.8..    623.4     27.2      154.4
                                                               186.6
Fast   heat counters  163.4..185.3 188.4..193.4  3.5..28.0     190.9..    1,005.4   19.7      159.0
                                                               194.3
Fast   page buffer    165.8..179.6 182.0..184.0  2.4..17.9     182.8..    616.4     25.2      156.2
                                                               188.1
====== ============== ============ ============= ============= ========== ========= ========= =========

The slack columns give the worst path of the group. Every path into and out
of the macros meets setup and hold at both corners, with at least 19.7 ps of
hold. The SRAM clock check (``make check-sram-clock``), which also applies the
port driver of the constraints, finds offsets of 14.8 to 49.8 ps at the slow
corner and 2.5 to 28.0 ps at the fast corner on runs 11 and 12, against upper
bounds of 53.4 to 68.8 ps and 59.2 to 70.5 ps, so all 20 pins lie within
their window at both corners. The offsets of the table differ from the
check's by 0.2 ps at most. The SRAM views are typical only, so every figure
of this table is an estimate.

5 Resets
========

Each clock domain has its own active-low reset pin, ``rst_n`` for ``clk``
and ``reg_rst_n`` for ``reg_clk``. Each is asserted asynchronously and
synchronized inside the block, so the chip needs no timing relation between a
reset pin and its clock. The constraints bound only the wire from each pin to
its synchronizer, to one core period. A reset pin must be held low for at
least three cycles of its own clock, with that clock running.

Either reset may be asserted alone, while the other domain goes on. What a
core reset does to every request in flight is given in the TRM Interface
Specification, section 10.1, and what a register port reset does in section
10.2. The chip top must meet three rules that those sections set.

1. The write pairing of the DRAM controller front end must be reset whenever
   ``rst_n`` is asserted. The block keeps no pairing state across a reset,
   and a write whose request and data halves were split by the reset must be
   dropped at the front end (TRM Interface Specification, sections 4.2 and
   10.1).
2. The compression engine must obey ``cmp_abort``. It is 1 from a core reset
   until the block is ready again, at least 256 cycles, and while it is 1 the
   engine discards its stream and all output not yet transferred. The engine
   must be empty when ``cmp_abort`` falls, and it must not be reset by
   ``rst_n`` (TRM Interface Specification, section 5.3).
3. An internal read of the block must be answered by memory before the second
   core reset that follows it, because the block tells old responses apart by
   a one-bit reset epoch (TRM Interface Specification, section 10.1).

In test mode (``test_mode`` = 1) each reset pin asserts its domain's reset
directly, so the tester controls the resets during scan (TRM Interface
Specification, section 10.3).

6 Scan
======

Every flop except the synchronizer flops is a scan flop, and the block has
32 scan chains. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The
chains of runs 11 and 12 are listed below, as they are stitched in the routed
netlist, 18,591 scan flops in all. The floorplan check of run 11 found the
same 32 chains of 82 to 598 flops, with chain 31 alone on ``reg_clk``.

============== =========== ============ ===================================
Chains         Clock       Flops        Output against input
============== =========== ============ ===================================
0 to 14,       ``clk``     597 each     inverted
16 to 29
15, 30         ``clk``     598 each     true
31             ``reg_clk`` 82           true
============== =========== ============ ===================================

The shift test (``make check-scan``, ``scripts/scan_shift_sim``) shifts a
pattern through every chain of the routed netlist. On run 12 it passed on all
32 chains and 18,591 scan flops, 82 to 598 flops a chain, with 256 bits
shifted through each chain after it was filled. The ASAP7 scan flop has an
inverting output only, so a chain inverts when it holds an odd number of
flops, and the tester's patterns must allow for it. No chain crosses clocks,
and the synchronizer flops are in no chain. To shift, the tester holds
``scan_en`` and ``test_mode`` at 1 and runs both clocks at 100 MHz (10 ns).
``scan_en`` is the test enable of every clock gate, so the clocks reach every
scan flop during shift. In functional mode both pins must be held at 0. The
scan ports are timed in shift mode with 4 ns of external delay on each side.
In functional mode chains 0 to 30 are timed with 500 ps on ``clk`` and chain
31 with 4 ns on ``reg_clk``.

7 Port timing budgets
=====================

Every input is registered at its edge and every output leaves from a
register, with at most one buffer between the register and its pin, so no
path runs from an input pin to an output pin. Each interface has an external
delay budget, counted from the mean clock arrival at the block's port
registers (section 4.1), so the block's insertion delay cancels against the
chip's tree. The budgets are given below, with the worst slack of the
sign-off of run 12 in ps. Setup is at the slow corner and hold at the fast
corner, with a ``BUFx4_ASAP7_75t_R`` driving every input, 4 fF on every
output, 35 ps of setup and 8 ps of hold uncertainty, and 5% OCV.

==================== =========== ========== ======= ===== ======= ======
Interface            Clock       External   Input   Input Output  Output
                                 delay      setup   hold  setup   hold
==================== =========== ========== ======= ===== ======= ======
Host                 ``clk``     500        104.3   12.1  300.0   64.0
Memory               ``clk``     680        51.1    27.2  193.1   53.4
Compression engine   ``clk``     560        118.7   24.8  175.6   58.3
Register port        ``reg_clk`` 4,000      5,731.3 18.0  5,727.2 63.4
Scan, functional     ``clk``     500        412.0   19.9  420.7   55.4
mode
==================== =========== ========== ======= ===== ======= ======

The minimum external delay is 0 on every port, so the block meets hold for
data that changes at the chip's own clock edge, counted from the same mean
arrival. The input slacks are read from the sign-off's table of endpoints. The
scan row covers chains 0 to 30, and chain 31 has no less slack than the
register port. ``rst_n`` and ``reg_rst_n`` are bounded to 1.25 ns from the pin
to the synchronizer and have no hold check. The memory input setup slack
(``mem_rsp_valid``) and the host input hold slack (``host_wr_data[503]``) are
also the worst setup and hold slack of the whole block at sign-off. On runs
11 and 12 the flow's own timing after routing, over all paths, gives a worst
setup slack of +52.6 ps at the slow corner and a worst hold slack of +11.6 ps
at the fast corner. On its own extraction the ECO stage found +50.8 ps of
setup and +16.0 ps of hold slack, and nothing to repair.

The timing model reproduces the sign-off at the ports once the chip top
applies its 5% OCV derate to the block's arcs, as it does to any cell. The
model's clock-to-output delays carry no derate, while its setup and hold
checks do. ``scripts/model_ports.tcl`` places the model alone in a wrapper,
gives bit 0 of one data bus of each interface the sign-off's constraints,
and compares the slack with the sign-off's. The figures of run 12 are given
below, in ps, as model slack less sign-off slack.

==================== ====== ====== ====== ======
Port                 Slow   Slow   Fast   Fast
                     setup  hold   setup  hold
==================== ====== ====== ====== ======
``host_wr_data[0]``  -1.7   +4.9   -2.1   +3.5
``mem_rsp_data[0]``  -4.8   +7.5   -3.7   +4.7
``cmp_rx_data[0]``   -4.4   +7.6   -4.3   +5.8
``reg_wdata[0]``     +0.2   +1.2   +0.1   +0.2
``host_rsp_data[0]`` -5.5   +5.2   -2.5   +2.3
``mem_wr_data[0]``   -2.2   +1.8   -0.3   +0.4
``cmp_tx_data[0]``   -1.7   +1.9   -0.5   +0.4
``reg_rdata[0]``     -5.4   +5.5   -2.2   +2.4
==================== ====== ====== ====== ======

The model lumps the wire between a pin and its input buffer into the pin's
capacitance. Where that wire is long, as at the compression engine and memory
inputs (19.0 fF at ``cmp_rx_data[0]`` and 13.7 fF at ``mem_rsp_data[0]`` in
the views' SPEF of run 12), the model reads hold up to 7.6 ps better than the
layout at the slow corner and up to 5.8 ps better at the fast corner, so the
chip top should keep 7.6 ps of hold margin at those pins.

8 Hand-off views and corners
============================

``make views`` writes the views below into ``build/trm/views`` from the final
routed layout. Each timing model is written in a session with its corner
alone loaded, and without the input drivers of the constraints, since the
chip top times its own drivers. The LEF abstract is then checked by
``scripts/lef_check.py`` (section 2). The views of runs 11 and 12 were built
this way from the routed layout, which the ECO stage left unchanged in both
runs.

================================ =====================================================
File                             Content
================================ =====================================================
``trm.gds``                      merged layout, with empty SRAM cells (the
                                 platform's SRAM macros have no layout)
``trm.lef``                      abstract: size, pins, blockages over M1 to M7
``trm_slow.lib``,                timing models of the functional mode at each corner,
``trm_typical.lib``,             with clocks ``clk`` and ``reg_clk``
``trm_fast.lib``
``trm.v``                        routed netlist, without fill and tap cells
``trm.spef``                     extracted parasitics of the routed netlist
``trm_func.sdc``,                constraints of the ``func`` and ``shift`` modes as
``trm_shift.sdc``                applied to the block, in ps and fF
``trm_sram_clock_slow.rpt``,     SRAM clock report (section 4.2)
``trm_sram_clock_fast.rpt``
================================ =====================================================

The corners are given below. The kit has one set of extraction rules, so one
SPEF serves every corner. The views' SPEF comes from the layout tool's
extractor and holds 171.0 pF of wire capacitance on runs 11 and 12, the sum
of its net totals. The sign-off extracts afresh from the same rules with the
open extractor and found 159.7 pF on run 12, so the views' SPEF holds 7.0%
more and timing on it is the more pessimistic. The timing models and the SRAM
clock report rest on the views' SPEF.

======== ======= ========= =========== ========================================
Corner   Process Voltage   Temperature Use
======== ======= ========= =========== ========================================
Slow     SS      0.63 V    100 C       setup, with 5% OCV
Typical  TT      0.70 V    25 C        power
Fast     FF      0.77 V    0 C         hold, with 5% OCV
======== ======= ========= =========== ========================================

The timing models describe the functional mode only, with ``scan_en`` and
``test_mode`` held at 0. Each output carries its late and its early delays in
two timing groups, the early one marked by an ``sdf_cond``, as the model's
header states. The model leaves out the exceptions of the constraints that
name ``-through`` or ``-to`` points, which are the bounds of the clock domain
crossings inside the block, so it can only be tighter than the layout there.

9 Estimates and open items
==========================

The SRAM macros of the platform have one typical Liberty view each, which
timing derates by 10%. Every figure that rests on them is therefore an
estimate: the SRAM clock report, each timing path into or out of a macro, the
macro power, and the IR drop, which assumes 2 mW in each macro. The power
figures are also estimates, since the activity comes from a simulation
without cell delays. The GDS holds no SRAM layout.

The open items that concern the chip top are listed below. The others are
kept in the TRM Block Specification, section 13.

- The block is not signed off. The sign-off of run 12 passed 27 checks and
  left the mutant score open (25 of 30 caught, 26 needed). The release run
  on the same layout ended SIGNOFF FAIL on that score alone.
- Release 1.0 loses write requests when writes to a demoting page wait in
  replay behind its line reads while ``mem_req_ready`` is held low for long
  (TRM Design Review, W5). The chip top must not hold ``mem_req_ready`` low
  during a demotion with 1.0. The fix is on the main line after the release
  and has not been through a whole sign-off.
- The 2.16 um margin between core and outline is to be agreed with the chip
  top level.
- The IR drop figure holds only for the chip grid of section 3.2.
