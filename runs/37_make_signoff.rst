==============================================================================
Run 37: make signoff of release 1.4 from a clean checkout
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` was run from a clean clone of
commit 5a03746, with an empty build folder (a link to a new folder) and the
locked limits beside the checkout, so that ``lock`` compared rtl/, tb/ and
constraints/ with revision 2's. It built the block to GDS, ran the ECO
stage, built the hand-off views, ran the whole sign-off with ``--record`` and
then every own check. A sign-off of the same layout on fewer checks ran
beside its first ten minutes.

The whole target took 156 minutes 43 seconds (06:30 to 09:07): 8 minutes
from synthesis to the views, 97 minutes of sign-off and 52 minutes of own
checks. Make exited with status 2, because two own checks of release 1.4's
targets failed, as ``tb/pending`` lists.

2 Layout
========

The final DEF equals run 32's byte for byte, and the nine committed views
rebuilt equal. The figures are those of runs 32 and 37.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Cells after synthesis               53,458 (18,600 registers)
Placed cells                        68,211 (the sign-off's count)
Standard-cell area                  12,267.6 um2 (release 1.2: 13,235.0)
Hold buffers                        2,920, 222.4 um2, 1.81% (12,673, 7.92%)
Utilization                         57.8% (60.2%)
Wire length                         943,820 um (936,442)
Global route overflow               39 tracks (37)
Detailed route violations           0
Scan chains                         32, longest 598, 32,777 um flop to flop
                                    (27,186)
=================================== ==========================================

The hold buffers by endpoint class, at the fast corner:

.. code-block:: text

   scan input              856       53.1    0.43%
   flop data              2034      167.4    1.36%
   SRAM pin                 28        1.7    0.01%
   logic input               1        0.1    0.00%
   mixed                     1        0.1    0.00%
   total                  2920      222.4    1.81%

3 Sign-off
==========

The sign-off ended SIGNOFF PASS with 29 checks passed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      9 of 9 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  crossings    6 of 6 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  equiv        6 of 6 items passed, 744 s
   PASS  parasitics   3 of 3 items passed, 905 s
   PASS  electrical   13 of 13 items passed, 906 s
   PASS  corners      11 of 11 items passed, 908 s
   PASS  slack        36 of 36 items passed, 910 s
   PASS  rtl          6 of 6 items passed, 1744 s
   PASS  bench        16 of 16 items passed, 2339 s
   PASS  coverage     3 of 3 items passed, 2479 s
   PASS  macros       19 of 19 items passed, 2574 s
   PASS  routing      5 of 5 items passed, 2601 s
   PASS  gatesim      24 of 24 items passed, 2699 s
   PASS  drc          3 of 3 items passed, 2797 s
   PASS  mutants      2 of 2 items passed, 2957 s
   PASS  power        4 of 4 items passed, 3077 s
   PASS  ir           2 of 2 items passed, 3272 s
   PASS  exceptions   3 of 3 items passed, 5698 s
   PASS  clocks       16 of 16 items passed, 5699 s
   PASS  constrained  19 of 19 items passed, 5699 s
   PASS  sdc          21 of 21 items passed, 5704 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS trm: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== ==================== ====================
Figure                              Release 1.3 (run 21) Release 1.4 (run 37)
=================================== ==================== ====================
Setup, func, slow (ps)              +56.3                +58.0
Setup, func, typical (ps)           +209.2               +221.7
Setup, func, fast (ps)              +295.1               +299.4
Setup, shift, slow (ps)             +324.5               +341.1
Hold, fast (ps)                     +14.8                +5.1
Hold, typical (ps)                  +23.3                +14.2
Hold, slow (ps)                     +38.8                +23.2
Workload power (mW)                 101.06               99.73
Standard cells in it (mW)           23.92                22.59
IR drop                             2.15%                2.15%
Bench time (s)                      31.0                 31.6
Mutants                             26 of 30, 19 of 20   26 of 30, 19 of 20
=================================== ==================== ====================

4 Own checks
============

.. code-block:: text

   scan_shift_sim: PASS 32 chains, 18592 scan flops, 82 to 598 flops a chain
   scan_chain_report: PASS 32 chains, 18592 flops, longest 598, flop-to-flop wire 32776.5 um
   xcheck: PASS 12 control outputs known over 3752 cycles after reset
   gate_check: PASS all 8 unit clock gates closed through the 2400-cycle idle window
   sram_clock_report: PASS offset 13.4 to 50.0 ps over 20 SRAM clock pins at the slow corner
   sram_clock_report: PASS offset 4.0 to 27.7 ps over 20 SRAM clock pins at the fast corner
   clock_check: PASS clk skew 69.5 ps insertion 327.9 ps ... at the slow corner
   clock_check: PASS clk skew 43.0 ps insertion 199.6 ps ... at the fast corner
   cell_mix_check: PASS hold buffers 1.81% of cell area, SLVT 0.00% of cells, utilization 57.8%
   hold_buffer_report: PASS hold buffers 2920 cells 222.4 um2, 1.81% of standard-cell area (limit 3.00%)
   route_overflow: FAIL 39 tracks over the adjusted capacity (limit 37)
   power_ratio: PASS idle 1.4099 mW against full load 23.0127 mW, ratio 6.13% (limit 15%)
   power_ratio: PASS full-load standard-cell power 23.0127 mW (limit 23.2 mW)
   power_ratio: FAIL idle standard-cell power 1.4099 mW (limit 1.36 mW)

The full-load power splits into clock tree 9.40, registers 7.14, logic 6.25
and hold buffers 0.22 mW (release 1.2: 9.43, 7.13, 6.55 and 1.26), and the
idle power into 1.218, 0.182, 0.010 and 0.000 mW (1.163, 0.177, 0.012 and
0.003). The two failures are the open items of ``tb/pending``: the overflow
(runs 33 to 36) and the idle power, whose rise is the clock tree that runs at
idle (run 31).
