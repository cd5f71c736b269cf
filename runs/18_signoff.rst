==============================================================================
Run 18: make signoff of release 1.2, with spare cells
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` was run from a clean checkout
of commit 17278ec, with an empty build folder and the locked limits beside
the checkout, so that ``lock`` compared them (die area at most 43,536
um\ :sup:`2`). The RTL is that of release 1.1 (commit f975f1f). The layout is
run 16's, with 88 spare cell clusters and the 8 um strip in front of the
page buffer pin edges. The bench holds the new cases of the design review
rows V2, V4, V6, V8, V10, V11 and V13, model test T5, and the protocol model
cases at the end of the ``backpressure`` run. The run builds the block to
GDS, runs the ECO stage, builds the hand-off views, and runs the whole
sign-off and the own checks. CI ran beside it for its first 34 minutes.

2 Layout
========

The flow rebuilt run 16's layout exactly, and the ``rebuilt`` check found
the nine committed views equal to the fresh ones. The layout took 6 minutes
from synthesis to the views.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Cells after synthesis               53,342 (18,599 registers); the sign-off
                                    counts 53,326 without the 16 macros
Spare cells                         88 clusters, 1,936 cells, 228.4 um2
Die                                 186.624 x 233.280 um (43,535.6 um2, limit
                                    43,536)
Utilization                         54.1% at the floorplan without the spare
                                    cells, 60.2% final
Standard-cell area                  13,235.0 um2 (run 14: 12,974.1)
Global route overflow               37 tracks (run 14: 41)
Detailed route violations           0
ECO stage                           no miss, layout unchanged
Wire length                         936,286 um (run 14: 928,734)
=================================== ==========================================

3 Sign-off
==========

The sign-off ended SIGNOFF PASS with 29 checks passed, in 84 minutes on 14
cores. The ``exceptions`` check ended last, at 5,018 s, and CI ran beside the
first 34 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 37 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  slack        36 of 36 items passed, 865 s
   PASS  equiv        6 of 6 items passed, 1077 s
   PASS  bench        16 of 16 items passed, 1716 s
   PASS  coverage     3 of 3 items passed, 2488 s
   PASS  gatesim      24 of 24 items passed, 2788 s
   PASS  drc          3 of 3 items passed, 2794 s
   PASS  mutants      2 of 2 items passed, 2994 s
   PASS  ir           2 of 2 items passed, 3271 s
   PASS  exceptions   3 of 3 items passed, 5018 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures against run 14 are given below.

=============================== ================ ================
Figure                          Run 14           Run 18
=============================== ================ ================
Setup, ``func``, SS / TT / FF   +74.2 / +229.7 / +56.3 / +214.7 /
(ps)                            +297.1           +299.1
Setup, ``shift``, SS (ps)       +295.8           +324.6
Hold, SS / TT / FF (ps)         +32.6 / +21.6 /  +38.6 / +23.1 /
                                +12.1            +14.9
Static IR drop, VDD             2.15%            2.15%
Power, workload (mW)            101.2            101.1
Mutants, all / control          26 of 30, 19 of  26 of 30, 19 of
                                20               20
Coverage, lines / branches      99.4% / 98.5%    99.4% / 98.5%
Bench, twelve runs (s)          not recorded     29.9
=============================== ================ ================

The setup slack fell by 17.9 ps, since the spare clusters and the wider
strip changed the placement (run 16). The bench figures are those of run
14: 51.20 GB/s, a hit latency of 6 cycles, 198 cycles for a quiet demotion,
167 for a quiet promotion and 227 under load.

4 Own checks
============

``make signoff`` ran the own checks on the same build after the sign-off.

============================== ====================== =====================
Check                          Figure                 Result
============================== ====================== =====================
Scan shift (``check-scan``)    32 chains, 18,591      PASS; 8 synchronizer
                               scan flops             stages and 176 spare
                                                      flops outside
Four-state after reset         12 control outputs     PASS
(``check-x``)                  known
Unit clock gates, idle         all 8 closed through   PASS
(``check-gates``)              2,400 cycles
SRAM clock offsets             13.8 to 50.6 ps slow,  PASS, all 20 pins in
(``check-sram-clock``)         6.2 to 30.7 ps fast    the window
Clock (``check-clock``)        insertion 325.1 /      PASS (release 1.2
                               202.6 ps, skew 65.1 /  bars 341 and 71 ps)
                               40.6 ps
Cell mix (``check-cells``)     hold buffers 7.92%,    PASS
                               SLVT 0%
Idle power (``check-power``)   1.36 mW idle, 24.4 mW  PASS (limit 15%)
                               full load, 5.57%
============================== ====================== =====================

The whole ``make signoff`` took 141 minutes and exited 0.
