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
Specification. Release 1.5 is revision 3, made by an ECO on the layout of
release 1.4, which is a full-layer revision with the function of revision 2.
Revision 3 mends three faults of revision 2 (section 9) and keeps its ID,
registers, ports, outline and pins. Software tells revision 2 from earlier
releases by ID.

This datasheet gives what the chip top level needs to place, supply, clock,
reset, test and time the block. The figures are those of release 1.4 unless
stated otherwise, and each names the run that gave it. Release 1.5 changes
19 cells and 50 nets of release 1.4's layout, and its figures, where they
differ, are given in section 9.2. Release 1.4 is the
layout of run 48, a ``make signoff`` with ``--record`` from a clean checkout
of commit aab6901 with an empty build folder and the locked limits beside it.
It builds the block through the layout flow, the ECO stage and the hand-off
views, and then runs the sign-off command and the own checks on that build.
Once the clock tree is built, the layout flow downsizes to BUFx8 the 37
BUFx12f leaf buffers of the part of the ``clk`` tree that runs at idle, which
goes from the port to the unit gates, to the 414 bank gates on the port's own
net and to the 174 registers without a gate (TRM Block Specification, section
8.1). The ECO stage then recovers area and power on the extracted wires and
repairs setup back to 60 ps (TRM Block Specification, section 14.2). The final
DEF of run 48 is byte for byte that of run 47 (SHA-256 93ac132f...), the last
of runs 39 to 47, which took up the idle power, and its views equal those kept
in the repository, so runs 47 and 48 describe one layout.

The sign-off of run 48 ended SIGNOFF PASS with 29 checks passed. Its check
``record`` was not applicable, because with ``--record`` the command writes
the run's figures into ``runs/signoff.csv`` for a release run to compare with.
Every own check passed, among them the global route overflow with 34 tracks
against 37 and the idle standard-cell power with 1.336 mW against 1.36 mW. Run
49, the release run, is the same command with ``--release`` from a clean
checkout of the release commit 62a646a. It rebuilt the same layout and ended
SIGNOFF PASS with 30 checks passed, ``record`` among them, and every own
check passed again.

The first candidate of release 1.4 was the layout of runs 37 and 38 (commit
594509d, final DEF SHA-256 6ced4e77...). Its release run, run 38, ended
SIGNOFF PASS with 30 checks passed, ``record`` among them, but its own
checks missed two goals of release 1.4, the global route overflow with 39
tracks against 37 and the idle standard-cell power with 1.410 mW against
1.36 mW. That candidate was therefore not released.

Release 1.4 keeps the outline, the pins, the supply pins, the macro places
and the spare cell places of release 1.2, and its LEF abstract and spare
cell list are byte for byte those of release 1.2. Everything inside the
outline is laid out afresh. Earlier releases are described in section 9.2.

2 Outline, pins and layers
==========================

2.1 Outline
-----------

The block is a rectangle of 186.624 um by 233.280 um (43,535.6
um\ :sup:`2`), with its origin at the lower left corner (runs 11, 14, 18 and
38). Its standard-cell core of 182.304 um by 228.960 um lies 2.16 um inside
the outline on every side. The outline was derived from the synthesized
netlist of release 1.2 and is now frozen (TRM Block Specification, section
7.1). Revision 2's netlist would derive a core one site column wider, so
release 1.4 keeps release 1.2's outline. The 2.16 um margin is the block's
own choice and is still to be agreed with the chip top level. Coordinates in
this datasheet are given for the orientation N.

2.2 Pins
--------

Every signal pin lies on the edge of its interface, as listed below for runs
11, 14, 18 and 38. The counts and layers are those that
``scripts/lef_check.py`` reads from the LEF abstract, which ``make views``
checks on every build. The extent is the span of the pin centres.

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
(runs 11, 14, 18 and 38).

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
are no routing layers. The abstract of release 1.4 passed this check in runs
38 and 48, as those of runs 11, 12, 14 and 16 to 18 did.

2.4 Spare cells
---------------

The block carries 88 clusters of spare cells for metal-only ECOs, 1,936 cells
and 228.4 um\ :sup:`2` in all (1.9% of the standard-cell area of 12,250.2
um\ :sup:`2`, run 48). The clusters stand where release 1.2 had them. Every
cluster is the same, on two rows 4.9 um wide, and holds the cells below. All
inputs, the flops' clock pins included, are tied by the cluster's own tie
cells, every output is open, and the cells are fixed. Spare cells are in no
scan chain. Their names begin with ``spare_x``\ *i*\ ``_y``\ *j*, the
cluster's column and row on the grid.

================================================ ====== =========
Cell                                             Count  Threshold
================================================ ====== =========
DFFHQNx1                                         2      RVT
INVx2                                            4      LVT
NAND2x1, NOR2x1                                  2, 2   LVT
AOI21x1, OAI21x1, AOI22x1, OAI22x1               1 each LVT
AO22x1 (2:1 mux with an inverter on the select)  2      LVT
XOR2x1                                           2      LVT
BUFx4                                            2      LVT
TIEHIx1, TIELOx1                                 1 each RVT
================================================ ====== =========

The clusters stand on a 15 um grid over the core, outside the macro groups
and 12 um around the core centre, where the clock root is (TRM Block
Specification, section 7.5). The lower-left corners of the clusters in die
coordinates are listed below by grid row. The file ``trm_spare_cells.txt`` of
the hand-off views gives every spare cell's name, cell, place and
orientation.

===== ============ ============ =====================================================
Row   y (um)       Clusters     x of each cluster (um)
===== ============ ============ =====================================================
0     11.6         2            8.0, 173.1
1     26.7         2            8.0, 173.1
2     41.6         2            8.0, 173.1
3     56.7         12           8.0, 21.6, 38.1, 53.1, 68.0, 83.1, 96.4, 113.1,
                                128.0, 143.0, 158.1, 171.3
4     71.6         12           as row 3
5     86.7         12           as row 3
6     101.5        12           as row 3
7     116.6        10           as row 3 without 83.1 and 96.4 (clock root)
8     131.2        12           as row 3, with 173.1 in place of 171.3
9     146.6        2            8.0, 173.1
10    161.7        2            8.0, 173.1
11    176.6        2            8.0, 173.1
12    191.7        2            8.0, 173.1
13    206.6        2            8.0, 173.1
14    221.7        2            8.0, 173.1
===== ============ ============ =====================================================

3 Power
=======

3.1 Supply pins
---------------

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Each
has 17 straps on M7, 0.544 um wide and 10.8 um apart, which run from
y = 2.151 um to y = 231.129 um (runs 11, 14, 18 and 38). The straps of one
net are its pin, and the chip's M8 grid connects to them from above. Their
centre lines are given below.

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
sign-off configuration (``make feed-points``). The floorplans of runs 14 and
18 give the same points as that of run 11, which are the points above. The M7
pins of release 1.4 are those of release 1.2, and the sign-off of run 48 fed
the grid at the same 102 points a net. The static drop is checked by the
sign-off (check ``ir``) with 2 mW in each of the 16 SRAM macros, against the
limit of 3% per rail. The drop of run 48 is given below, with the point of
the worst drop in block coordinates. Release 1.2 (run 18) and the first
candidate of release 1.4 (run 38) gave the same figures.

======= ===== ========= =================================================
Net     Drop  Drop (mV) Worst point
======= ===== ========= =================================================
``VDD`` 2.15% 15.1      page buffer ``u_migrate.u_buf_b_hi``, (152.3, 157.4)
``VSS`` 2.12% 14.9      heat counters ``u_heat.u_bank0``, (21.5, 213.1)
======= ===== ========= =================================================

The figure holds only for a grid aligned as above: a grid whose last strap
lies 43 um from an edge leaves the macros along that edge fed from one side.
The vias from M8 down to the M7 pins, and M9, are the chip's to draw.

3.3 Power at idle and at full load
----------------------------------

The idle-to-full-load power ratio is measured on the final netlist with its
extracted parasitics. ``make check-power`` (``scripts/power_ratio``) runs the
testbench's ``workload`` and ``idle`` runs on the final netlist, from a
random two-state register state, dumps the activity of the window that each
run states with its ``FIGURE`` lines (``load_start_ns`` to ``load_end_ns``
and ``idle_start_ns`` to ``idle_end_ns``), and computes the power at the
typical corner (TT, 0.70 V, 25 C). The results of run 48 are given below,
and run 47 gave the same figures.

============= ======================= =================== ================= ============
Run           Window (ns)             Standard cells (mW) SRAM macros (mW)  Total (mW)
============= ======================= =================== ================= ============
``workload``  1,327.5 to 5,827.5      22.93               45.13             68.06
              (3,600 cycles of one
              hit per cycle)
``idle``      960.0 to 3,960.0        1.336               2.06              3.40
              (2,400 cycles, no
              traffic)
============= ======================= =================== ================= ============

On run 48 the idle standard-cell power is 5.83% of the full-load figure,
against the limit of 15% (release 1.2, run 18: 5.57%). The standard-cell
power splits as below, in mW. Hold buffers are the cells that hold repair
inserted, and logic is every other combinational cell.

============= ========== ========= ======= ============
Run           Clock tree Registers Logic   Hold buffers
============= ========== ========= ======= ============
``workload``  9.32       7.15      6.26    0.21
``idle``      1.144      0.182     0.010   0.000
============= ========== ========= ======= ============

Release 1.2 (run 23) split into 9.43, 7.13, 6.55 and 1.26 mW at full load and
1.163, 0.177, 0.012 and 0.003 mW at idle. Release 1.4 meets its goals of
23.2 mW at full load and 1.36 mW at idle, which is release 1.2's idle
figure. The first candidate (run 38) drew 1.410 mW at idle, 1.218 mW of it
in the clock tree, because the part of the tree that runs at idle has more
buffers than in release 1.2. In release 1.4 the leaf buffers of that part
are BUFx8 (section 1), which takes the clock tree at idle to 1.144 mW. The
spare cells add only leakage, since their inputs are tied and their flops
are not clocked.

The sign-off's own power check (check ``power``) reads the activity of the
``workload`` run over its load window of 3,600 cycles (1,317.5 to 5,817.5 ns
in the sign-off's simulation) at the typical corner. Its figures of run 48
are given below.

=============== ========== ==============================================
Part            Power (mW) Note
=============== ========== ==============================================
Standard cells  22.5       9.2 clock, 7.0 sequential, 6.3 combinational
SRAM macros     77.1       Liberty power and 2 mW a macro
Total           99.6
=============== ========== ==============================================

On run 48 the standard-cell figure lies 0.4 mW under that of ``make
check-power``. The macro figure is 32.0 mW above it, which is the 2 mW a
macro that the sign-off configuration states for the IR drop (section 3.2),
counted for all 16 macros on top of their Liberty power. Every figure here
is an estimate: the SRAM macros have typical views only, and the activity
comes from a simulation without cell delays, so it has no glitches.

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
figure to balance against. The insertion delays of release 1.4 are given
below in ps. The sinks come from the timing models kept in the repository,
which run 48 rebuilt equal, and the latest flop and the skew from the clock
check of run 48.

=========== =========================== === ===== ======= =====
Clock       Figure                      Run Slow  Typical Fast
=========== =========================== === ===== ======= =====
``clk``     earliest sink               48  232.0 175.3   142.8
``clk``     latest sink                 48  307.6 232.3   189.9
``clk``     latest flop                 48  328.4         200.2
``clk``     skew, flops and SRAM pins   48  70.7          44.1
``reg_clk`` earliest sink               48  77.8  59.3    48.2
``reg_clk`` latest sink                 48  86.9  65.6    53.6
``reg_clk`` latest flop                 48  107.0         60.5
``reg_clk`` skew                        48  4.3           3.0
=========== =========================== === ===== ======= =====

The earliest and latest sink are the minimum and maximum clock tree path of
the timing model for a rising clock at a clock slew of 20 ps, which a
chip-level tree builder reads from the model. They are taken without the
port driver and without OCV. The latest flop and the skew over flops and SRAM
clock pins come from ``make check-clock``, with a ``BUFx4_ASAP7_75t_R``
driving each clock pin and the 5% OCV derate, which adds about 20 ps. On runs
47 and 48 both clocks kept within the specification's limits of 350 ps of
insertion delay and 80 ps of skew, and within the 341 ps and 71 ps that
release 1.4 is held to, as release 1.2 was (run 18: 325.1 ps and 65.1 ps at
the slow corner). The skew of ``clk`` at the slow corner lies only 0.3 ps
under 71 ps (first candidate, run 38: 69.5 ps). The corners are defined in
section 8.

The mean arrival at the port registers is the sign-off's reference for the
port budgets, and it comes from the sign-off's clock check (check
``clocks``). It is taken over the 3,704 port registers of ``clk`` and the 81
of ``reg_clk``. The figures of run 48 are given below in ps, with the largest
difference between a port register's arrival and the mean.

=========== ==================== ===== ======= =====
Clock       Figure               Slow  Typical Fast
=========== ==================== ===== ======= =====
``clk``     mean arrival         280.4 209.8   170.5
``clk``     largest difference   17.2  15.4    14.3
``reg_clk`` mean arrival         100.1 71.7    56.4
``reg_clk`` largest difference   2.0   1.6     1.6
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
heat counter macros have a read and a write clock each. The figures of the
views kept in the repository, which run 48 rebuilt equal, are summarized below
by macro group, in ps.

====== ============== ============ ============= ============= ========== ========= ========= =========
Corner Group          SRAM clock   Driving flops Offset        Capture    Input     Input     Output
                                   mean                        flops mean setup     hold      hold
====== ============== ============ ============= ============= ========== ========= ========= =========
Slow   remap tags     246.1..266.2 289.5         23.3..43.4    285.4..    127.6     124.0     130.4
                                                               289.6
Slow   remap entries  268.8..277.7 291.5         13.8..22.7    284.2..    142.9     114.7     147.1
                                                               291.0
Slow   heat counters  250.7..256.0 286.0..305.3  30.6..50.0    301.0..    807.4     96.9      114.4
                                                               307.8
Slow   page buffer    262.2..268.6 285.5..287.1  16.9..24.1    288.6..    102.8     114.5     134.7
                                                               296.5
Fast   remap tags     151.0..157.4 172.5         15.1..21.5    170.5..    628.9     33.5      156.7
                                                               173.4
Fast   remap entries  163.4..166.9 173.2         6.3..9.8      169.8..    636.6     24.3      170.0
                                                               172.8
Fast   heat counters  156.3..162.2 175.4..189.2  14.0..28.0    184.3..    999.5     13.7      146.8
                                                               190.5
Fast   page buffer    162.5..168.1 173.6..174.5  5.5..12.0     173.8..    608.2     22.3      163.3
                                                               181.5
====== ============== ============ ============= ============= ========== ========= ========= =========

The slack columns give the worst path of the group. Every path into and out of
the macros meets setup and hold at both corners, with at least 13.7 ps of hold
(read clock of ``u_heat.u_bank1``, fast corner). Every offset of the table is
positive, so every pin meets the lower bound of its window. The upper bound
needs the latest flop arrival, and the SRAM clock check (``make
check-sram-clock``), which also applies the port driver of the constraints,
found on run 48 offsets of 13.8 to 50.0 ps at the slow corner and
5.4 to 28.0 ps at the fast corner. Against upper bounds of 48.8 to 68.4 ps
and 57.4 to 73.9 ps, all 20 pins lay within their window at both corners.
The lowest offset, 5.4 ps at the page buffer, is lower than release 1.2's
6.2 ps (run 18). The SRAM views are typical only, so every figure of this
table is an estimate.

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

1. The DRAM controller front end pairs as usual the write halves that
   transfer until the block's ports close, three or four ``clk`` edges after
   ``rst_n`` falls, and drops a half whose partner has not transferred by
   then. A front end that accepts no transfer while ``rst_n`` is low meets
   this. The block keeps no pairing state across a reset (TRM Interface
   Specification, sections 4.2 and 10.1).
2. The compression engine must obey ``cmp_abort``. It is 1 from a core reset
   until the block is ready again, at least 256 cycles, and while it is 1 the
   engine discards its stream and all output not yet transferred. The engine
   must be empty when ``cmp_abort`` falls, and it must not be reset by
   ``rst_n`` (TRM Interface Specification, section 5.3).
3. An internal read of the block must be answered by memory before the second
   core reset that follows it, because the block tells old responses apart by
   a one-bit reset epoch (TRM Interface Specification, section 10.1).

A register port reset during an access that software abandons by dropping
``reg_req`` may have performed it, so a RELEASE_HI read may have popped an
entry that software never receives, and a push may have been made. Software
that resets the port in the middle of an access rebuilds its free pools from
the table. A requester that holds ``reg_req`` through the reset gets its
access performed once and acknowledged after the reset (revision 3, release
1.5; in earlier releases the held request is taken again as a new access).

In test mode (``test_mode`` = 1) each reset pin asserts its domain's reset
directly, so the tester controls the resets during scan (TRM Interface
Specification, section 10.3).

6 Scan
======

Every flop except the synchronizer flops and the spare flops (section 2.4)
is a scan flop, and the block has 32 scan chains. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. The chains of release 1.4 are listed below,
18,592 scan flops in all, with chain 31 alone on ``reg_clk`` (run 48, as runs
37 and 38). The clock tree stage stitched them again in the order of clock
arrival, so that most shift paths meet hold without buffers (TRM Block
Specification, section 10). Their flop-to-flop wire is 33,472 um (run 48),
against 32,777 um on the first candidate (run 38) and 27,186 um for release
1.2's chains, which ran by location alone. Release 1.2 had 18,591 scan flops,
with chains 15 and 30 at 598 flops (run 18).

============== =========== ============ ===================================
Chains         Clock       Flops        Output against input
============== =========== ============ ===================================
0 to 9,        ``clk``     597 each     inverted
11 to 19,
21 to 29
10, 20, 30     ``clk``     598 each     true
31             ``reg_clk`` 82           true
============== =========== ============ ===================================

The shift test (``make check-scan``, ``scripts/scan_shift_sim``) shifts a
pattern through every chain of the final netlist, and fails on any plain
flop outside the chains other than the synchronizer stages and the spare
flops. On run 48 it passed on all 32 chains and 18,592 scan flops, 82 to
598 flops a chain, with 256 bits shifted through each chain after it was
filled, and found 8 synchronizer stages and 176 spare flops outside the
chains. The ASAP7 scan flop has an inverting output
only, so a chain inverts when it holds an odd number of flops, and the
tester's patterns must allow for it. No chain crosses clocks, and the
synchronizer flops are in no chain. To shift, the tester holds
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
sign-off of run 48 in ps. Setup is at the slow corner and hold at the fast
corner, with a ``BUFx4_ASAP7_75t_R`` driving every input, 4 fF on every
output, 35 ps of setup and 8 ps of hold uncertainty, and 5% OCV. The scan rows
are those of the functional mode.

==================== =========== ========== ======= ===== ======= ======
Interface            Clock       External   Input   Input Output  Output
                                 delay      setup   hold  setup   hold
==================== =========== ========== ======= ===== ======= ======
Host                 ``clk``     500        146.6   9.8   228.9   63.0
Memory               ``clk``     680        75.4    7.2   178.9   56.9
Compression engine   ``clk``     560        131.6   8.2   214.8   58.5
Register port        ``reg_clk`` 4,000      5,710.1 15.7  5,722.7 71.4
Scan, chains 0 to 30 ``clk``     500        298.1   5.8   154.7   78.4
Scan, chain 31       ``reg_clk`` 4,000      5,807.2 26.8  5,742.5 83.7
==================== =========== ========== ======= ===== ======= ======

The minimum external delay is 0 on every port, so the block meets hold for
data that changes at the chip's own clock edge, counted from the same mean
arrival. The input slacks are read from the sign-off's table of endpoints.
``rst_n`` and ``reg_rst_n`` are bounded to 1.25 ns from the pin to the
synchronizer and have no hold check. The scan input hold slack of chains 0
to 30 (``scan_in[2]``) is also the worst hold slack of the whole block at
sign-off, and the worst of the functional inputs is that of the memory
inputs (``mem_rsp_data[263]``). Release 1.4 repairs hold without the 20 ps
margin of release 1.2 (TRM Block Specification, section 14.2), so its input
hold slacks are lower than release 1.2's, whose worst was +14.9 ps (run 18).
The worst setup slack of the block, +66.8 ps at the slow corner, lies on a
path between two registers inside it. On its own extraction the ECO stage of
run 48 found +86.7 ps of setup at the slow corner after routing, and five
ends under its hold target of 3 ps at the fast corner, the worst at
-1.2 ps, which it gave delay cells. Its recovery of area and power took
setup to +53.4 ps, and its repair of two ends brought it back to +57.4 ps,
with +3.5 ps of hold, as in run 47.

The timing model reproduces the sign-off at the ports once the chip top
applies its 5% OCV derate to the block's arcs, as it does to any cell. The
model's clock-to-output delays carry no derate, while its setup and hold
checks do. ``scripts/model_ports.tcl`` places the model alone in a wrapper,
gives bit 0 of one data bus of each interface the sign-off's constraints,
and compares the slack with the sign-off's, where it times each port's own
worst path on the sign-off's netlist and extraction and checks that figure
against the sign-off's timing table. It is no part of ``make signoff``. It is
run by hand in ``sta`` on a build whose sign-off has finished, with the
sign-off's output folder (``SIGNOFF_DIR``), at the slow and fast corners. On
revision 3's views and sign-off of run 50 (the layout before the wider
demotion cancel, not compared again on run 51's) it gave the figures below,
in ps, as model slack less sign-off slack, with every port paired and no FAIL line
(on release 1.4's build of run 48, the largest differences were +12.3 ps of
hold at ``cmp_rx_data[0]`` and +3.1 ps of setup at ``reg_wdata[0]``).

==================== ====== ====== ====== ======
Port                 Slow   Slow   Fast   Fast
                     setup  hold   setup  hold
==================== ====== ====== ====== ======
``host_wr_data[0]``  -2.6   +4.5   +0.2   +0.9
``mem_rsp_data[0]``  -3.3   +6.7   -2.0   +3.6
``cmp_rx_data[0]``   -8.3   +11.6  -3.2   +4.8
``reg_wdata[0]``     +3.0   -0.1   +1.2   +0.1
``host_rsp_data[0]`` -4.5   +4.4   -3.5   +3.2
``mem_wr_data[0]``   -0.5   +0.4   -1.1   +1.1
``cmp_tx_data[0]``   -0.6   +0.5   -0.6   +0.5
``reg_rdata[0]``     -5.3   +6.0   -2.5   +2.8
==================== ====== ====== ====== ======

The model lumps the wire between a pin and its input buffer into the pin's
capacitance. Where that wire is long, as at the compression engine inputs,
the model reads hold up to 11.6 ps better than the layout at the slow corner
and up to 4.8 ps better at the fast corner, and release 1.4's layout read up
to 12.3 ps. Setup is read at most 3.1 ps better than the layout
(``reg_wdata[0]``, slow corner, releases 1.4 and 1.5), on a 4 ns budget.
When the chip top times the block's ports with the model, it should
therefore keep 12.3 ps of hold margin and 3.1 ps of setup margin there.

8 Hand-off views and corners
============================

``make views`` writes the views below into ``build/trm/views`` from the final
layout, which is the ECO stage's when it repaired anything and the routed
layout otherwise. Each timing model is written in a session with its corner
alone loaded, and without the input drivers of the constraints, since the
chip top times its own drivers. The LEF abstract is then checked by
``scripts/lef_check.py`` (section 2). The views of release 1.4 were built
this way from the ECO stage's layout (section 7). The abstract, the three
timing models, both constraint files, the SRAM clock reports and the spare
cell list of the release are also kept in the repository under ``views/``,
each marked in its first lines as made by ``make views``, and every sign-off
compares them with a fresh build. The sign-off of run 48 found the nine
files equal to those of its build (check ``rebuilt``).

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
``trm_spare_cells.txt``          every spare cell's name, cell, place and orientation
================================ =====================================================

The corners are given below. The kit has one set of extraction rules, so one
SPEF serves every corner. The views' SPEF comes from the layout tool's
extractor and holds 172.8 pF of wire capacitance on run 48, the sum of its net
totals. The sign-off extracts afresh from the same rules with the open
extractor and found 161.2 pF on run 48, so the views' SPEF holds 7.2% more and
timing on it is the more pessimistic. The timing models and the SRAM clock
report rest on the views' SPEF.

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

9 Revisions and registers
=========================

Release 1.5 is revision 3. It mends three faults of revision 2 without a
change of the register map: the switch of a page withdraws the table fetch
of its miss status register that has not yet been queued, so a request never
goes to another page's location; a write to a sent line of a demoting page
cancels the demotion also when it misses or waits behind an older request
of its page; and a register access held through a
register port reset is performed once and acknowledged after it (section 5,
and the TRM Interface Specification, sections 10.2, 11.2 and 11.3). ID reads
0x54524D02 as in releases 1.3 and 1.4, so software cannot tell revision 3 by
ID. Release 1.4 is a full-layer revision of the block with the function of
revision 2. Revision 2 was first made as release 1.3, by a metal-only ECO on
the final layout of release 1.2 (TRM Block Specification, section 14.4).
Release 1.4 carries that function in its RTL and is laid out afresh, so every
mask is new. Every release has the same ports, clocks, resets and register
addresses. The register facts that differ are listed below.

=============== ============================ ==========================================
Register        Releases 1.0 to 1.2          Releases 1.3 and 1.4
=============== ============================ ==========================================
ID (0x00)       0x54524D01                   0x54524D02

STATUS (0x08),  read-only, cleared by the    write-one-to-clear, cleared only by a write
bit 6           next completed promotion or  with bit 6 at 1 or by a core reset
                by a core reset
=============== ============================ ==========================================

Every other bit of STATUS is read-only in every release, and a write of
STATUS returns 0 on ``reg_rdata`` like any register write. Software reads ID
to know the revision. Releases 1.3 and 1.4 read the same ID, because their
function is the same. From release 1.3 on, software clears bit 6 by writing
0x00000040 to STATUS after it has handled the failed promotion. In releases
up to 1.2 a later completed promotion can clear bit 6 before software reads
it, so a failed promotion can go unseen, and the write of 0x00000040 is
ignored. The TRM Interface Specification, section 9.3, gives the edge at
which the clear takes effect and the outcome of a failure at that edge.

9.1 Hand-off views of releases 1.4 and 1.5
------------------------------------------

The views of release 1.5 are kept in ``views/rev3`` and written by ``make
rev3-views`` from revision 3's final layout (run 51). Its LEF abstract,
spare cell list and both constraint files equal release 1.4's but for their
first line. Its timing models and SRAM clock reports come from its own
extraction. A chip top that takes release 1.5 takes its GDS, netlist, SPEF
and the three timing models again, and verifies the merged GDS with DRC and
LVS, since 19 cells, 50 nets and 19 cell sizes changed. The floorplan, the
supply pins and the scan chains stay those of release 1.4.


The views kept in ``views/`` are those of release 1.4, from commit 415f088 on.
``make views`` writes them from release 1.4's final layout, and every sign-off
compares them with a fresh build (section 8), as run 48 did. The views of the
first candidate (commit 594509d) differ from them in every file but the LEF
abstract and the spare cell list. The constraint files differ only in the
register that their port delays name as reference pin
(``u_migrate.read_slot_q[0]`` in place of ``u_host.s0_data_q[386]``). A chip
top that took the first candidate's views must take all the others again, with
the netlist, the SPEF and the GDS. The views of revision 2 (``views/rev2``)
are no longer on the main line. They stay in the repository at commit 2f431d2,
which is release 1.3.

Release 1.4 is laid out afresh, so the chip top level must take it as a new
macro and verify it again as listed below, even where a view reads as
release 1.3's.

- Layout. Every mask of the block is new, the base layers included. The
  merged chip GDS needs DRC and LVS again with release 1.4's GDS and netlist.
- Abstract and power. The LEF abstract is byte for byte release 1.2's, so
  the outline, pins, blockages and supply pins still fit the chip floorplan
  and the grid of section 3.2. The cells and their power are new, so the IR
  drop is analysed again at the feed points.
- Timing. The three timing models, both constraint files, the SPEF and the
  SRAM clock reports are new. Chip-level timing, the port margins of section
  7 and the SRAM clock arrival of section 4.2 are checked again with them.
- Scan. The netlist and the order of the scan chains are those of release
  1.4's layout, so the test patterns are generated again (section 6).
- Spare cells. The spare cells stand where release 1.2 had them, and the
  spare cell list is byte for byte release 1.2's, but the nets around them
  are new. A metal-only ECO plan made on release 1.3's netlist and list
  therefore does not carry over. The logic that release 1.3 built from
  eleven spare cells is synthesized with the rest of the block, and no spare
  cell is used.

9.2 Releases
------------

Releases 1.2 to 1.5 are rebuilt from their own commits with ``make
signoff``, each in a clean checkout with an empty build folder. The run
that built and checked each release and its release run are listed below.

======= ======= ====== ===============================================================
Release Commit  Runs   What ``make signoff`` builds and signs off
======= ======= ====== ===============================================================
1.2     4816b5f 18, 19 the layout and views of release 1.2, then the sign-off of
                       ``signoff/trm.toml`` and every own check

1.3     2f431d2 21, 22 release 1.2 as above, then revision 2 by the metal-only ECO on
                       that final layout, its views in ``build/rev2/views``, and the
                       sign-off of ``signoff/trm_rev2.toml`` with every own check on
                       revision 2's layout

1.4     62a646a 48, 49 the layout and views of release 1.4, then the sign-off of
                       ``signoff/trm.toml`` and every own check

1.5     7f8fa67 51, 52 release 1.4 as above, then revision 3 by the ECO on that
                       final layout, its views in ``build/rev3/views``, and the
                       sign-off of ``signoff/trm_rev3.toml`` with every own check on
                       revision 3's layout
======= ======= ====== ===============================================================

Release 1.5 was built and checked by run 51, ``make signoff
SIGNOFF_ARGS="--record -j 14"`` from a clean checkout of commit c605ee1 with
an empty build folder. It rebuilt release 1.4 exactly (the start digest held)
and revision 3 on its final layout. Both sign-offs ended SIGNOFF OPEN on the
migration time under full host load alone, a goal that joined the
specification's limits after release 1.4: release 1.4 with 28 checks passed
and 227 cycles from its own bench, revision 3 with 28 checks passed,
``frozen`` and ``equiv`` among them, and 251 cycles with one seed. Revision
3's ``rebuilt`` check failed in run 51 because the committed views were still
those of the previous layout. With run 51's views committed (5ffbaa1), the
check alone on run 51's build (run 52) passed 9 of 9. Every own check passed
on both layouts.
No release run was made, because the release bars admit no open item, so
release 1.5 is not signed off. Revision 3's main figures are setup at the
slow corner +66.9 ps, hold at the fast corner +6.1 ps, workload power
99.65 mW, standard-cell area 12,252.3 um2 and IR drop 2.15%.

Release 1.4 was built and checked by run 48, ``make signoff
SIGNOFF_ARGS="--record -j 14"`` on commit aab6901. Its sign-off ended SIGNOFF
PASS with 29 checks passed, and every own check passed. The release commit
62a646a adds the figures that run 48 recorded, the run records, an own report
and documents, and changes no input of the layout. Run 49, the release run,
is the same command with ``--release`` from a clean checkout of 62a646a. It
ended SIGNOFF PASS with 30 checks passed, ``record`` among them, and every own
check passed. The final
DEF of release 1.4 has the digest kept in ``eco/start_def.sha256`` from commit
415f088 on (SHA-256 93ac132f...), so a later metal-only ECO starts only from
the released layout (TRM Block Specification, section 14.3).

The first candidate of release 1.4, commit 594509d, was built by run 37
from commit 5a03746. Its release run, run 38 (``make signoff
SIGNOFF_ARGS="--release -j 8"``), ended SIGNOFF PASS with 30 checks passed,
``record`` among them, but its own checks failed on the global route
overflow and the idle power, as those of run 37 did. It was not released.

At commit 2f431d2 the ECO starts only when the rebuilt final DEF of release
1.2 has the digest committed with it, so revision 2 is rebuilt on exactly the
layout that it was made on. The views of release 1.2 are kept in ``views/``
at commit 4816b5f, and those of revision 2 in ``views/rev2`` at commit
2f431d2. Revision 2's LEF abstract and both constraint files equal release
1.2's apart from their first line. Its timing models and SRAM clock reports
come from its own extraction, and its SRAM clock offsets differ from release
1.2's by 0.3 ps at most. Its spare cell list says for each spare whether it
is free, a tie cell of its cluster, or used and on which net.

Release 1.2 was built by run 18 from commit 17278ec. Run 17, the same
command on commit d787f88, built the same layout and views, but its
sign-off failed the design check, because the bench then had 13 runs and
the sign-off admits 12. Commit 17278ec moved the bench's model cases into
its backpressure run. Release 1.1 is made from the layout of run 14, a
``make signoff`` of commit 2a1d3e3 that ended SIGNOFF PASS with 28 checks
passed. Run 15 rebuilt that layout with the same figures, and its release
run ended SIGNOFF PASS with 29 checks passed.

The main figures of the three releases are given below, from the sign-off
runs 18 and 21 on the same start layout and from run 48 on the layout of
run 47.

=============================== ================= ================= =================
Figure                          Release 1.2       Release 1.3       Release 1.4
                                (run 18)          (run 21)          (run 48)
=============================== ================= ================= =================
setup, func, SS / TT / FF (ps)  +56.3 / +214.7 /  +56.3 / +209.2 /  +66.8 / +219.5 /
                                +299.1            +295.1            +299.2
hold, SS / TT / FF (ps)         +38.6 / +23.1 /   +38.8 / +23.3 /   +16.1 / +10.5 /
                                +14.9             +14.8             +5.8
power, workload (TT)            101.06 mW         101.06 mW         99.65 mW
IR drop, VDD / VSS              2.15% / 2.12%     2.15% / 2.12%     2.15% / 2.12%
spare cells used                0 of 1,936        11 of 1,936       0 of 1,936
=============================== ================= ================= =================

10 Estimates and open items
===========================

The SRAM macros of the platform have one typical Liberty view each, which
timing derates by 10%. Every figure that rests on them is therefore an
estimate: the SRAM clock report, each timing path into or out of a macro, the
macro power, and the IR drop, which assumes 2 mW in each macro. The power
figures are also estimates, since the activity comes from a simulation
without cell delays. The GDS holds no SRAM layout.

The open items that concern the chip top are listed below. The others are
kept in the TRM Block Specification, section 13.

- Release 1.4 is made from the layout described here, which run 48 built from
  commit aab6901. Run 48 ended SIGNOFF PASS with 29 checks passed, and every
  own check passed. Its release run, run 49, ended SIGNOFF PASS with 30
  checks passed, and every own check passed again. The first candidate (commit 594509d, runs 37 and
  38) failed the own checks of the global route overflow and the idle power,
  and was not released.
- The global route overflow of release 1.4, 34 tracks against release
  1.2's 37 (run 48), meets its goal by less than the spread of 33 to 51
  tracks that runs 39 to 47 gave without any change near the pin edges of
  the page buffer, where it lies. A later change to the clock tree or the
  placement can take it over 37 again. Detailed routing ends with no
  violation.
- Hold margin at the ports. The worst port hold slack of release 1.4 is
  +5.8 ps at the fast corner (``scan_in[2]`` in functional mode, run 48),
  and +7.2 ps at a functional input (``mem_rsp_data[263]``), against
  +14.9 ps in release 1.2 (run 18). On run 48's build the timing model reads
  hold up to 12.3 ps better than the sign-off at ``cmp_rx_data[0]`` (section
  7), so the chip top must keep that margin where it times these ports with
  the model.
- Migration time under full host load. Release 1.5 takes 251 cycles for a
  demotion under the load that the TRM Block Specification, section 5.8,
  defines, the worst of the ``migrate_loaded`` run with one seed, seed 1,
  against the goal of 220 (run 51), and release 1.4's own bench gives 227
  (run 48). The sign-off of both configurations is therefore open on that
  goal alone, and neither release is signed off with it.
- The lowest SRAM clock offset of release 1.4 is 5.4 ps at the fast
  corner (run 48), inside its window, whose lower bound is 0 ps.
- Release 1.2 (commit 4816b5f) is made from the layout that run 18 built from
  commit 17278ec, and is signed off: run 18 ended SIGNOFF PASS and every own
  check passed; its release run (run 19) ended SIGNOFF PASS. Run 17, on commit
  d787f88, failed the design check on the bench's 13 runs and was stopped
  before a verdict.
- Release 1.3 (commit 2f431d2) is revision 2, made from the final layout
  of release 1.2 by a metal-only ECO, and is signed off by run 21. Its
  release run (run 22) ended SIGNOFF PASS.
- Release 1.1 is made from the layout of run 14, which run 15 rebuilt, and
  is signed off. Its release run (run 15) ended SIGNOFF PASS.
- Release 1.0 (commit 1a2d7c0) is made from the layout of run 12 and is not
  signed off. Its release run ended SIGNOFF FAIL on the mutant score alone.
- Release 1.0 loses write requests when writes to a demoting page wait in
  replay behind its line reads while ``mem_req_ready`` is held low for long
  (TRM Design Review, W5). The chip top must not hold ``mem_req_ready`` low
  during a demotion with 1.0. The layouts of runs 14, 18, 37 and 48 carry the
  fix (a replay enters S1 only with a free entry in the output and write-data
  queues), and their sign-offs passed.
- The 2.16 um margin between core and outline is to be agreed with the chip
  top level.
- The IR drop figure holds only for the chip grid of section 3.2.
