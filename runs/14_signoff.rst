==============================================================================
Run 14: make signoff of the RTL with the output queue fix
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` was run from a clean checkout
of commit 2a1d3e3, with an empty build folder and the locked limits beside
the checkout, so that ``lock`` compared them. The RTL is that of commit
f975f1f, the second freeze with the output queue fix (TRM Design Review, W5).
The bench holds two cases added after run 13: writes at the highest accepted
rate that hold a demotion's read of line 1, and writes to one line of page B
that hold a promotion's write-out until its reservation (TRM Block
Specification, section 5.7). The run builds the block to GDS, runs the ECO
stage, builds the hand-off views, and runs the whole sign-off and the own
checks.

2 Layout
========

The flow rebuilt the layout of run 13. Its figures are given below.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Cells after synthesis               53,342 (18,599 registers); the sign-off
                                    counts 53,326 without the 16 macros
Die                                 186.624 x 233.280 um (43,535.6 um2, goal
                                    at most 45,988)
Core                                182.304 x 228.960 um
Utilization                         54.0% at the floorplan, 59.5% final
Global route overflow               41 tracks (run 12: 54)
Detailed route violations           0
ECO stage                           no miss, layout unchanged
Wire length                         928,734 um
=================================== ==========================================

3 Sign-off
==========

The sign-off ended SIGNOFF PASS with 28 checks passed. The mutant score,
the only open check of run 12, is now met: 26 of 30 caught over all modules
and 19 of 20 in control logic. The sign-off part took 41 minutes with 14
cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  bench        16 of 16 items passed, 697 s
   PASS  coverage     3 of 3 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  mutants      2 of 2 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1590 s
   PASS  exceptions   3 of 3 items passed, 2462 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS trm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner, from the sign-off's figures, is
given below in ps beside run 12.

====== ======= ============ ============ ============ ============
Mode   Corner  Setup, 12    Setup, 14    Hold, 12     Hold, 14
====== ======= ============ ============ ============ ============
func   slow    +51.1        +74.2        +36.0        +32.6
func   typical +200.2       +229.7       +21.9        +21.6
func   fast    +283.1       +297.1       +12.1        +12.1
shift  slow    +316.7       +295.8       +36.0        +32.6
shift  typical +593.5       +601.3       +21.9        +21.6
shift  fast    +742.9       +748.7       +12.1        +12.1
====== ======= ============ ============ ============ ============

The static IR drop at the 102 feed points of each net is 2.15% (VDD, worst
at ``u_migrate.u_buf_b_hi``) and 2.12% (VSS, worst at ``u_heat.u_bank0``).
The bench figures are 51.20 GB/s, a hit latency of 6 cycles, 198 cycles for
a quiet demotion and 167 for a quiet promotion (goals of at most 220), and
227 cycles under load. Coverage is 99.4% of lines and 98.5% of branches.

The mutant survivors are listed below.

====== ======== ==============================================================
Number Draw     Survivor and reason
====== ======== ==============================================================
8      all      Bit 0 of the frame list count in its full compare. Equivalent,
                since the count never passes 8.
10     all      Heat unit clock gate enable stuck at 1. Only power shows it.
18     all      Write-out count complete without the request register term.
                Redundant, since the register is empty whenever the count is
                complete.
26     all      Memory unit activity stuck at 1, which keeps every unit gate
                open. Only power shows it.
97     control  A value in the release count of a finished demotion stuck at
                1. No run tells it apart, and the control draw needs only 14
                of 20.
====== ======== ==============================================================

4 Own checks
============

``make signoff`` ran the own checks on the same build after the sign-off.
The whole ``make signoff`` took 65 minutes and exited 0.

============================== ====================== =====================
Check                          Figure                 Result
============================== ====================== =====================
Scan shift, 32 chains          18,591 scan flops, 82  pass
                               to 598 a chain
X after reset                  12 outputs known       pass
Abstract (LEF)                 pins, supplies, layers pass
Insertion delay, slow corner   341.1 ps               pass (350 ps)
Skew, slow corner              70.7 ps                pass (80 ps)
Insertion delay, skew, fast    211.3 ps, 41.6 ps      pass
SRAM clock offset, slow        10.4 to 48.2 ps        pass (window of the
                                                      specification, 8.3)
SRAM clock offset, fast        5.0 to 26.6 ps         pass
Hold buffers                   7.79% of cell area     pass (under 10%)
SLVT cells                     0%                     pass (25%)
Idle to full-load power        1.48 / 24.6 mW, 6.02%  pass (15%)
============================== ====================== =====================

The insertion delay rose from 337.9 ps (run 12) to 341.1 ps and the skew
from 62.2 ps to 70.7 ps with the output queue fix, which moved the placement.
Both stay within their limits, with 8.9 ps and 9.3 ps of margin.
