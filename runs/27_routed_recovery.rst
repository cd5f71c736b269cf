==============================================================================
Run 27: recovery on the routed layout
==============================================================================

1 Change
========

The input ports' extra hold margin falls from 15 to 10 ps (12 ps in all):
the sign-off read release 1.2's port hold 5.2 ps worse than the flow's
margin (run 18, 14.8 ps against 20). The ECO stage gains an area and power
recovery on the extracted wires of the routed layout, down to 60 ps of
setup slack, after which the nets of every resized or moved cell are routed
again.

2 Results
=========

The recovery resized 10,499 cells (6,810 smaller, 2,306 to another
threshold voltage) and cut the design area from 24,337 to 24,123 um2. The
slack that it kept was on the old wires: routing 19,160 nets again left an
incremental global route overflow of 780 tracks, which the router spread
with detours, and setup at the slow corner fell from +87.5 ps to +24.1 ps.

=============================== =============== ===============
Figure                          Before the ECO  After the ECO
=============================== =============== ===============
Design area, macros included    24,337          24,123
Standard-cell area (um2)        n/a             12,243.7
Setup slack, slow (ps)          +87.5           +24.1
Hold slack, fast (ps)           +8.0            +7.7
Detailed route violations       0               0
=============================== =============== ===============

The router also warned of cells without arcs at the fast corner:

.. code-block:: text

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2xp5_ASAP7_75t_R
   A to Y: the linked cell has no such group, so it is passed by.

The ECO stage runs outside the flow's stages and had not set the platform's
barred cells, so the recovery took cells of the xp family. ``eco.tcl`` now
sets them barred before any repair. The layout of this run was not kept.
