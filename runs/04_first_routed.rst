==============================================================================
Run 04: first routed block and first whole sign-off run
==============================================================================

1 Purpose
=========

The placed block of run 03 was taken through the clock tree, routing and GDS,
and the sign-off command was run on it in full. Commit 3d7d508 (layout) and
a6b43c4 (clock tree change) were used.

2 Routing
=========

Two floorplan faults were found at detailed routing and fixed before the
block routed clean. Routing was judged on the router's violation report,
which gave the place of every marker.

============================== ============ ===================================
Heat bank orientation          Violations   Place
============================== ============ ===================================
unmirrored, pins west          1,345        within 0.1 um of the heat bank pins
unmirrored, M4 strip blocked   2,688        the same, plus shorts to the block
mirrored, pins east            0            none
============================== ============ ===================================

The register file's pins are 24 nm squares at the left edge, with a free M4
strip up to its obstruction at 100 nm. Unmirrored at the 0.432 um placement
grid, the pins lie on M5 tracks, and the router put its access wires into the
strip. Mirrored, the pins lie between the tracks, and every pin was reached
from outside. The global route still reported an overflow of about 1,200
tracks, 900 of them on M6 at the page buffer's east column, which detailed
routing resolved.

3 Clock tree
============

The clock tree figures at the slow corner are given below.

============================================ ============ ============
Figure                                       3d7d508      a6b43c4
============================================ ============ ============
Insertion delay, latest register             462.7 ps     387.8 ps
Skew over registers                          67.1 ps      54.0 ps
Skew over registers and SRAM clock pins      79.5 ps      71.3 ps
============================================ ============ ============

In the first tree all 422 clock gates on the port net, most of them inferred
by synthesis for banks outside the unit gates, were taken for unit gates and
pulled to the root, which stretched every branch below them. Only the eight
RTL unit gates are placed at the root now. The insertion delay is still 38 ps
over its limit, because the flops of every unit sit behind two gates in
series, the unit gate and the inferred bank gate. The plan folds the unit
enable into the bank gates on far branches, which the RTL does not do.

4 Sign-off
==========

The whole run on commit 3d7d508 gave these results. The routed slack at the
slow corner was +43.3 ps for setup, with hold met at both corners in the
flow's own report.

============ ============================================================
Check        Result
============ ============================================================
size         pass (58,761 cells against 144,000)
bench        pass, all twelve runs
coverage     pass
equiv, rtl   pass (the pending rows were stale)
lvs          pass
slack        one hold miss of 0.4 ps at the fast corner, on the input
             host_wr_be[31]; every setup path met
parasitics   64 nets without parasitics: scan_out[0] to [31] but [30] and
             the nets of the scan output buffers
structure    seven constant outputs and nine unread inputs not yet listed
crossings    rst_n reached every register in functional mode, through a
             consensus term of the test-mode reset multiplexer
power, ir    not judged: the workload run failed on the layout netlist on
             the bench's check that scan_out is 0 in functional mode
gatesim      12 of 24 runs failed for the same reason
============ ============================================================

5 Fixes
=======

The scan output buffers get names without brackets, because the buffer
named scan_out[N]_buffer left its two nets unmatched to the extraction. Hold
is repaired to 20 ps. The reset bypass of test mode became an OR. The bench
no longer checks scan_out in functional mode, which the specification leaves
to the layout's chains. The constant outputs and unread inputs are listed
with their reason. These changes went into the frozen RTL and the layout of
run 05.
