==============================================================================
Run 11: the frozen RTL through the layout flow
==============================================================================

1 Purpose
=========

The RTL of the second freeze (commit 5cdb5f8, ``REPLAY_DEPTH`` 8, the
forward-progress bound and the faster migration), built from commit 129aa72,
whose rtl/ is the same, was taken through the layout flow of this
branch to the routed block and the ECO stage: synthesis, the outline derived
from the netlist, placement, the clock tree, routing and the final report. It
checks the settings that the whole sign-off run from a clean checkout uses.
The sign-off command itself was not run on this layout.

2 Outline
=========

Synthesis gave 53,204 cells, 18,599 of them registers (9,545 um\ :sup:`2`
of standard cells, macros excluded). The outline script derived the figures
below from that netlist.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Standard cells with scan flops  10,901.0 um2
Macros (LEF footprints)         11,657.2 um2
Core                            182.304 x 228.960 um (41,740.3 um2)
Die                             186.624 x 233.280 um (43,535.6 um2)
Utilization at the floorplan    54.04%, aspect 1.256
Remap row centre gap            17.4 um (14 um needed)
=============================== ==========================================

The die lies within the locked 45,988 um\ :sup:`2`. The floorplan, pin and
power grid scripts needed no change for the smaller core. The chip grid's
feed points were generated again for it (102 a net, VDD at y = 8.64 +
43.2k um).

3 Layout
========

A first pass with the SRAM clock pins aimed at 30 ps early left one pin
outside its window at the fast corner:

.. code-block:: text

   sram_clock_report: PASS offset 10.4 to 43.4 ps over 20 SRAM clock pins at the slow corner
   sram_clock_report: FAIL 1 of 20 SRAM clock pins outside their window, offset -1.1 to 20.2 ps
                      over 20 SRAM clock pins at the fast corner

Routing had made the clock of ``u_migrate.u_buf_b_hi`` 14.5 ps less early
than the tree stage's placement estimate (24.9 to 10.4 ps at the slow corner).
The tree stage now aims at 28 to 38 ps, and the second pass gave the figures
below. Timing is the flow's own report after routing.

======================================== ================= =================
Figure                                   Aim 30 ps         Aim 33 ps
======================================== ================= =================
Setup WNS / TNS, slow corner             +64.6 ps / 0      +52.6 ps / 0
Hold WNS, fast corner                    +14.8 ps          +11.6 ps
Global route overflow                    51 tracks         54 tracks
Detailed route violations                0                 0
Insertion delay, slow / fast             334.2 / 205.1 ps  337.9 / 208.0 ps
Skew, slow / fast                        59.3 / 36.0 ps    62.2 / 38.7 ps
SRAM clock offset, slow                  10.4 to 43.4 ps   14.8 to 49.8 ps
SRAM clock offset, fast                  -1.1 to 20.2 ps   2.5 to 28.0 ps
======================================== ================= =================

The ECO stage found no setup or hold miss on its own extraction (setup
+50.8 ps slow, hold +16.0 ps fast) and left the layout unchanged. The
floorplan check passed every item (54.11% at the floorplan, 32 chains of 82
to 598 flops), and the early sign-off run on the placed DEF ended SIGNOFF
PARTIAL with placement, exceptions, constrained and sdc passed. The hand-off
views, the SRAM clock table among them, were built from this layout.

The overflow lies on M6 (40 tracks), M2 (8) and M4 (6), in single gcells
along the low-half buffer pin edges, as in run 10. Against run 08 (1,250
tracks, 337.1 ps, 70.5 ps) the overflow fell to 54 tracks and the skew to
62.2 ps, with the insertion delay unchanged (12 ps under the limit).

4 Not run
=========

The whole sign-off run, the equivalence proof, the scan shift simulation and
the power and IR drop checks were not run on this layout; the sign-off run
from a clean checkout does them. The hold slack at the fast corner rests on
the flow's extraction, which reads 7.8% more wire capacitance than the
sign-off's.
