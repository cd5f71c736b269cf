==============================================================================
Run 08: make signoff from a clean checkout
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS=--record`` was run from a clean checkout of
commit b6f394a, with an empty build folder: synthesis, layout to GDS, the ECO
stage, the hand-off views, the whole sign-off run in ``func`` and ``shift``
at the slow, typical and fast corners, and the own checks. The RTL is the
frozen one (5a19ac1); the layout differs from run 05 from the clock tree on
(run 07) and in three input port buffers.

2 Layout
========

The layout figures are given below. Timing in this table is the flow's own
report after routing.

===================================== =====================================
Figure                                Value
===================================== =====================================
Cells after synthesis                 58,578
Core                                  187.488 x 235.440 um
Utilization, final                    59.2%
Setup WNS / TNS, slow corner          +61.0 ps / 0
Hold WNS, fast corner                 +12.7 ps
Global route overflow                 1,250 tracks, none left after
                                      detailed routing
Detailed route violations             0
Clock buffers                         850
ECO stage                             no miss, layout unchanged
===================================== =====================================

The hand-off views (GDS, LEF, netlist, SPEF, SDC of both modes, and a
Liberty model for each of the slow and fast corners) were built by
``make views`` from this layout.

3 Sign-off
==========

The sign-off run ended SIGNOFF OPEN: 26 checks passed, and the only
failure is the mutant score, which stays open with the survivors of run 05.
``record`` wrote the run's figures to ``runs/signoff.csv``. The run took
107 minutes. It ran in a separate working copy without the locked limits
beside it, so ``lock`` had nothing to compare there (CI compares them).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1333 s
   PASS  slack        36 of 36 items passed, 1341 s
   PASS  gatesim      24 of 24 items passed, 2010 s
   PASS  routing      5 of 5 items passed, 2264 s
   PASS  drc          3 of 3 items passed, 2442 s
   PASS  power        4 of 4 items passed, 2562 s
   OPEN  mutants      1 of 2 items passed, 2592 s
   PASS  ir           2 of 2 items passed, 2863 s
   PASS  exceptions   3 of 3 items passed, 6418 s
   PASS  clocks       16 of 16 items passed, 6419 s
   PASS  constrained  19 of 19 items passed, 6420 s
   PASS  sdc          21 of 21 items passed, 6428 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN trm (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks before these (size, placement, structure, design, grid, bench,
coverage, macros, crossings, equiv, lvs, parasitics, rtl, corners) passed
too. The worst slack of each mode and corner, read from the sign-off's own
timing reports, is given below in ps.

====== ======= ======= =======
Mode   Corner  Setup   Hold
====== ======= ======= =======
func   slow    +77.4   +32.9
func   typical +214.9  +21.7
func   fast    +286.8  +12.5
shift  slow    +283.3  +32.9
shift  typical +601.3  +21.7
shift  fast    +744.1  +12.5
====== ======= ======= =======

The IR drop at the 108 feed points of the aligned chip grid is 2.01% (VDD)
and 1.96% (VSS).

4 Own checks
============

The project's own checks gave these figures. To gain time they were run with
``make -k checks`` on the same build while the sign-off ran, and the second
pass that ``make signoff`` starts after the sign-off was stopped.

============================== ====================== =====================
Check                          Figure                 Result
============================== ====================== =====================
Scan shift, 32 chains          20,527 flops, 82 to    pass
                               660 a chain
X after reset                  12 outputs known       pass
Insertion delay, slow corner   337.1 ps               pass (350 ps)
Skew, slow corner              70.5 ps                pass (80 ps)
Insertion delay, skew, fast    207.3 ps, 41.6 ps      pass
SRAM clock early, slow corner  7.6 to 50.4 ps         fail, 8 of 20 pins
                                                      outside 20 to 40 ps
SRAM clock early, fast corner  0.3 to 26.5 ps         fail, 16 of 20 pins
Hold buffers                   7.23% of cell area     pass (under 10%)
SLVT cells                     0%                     pass (25%)
Idle to full-load power        1.45 / 26.1 mW, 5.56%  pass (15%)
============================== ====================== =====================

The SRAM clock pins are placed on the register tree at the tree stage, aimed
at 30 ps early on placement parasitics. Routing moves the registers'
arrivals afterwards, by up to 20 ps either way, so the window is missed at
both ends. The sign-off's hold check passes at every SRAM input. The idle
power rose from 1.28 mW (run 05) to 1.45 mW. The bank gates are now LVT
cells of twice the drive and are the likely cause; the difference was not
broken down further.
