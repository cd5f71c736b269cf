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
of run 08, the routed layout built by ``make signoff`` from commit b6f394a
with the frozen RTL. They will be refreshed from the release run with the
generators named beside them. The block is not signed off: the sign-off of
run 08 ended SIGNOFF OPEN, with the mutant score as its only open check.

2 Outline, pins and layers
==========================

2.1 Outline
-----------

The block is a rectangle of 191.808 um by 239.760 um (45,988 um\ :sup:`2`),
with its origin at the lower left corner. Its standard-cell core lies
2.16 um inside the outline on every side. This margin is the block's own
choice and is still to be agreed with the chip top level. Coordinates in this
datasheet are given for the orientation N.

2.2 Pins
--------

Every signal pin lies on the edge of its interface, as listed below. The
counts and layers are those that ``scripts/lef_check.py`` reads from the LEF
abstract, which ``make views`` checks on every build.

===== ===================================== ===== =================== ==================================
Edge  Interfaces                            Pins  Layers              Extent (um)
===== ===================================== ===== =================== ==================================
West  host request, write data, read        1,174 M4 and M6, 587 each y = 4.0 to 235.8
      response

East  memory request, write data, read      1,176 M4 and M6, 588 each y = 4.0 to 235.8
      response

North compression engine, ``cmp_abort``     520   M5 and M7, 260 each x = 78.2 to 174.7

South register port, clocks, resets, test   89    M5                  x = 94.1 to 100.9

South scan inputs and outputs               64    M5                  x = 3.2 to 16.1 (chains 0 to
                                                                      15), 175.6 to 188.7 (16 to 31)
===== ===================================== ===== =================== ==================================

The block has 3,023 signal pins. Each pin is a rectangle 0.4 um deep at the
edge, 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7. The clock, reset
and mode pins stand at the south centre, as listed below.

============= ===== =================
Pin           Layer x (um), south edge
============= ===== =================
``scan_en``   M5    94.140
``test_mode`` M5    94.188
``reg_rst_n`` M5    94.284
``reg_clk``   M5    94.380
``clk``       M5    95.916
``rst_n``     M5    95.964
============= ===== =================

2.3 Layers and blockages
------------------------

Signals of the block use M1 to M7, and M8 and M9 are left to the chip's grid.
The LEF abstract blocks each of M1 to M7 over the whole outline, so the chip
top reaches the block only at its edge pins on M4 to M7 and at its supply
pins from M8. It has no shape on V7, M8, V8 or M9. The abstract also blocks
the threshold implant layers (LVTN, LVTP, RVTN, RVTP) over the outline, which
are no routing layers.

3 Power
=======

3.1 Supply pins
---------------

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Each
has 18 straps on M7, 0.544 um wide and 10.8 um apart, which run from
y = 2.151 um to y = 237.609 um. The straps of one net are its pin, and the
chip's M8 grid connects to them from above. Their centre lines are given
below.

======= ===== ============================= ======
Net     Layer Strap centre lines, x (um)    Straps
======= ===== ============================= ======
``VDD`` M7    5.596 + 10.8 *k*, *k* = 0..17 18
``VSS`` M7    4.860 + 10.8 *k*, *k* = 0..17 18
======= ===== ============================= ======

3.2 Chip grid and feed points
-----------------------------

The static IR drop of the block is analysed with the grid fed where the
chip's M8 straps cross the M7 supply pins, so the figure covers the block's
own drop and the chip top level accounts for the drop above M7. The grid that
this assumes is the integration rule of the TRM Block Specification,
section 9. It has one ``VDD`` and one ``VSS`` strap on M8, 1.6 um wide, every
43.2 um, placed as below in block coordinates.

======= =========================== ============================================
Net     M8 strap centre lines       Feed points
======= =========================== ============================================
``VDD`` y = 8.64 + 43.2 *k* um,     102 (6 straps over the 17 M7 straps)
        *k* = 0..5
``VSS`` y = 10.80 + 43.2 *k* um,    102
        *k* = 0..5
======= =========================== ============================================

``scripts/feed_points.py`` writes these points from the floorplan into the
sign-off configuration (``make feed-points``). With 2 mW in each of the 16
SRAM macros, run 08 gives a static drop of 2.01% on ``VDD`` and 1.96% on
``VSS``, against the limit of 3% per rail (sign-off check ``ir``). The figure
holds only for a grid aligned as above: a grid whose last strap lies 43 um
from an edge leaves the macros along that edge fed from one side. The vias
from M8 down to the M7 pins, and M9, are the chip's to draw.

3.3 Power at idle and at full load
----------------------------------

The idle-to-full-load power ratio is measured on the routed netlist with the
extracted parasitics. ``make check-power`` (``scripts/power_ratio``) runs the
testbench's ``workload`` and ``idle`` runs on the routed netlist, from a
random two-state register state, dumps the activity of the window that each
run states with its ``FIGURE`` lines, and computes the power at the typical
corner (TT, 0.70 V, 25 C). The results of run 08 are given below.

============= ======================= =================== ================= ============
Run           Window (ns)             Standard cells (mW) SRAM macros (mW)  Total (mW)
============= ======================= =================== ================= ============
``workload``  1,277.5 to 5,777.5      26.10               45.10             71.20
              (3,600 cycles of one
              hit per cycle)
``idle``      960.0 to 3,960.0        1.45                2.06              3.51
              (2,400 cycles, no
              traffic)
============= ======================= =================== ================= ============

The idle standard-cell power is 5.56% of the full-load figure, against the
limit of 15%. The sign-off's own power check, on the same workload window,
gives 25.6 mW for the standard cells (clock 10.1 mW, sequential 7.3 mW,
combinational 8.2 mW). Every figure here is an estimate: the SRAM macros have
typical views only, and the activity comes from a simulation without cell
delays, so it has no glitches.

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
figure to balance against. The insertion delays of run 08 are given below in
ps, with a ``BUFx4_ASAP7_75t_R`` driving each clock pin.

=========== =========================== ===== ======= =====
Clock       Figure                      Slow  Typical Fast
=========== =========================== ===== ======= =====
``clk``     mean at port registers      284.2 213.8   174.6
``clk``     earliest sink               237.5 182.4   151.3
``clk``     latest sink                 315.8 239.2   196.2
``clk``     latest flop                 337.1         207.3
``clk``     skew, flops and SRAM pins   70.5          41.6
``reg_clk`` mean at port registers      86.9  60.5    46.0
``reg_clk`` earliest sink               52.7  40.5    32.9
``reg_clk`` latest sink                 60.4  46.1    37.4
=========== =========================== ===== ======= =====

The mean arrival is the sign-off's reference for the port budgets. The
earliest and latest sink are the minimum and maximum clock tree path of the
timing model at a clock slew of 20 ps, which a chip-level tree builder reads
from the model. They are taken without the port driver and without OCV. The
latest flop and the skew over flops and SRAM clock pins come from
``make check-clock`` with the port driver and the 5% OCV derate, which adds
about 20 ps. The corners are defined in section 8.

4.2 SRAM clock arrival
----------------------

The SRAM clock pins hang on the register tree of their own unit and are meant
to be clocked 20 to 40 ps before the flops that drive their inputs (TRM Block
Specification, section 8.3). ``make views`` writes a report of every SRAM
clock pin at the slow and fast corners (``trm_sram_clock_slow.rpt`` and
``trm_sram_clock_fast.rpt``, by ``scripts/sram_clock_table.tcl``). For each of
the 20 clock pins of the 16 macros it gives the pin's arrival, the minimum,
mean and maximum clock arrival of the flops that drive the macro's inputs and
of the flops that capture its outputs, and the worst setup and hold slack of
those paths. The heat counter macros have a read and a write clock each. The
run 08 figures are summarized below by macro group, in ps.

====== ============== ============ ============= ============= ========== ========= ========= =========
Corner Group          SRAM clock   Driving flops Offset        Capture    Input     Input     Output
                                   mean                        flops mean setup     hold      hold
====== ============== ============ ============= ============= ========== ========= ========= =========
Slow   remap tags     258.8..261.2 294.0         32.8..35.2    283.2..    210.1     118.0     124.6
                                                               299.9
Slow   remap entries  255.0..261.6 294.8         33.2..39.8    292.3..    189.6     119.3     121.0
                                                               304.2
Slow   heat counters  258.5..266.4 293.5..315.0  27.1..50.4    302.7..    822.5     103.3     114.5
                                                               315.8
Slow   page buffer    275.7..283.3 288.9..290.7  7.4..14.3     293.0..    127.7     113.2     128.3
                                                               299.8
Fast   remap tags     161.1..166.4 178.5         12.1..17.4    174.3..    677.4     29.9      160.8
                                                               180.4
Fast   remap entries  160.6..167.1 179.1         12.0..18.5    179.6..    666.0     26.1      154.8
                                                               186.1
Fast   heat counters  162.5..171.0 178.2..196.8  7.2..26.5     183.0..    1,002.9   18.5      148.3
                                                               196.6
Fast   page buffer    172.1..177.9 177.0..178.4  0.3..6.3      178.1..    623.0     19.9      157.9
                                                               183.4
====== ============== ============ ============= ============= ========== ========= ========= =========

The offset is the mean arrival of the driving flops less the macro's clock
arrival, and the slack columns give the worst path of the group. Every path
into and out of the macros meets setup and hold at both corners, with at
least 18.5 ps of hold. The offsets lie outside the planned 20 to 40 ps at 8
of the 20 clock pins at the slow corner and at 16 at the fast corner (an open
item of the TRM Block Specification, section 13.3). The SRAM views are
typical only, so every figure of this table is an estimate.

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
chains are listed below, as ``make check-scan`` (``scripts/scan_shift_sim``)
found them by shifting a pattern through the routed netlist of run 08.

============== =========== ============ ===================================
Chains         Clock       Flops        Output against input
============== =========== ============ ===================================
0, 2, .., 28   ``clk``     659 each     inverted
1, 3, .., 29   ``clk``     660 each     true
30             ``clk``     660          true
31             ``reg_clk`` 82           true
============== =========== ============ ===================================

The ASAP7 scan flop has an inverting output only, so a chain inverts when it
holds an odd number of flops, and the tester's patterns must allow for it. No
chain crosses clocks, and the synchronizer flops are in no chain. To shift,
the tester holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
100 MHz (10 ns). ``scan_en`` is the test enable of every clock gate, so the
clocks reach every scan flop during shift. In functional mode both pins must
be held at 0. The scan ports are timed in shift mode with 4 ns of external
delay on each side. In functional mode chains 0 to 30 are timed with 500 ps
on ``clk`` and chain 31 with 4 ns on ``reg_clk``.

7 Port timing budgets
=====================

Every input is registered at its edge and every output leaves from a
register, with at most one buffer between the register and its pin, so no
path runs from an input pin to an output pin. Each interface has an external
delay budget, counted from the mean clock arrival at the block's port
registers (section 4.1), so the block's insertion delay cancels against the
chip's tree. The budgets and the worst slack of run 08 at sign-off are given
below, in ps. Setup is at the slow corner and hold at the fast corner, with
a ``BUFx4_ASAP7_75t_R`` driving every input, 4 fF on every output, 35 ps of
setup and 8 ps of hold uncertainty, and 5% OCV.

==================== =========== ========== ======= ===== ======= ======
Interface            Clock       External   Input   Input Output  Output
                                 delay      setup   hold  setup   hold
==================== =========== ========== ======= ===== ======= ======
Host                 ``clk``     500        162.8   15.2  253.2   54.6
Memory               ``clk``     680        80.1    20.5  188.5   58.2
Compression engine   ``clk``     560        136.9   22.5  258.4   53.2
Register port        ``reg_clk`` 4,000      5,758.8 21.2  5,750.5 63.5
Scan, functional     ``clk``     500        411.2   12.5  447.1   60.5
mode
==================== =========== ========== ======= ===== ======= ======

The minimum external delay is 0 on every port, so the block meets hold for
data that changes at the chip's own clock edge, counted from the same mean
arrival. The input slacks are read from the sign-off's table of endpoints. The
scan row covers chains 0 to 30. ``rst_n`` and ``reg_rst_n`` are bounded to
1.25 ns from the pin to the synchronizer and have no hold check.

The timing model reproduces the sign-off at the ports once the chip top
applies its 5% OCV derate to the block's arcs, as it does to any cell. The
model's clock-to-output delays carry no derate, while its setup and hold
checks do. ``scripts/model_ports.tcl`` places the model alone in a wrapper,
gives bit 0 of one data bus of each interface the sign-off's constraints,
and compares the slack with the sign-off's. The run 08 figures are given
below, in ps, as model slack less sign-off slack.

==================== ====== ====== ====== ======
Port                 Slow   Slow   Fast   Fast
                     setup  hold   setup  hold
==================== ====== ====== ====== ======
``host_wr_data[0]``  -1.7   +3.4   +0.1   +0.9
``mem_rsp_data[0]``  -0.7   +2.1   +0.0   +0.8
``cmp_rx_data[0]``   -13.1  +14.8  -6.2   +8.2
``reg_wdata[0]``     +0.7   +1.3   +0.9   -0.4
``host_rsp_data[0]`` -1.0   +1.0   -1.4   +1.1
``mem_wr_data[0]``   -2.0   +1.5   -1.5   +1.1
``cmp_tx_data[0]``   -2.1   +2.1   -1.3   +1.1
``reg_rdata[0]``     -5.3   +7.2   -3.0   +3.7
==================== ====== ====== ====== ======

The model lumps the wire between a pin and its input buffer into the pin's
capacitance. Where that wire is long, as at the compression engine inputs
(20 fF at ``cmp_rx_data[0]``), the model reads hold up to 15 ps better than
the layout, so the chip top should keep that much hold margin at those pins.

8 Hand-off views and corners
============================

``make views`` writes the views below into ``build/trm/views`` from the final
routed layout. Each timing model is written in a session with its corner
alone loaded, and without the input drivers of the constraints, since the
chip top times its own drivers. The LEF abstract is then checked by
``scripts/lef_check.py`` (section 2).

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
extractor and holds 184.6 pF of wire capacitance on run 08. The sign-off
extracts afresh from the same rules with the open extractor and gets
171.3 pF, so the views' SPEF holds 7.8% more, and timing on it is the more
pessimistic. The timing models and the SRAM clock report rest on the views'
SPEF.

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

- The block is not signed off. The sign-off of run 08 ended SIGNOFF OPEN, with
  the mutant score (25 of 30 caught, 26 needed) as its only open check.
- Eight of the 20 SRAM clock pins lie outside the planned 20 to 40 ps early
  window at the slow corner, and 16 at the fast corner. Hold is met at every
  SRAM pin.
- The 2.16 um margin between core and outline is to be agreed with the chip
  top level.
- The IR drop figure holds only for the chip grid of section 3.2.
