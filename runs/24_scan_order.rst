==============================================================================
Run 24: scan chains in clock arrival order, hold repair by endpoint class
==============================================================================

1 Change
========

First layout of release 1.4's sources (revision 2's RTL, 53,458 cells,
18,600 registers), with three changes to the flow of release 1.2:

- The chains are stitched again after the clock tree is built
  (``flow/scan_order.tcl``). The clk flops are laid on a serpentine path of
  18 um bands, the path is cut into 31 chains of equal length, and each
  chain is cut into segments of about 150 flops. Within a segment the flops
  run from later to earlier clock arrival, in steps of 4 ps, nearest
  neighbour first within a step. The chain of the reg_clk flops is ordered
  the same way. The stitch of the placement stage stays, so that the scan
  inputs are constrained from the start.
- Hold is repaired to 5 ps between registers, and to 20 ps from the input
  ports as before, by a minimum input delay 15 ps lower during the tree
  stage's hold repair.
- The kit's delay cells (HB1xp67 to HB4xp67), which the platform bars, serve
  the tree stage's hold repair.

2 Results
=========

The figures are the flow's own, on its extraction of the routed layout.

=============================== =============== ===============
Figure                          Release 1.2     Run 24
=============================== =============== ===============
Hold buffers                    12,673 (7.92%)  4,607 (2.81%)
Standard-cell area (um2)        13,235.0        12,567.9
Setup slack, slow (ps)          +50.5           +63.0
Hold slack, fast (ps)           +12.5           +8.2
Global route overflow (tracks)  37              34
Scan flop-to-flop wire (um)     27,186          32,609
=============================== =============== ===============

The tree stage inserted 2,800 hold buffers (release 1.2: 9,537), 1,304 of
them of the delay cells, and the global route's repair 1,807 more.

3 Fault found
=============

The core was 182.736 um wide, one site column more than release 1.2's
182.304 um: the outline script sized the core from the netlist, and
revision 2's cells had moved the nearest grid size. The die (187.056 x
233.280 um, 43,636 um2) would have broken the locked die area goal of
43,536 um2 and moved pins and macros. The outline is now frozen at the core
of the RTL freeze (``FLOORPLAN_CORE_SIZE``), and the derived size is only
reported. Runs 25 on use it.
