==============================================================================
Run 49: release run of release 1.4
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--release -j 14"`` was run from a clean clone of
commit 62a646a ("Release 1.4"), with an empty build folder and the locked
limits beside the checkout. It built the block to GDS, ran the ECO stage and
the hand-off views, judged the build with the release bars of the sign-off
command, nothing open allowed, and compared its figures with those that run
48 recorded. It then ran every own check. The final DEF equals runs 47 and
48's byte for byte (SHA-256 93ac132f), and the nine committed views rebuilt
equal.

2 Result
========

The sign-off ended SIGNOFF PASS with 30 checks passed, ``record`` among
them, 2,280 s after its start. The whole target took 3,986 s (66 minutes 26
seconds, 17:02 to 18:08) and exited with status 0, so release 1.4 is
released.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      9 of 9 items passed, 10 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  power        4 of 4 items passed, 1614 s
   PASS  ir           2 of 2 items passed, 1729 s
   PASS  exceptions   3 of 3 items passed, 2274 s
   PASS  clocks       16 of 16 items passed, 2275 s
   PASS  sdc          21 of 21 items passed, 2280 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS trm: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks gave run 48's figures:

.. code-block:: text

   lef_check: PASS every signal pin on its edge and layer, supplies on M7, M1 to M7 blocked, M8 and M9 free
   scan_shift_sim: PASS 32 chains, 18592 scan flops, 82 to 598 flops a chain, 256 bits each after fill; outside the chains 8 synchronizer stages and 176 spare flops
   scan_chain_report: PASS 32 chains, 18592 flops, longest 598, flop-to-flop wire 33472.1 um
   xcheck: PASS 12 control outputs known over 3752 cycles after reset
   gate_check: PASS all 8 unit clock gates closed through the 2400-cycle idle window
   sram_clock_report: PASS offset 13.8 to 50.0 ps over 20 SRAM clock pins at the slow corner
   sram_clock_report: PASS offset 5.4 to 28.0 ps over 20 SRAM clock pins at the fast corner
   clock_check: PASS clk skew 70.7 ps insertion 328.4 ps, reg_clk skew 4.3 ps insertion 107.0 ps at the slow corner
   clock_check: PASS clk skew 44.1 ps insertion 200.2 ps, reg_clk skew 3.0 ps insertion 60.5 ps at the fast corner
   cell_mix_check: PASS hold buffers 1.76% of cell area, SLVT 0.00% of cells, utilization 57.8%
   hold_buffer_report: PASS hold buffers 2820 cells 216.0 um2, 1.76% of standard-cell area (limit 3.00%)
   route_overflow: PASS 34 tracks over the adjusted capacity (limit 37)
   power_ratio: PASS idle 1.3359 mW against full load 22.9326 mW, ratio 5.83% (limit 15%)
   power_ratio: PASS full-load standard-cell power 22.9326 mW (limit 23.2 mW)
   power_ratio: PASS idle standard-cell power 1.3359 mW (limit 1.36 mW)

CI (``bash .ci/run`` from a clean clone of 62a646a with an empty HOME) ran
beside the first 19 minutes of this run and passed its 10 steps.
