==============================================================================
Run 50: make signoff of release 1.4 and revision 3 from a clean checkout
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` was run from a clean clone of
commit 540e405 with an empty build folder and the locked limits beside the
checkout, the new goal on the loaded migration time among them. It rebuilt
release 1.4 to GDS with its views, made revision 3 by the ECO on that final
layout, signed off both configurations and ran every own check on each
layout.

During release 1.4's sign-off the clone was fast-forwarded to commit e5b178f.
The commits in between add ``views/rev3`` (the views that revision 3's
``rebuilt`` check compares with), change the specifications and the port
comparison script, which ``make`` does not run, and change no input of
either layout or sign-off. Without them revision 3's ``rebuilt`` check would
have had no committed views to compare with.

The whole target took 155 minutes 15 seconds (05:02 to 07:37) and exited
with status 0, since the sign-off command exits 0 on SIGNOFF OPEN.

2 Release 1.4
=============

The rebuilt final DEF had the committed digest (``eco-start: PASS``, SHA-256
93ac132f...), so release 1.4 was rebuilt exactly, and every figure that the
sign-off recorded equals run 48's. The sign-off ended open on the new goal
alone:

.. code-block:: text

   OPEN  goals        12 of 13 items passed, 0 s
           fail bench_migration_loaded_cycles: 227 (at most 220) [open: ...]
   SIGNOFF OPEN trm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every own check passed with run 48's figures (overflow 34 tracks, full-load
power 22.93 mW, idle 1.336 mW, skew 70.7 ps, hold buffers 1.76%). The
figure 227 comes from release 1.4's frozen bench, whose own load is not the
one that the specification now defines.

3 Revision 3
============

The patched RTL synthesized to 53,577 cells with the 16 macros (53,561
without, by the sign-off's count) and 18,600 registers. The plan found every
net that it needs, and the ECO's layout has the final DEF SHA-256 359cc36f...,
the same as the trials' before the run.

.. code-block:: text

   start      slow         57.4          0.0        0       15.8          0.0        0
   routed     slow        -38.3       -404.3       27       15.8          0.0        0
   rev3       slow         59.1          0.0        0       15.8          0.0        0
   rev3_layout: 18 new cells, 10 pins moved, 49 nets rerouted
   start cells moved 2, resized 71, removed 0; new cells 18

The patched bench failed on release 1.4's RTL in exactly the three runs that
carry the new cases:

.. code-block:: text

   FAIL  +test=miss_full: BENCH FAIL table fetch with tag 18000 sent while the fetch of miss status register 0 is unanswered (cycle 16968)
   FAIL  +test=merge_cancel: BENCH FAIL a write to a sent line of a demoting page whose entry is not cached did not cancel the demotion (cycle 12860)
   FAIL  +test=reset_reg: BENCH FAIL a push held through reg_rst_n 0 cycles after reg_req rose is made 2 times and acknowledged 1 times (cycle 2028)
   rev3-sim-release: 3 runs fail on release 1.4's RTL, as they must

Trials of revision 3's bench before the run chose reads as the host load of
``migrate_loaded``. Under half reads and half full writes the worst demotion
took 235 to 241 cycles, and under full writes alone 233 to 235, over four
seeds each. Under reads alone this run measured 251 with seed 1.

The sign-off of ``signoff/trm_rev3.toml`` ended open on the loaded migration
time alone:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 298 s
           note: placement: frozen.except allows 2 changes
   PASS  rtl          6 of 6 items passed, 886 s
   PASS  equiv        6 of 6 items passed, 1001 s
   PASS  bench        16 of 16 items passed, 1125 s
   PASS  mutants      2 of 2 items passed, 1963 s
   PASS  clocks       16 of 16 items passed, 2604 s
   OPEN  goals        14 of 15 items passed, 0 s
           fail bench_migration_loaded_cycles: 251 (at most 220) [open: ...]
   SIGNOFF OPEN trm_rev3 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

=================================== ==================== ====================
Figure                              Release 1.4 (run 48) Revision 3 (run 50)
=================================== ==================== ====================
Setup, func, slow (ps)              +66.8                +66.7
Setup, func, typical (ps)           +219.5               +219.0
Setup, func, fast (ps)              +299.2               +299.4
Setup, shift, slow (ps)             +350.3               +351.1
Hold, fast (ps)                     +5.8                 +6.0
Hold, typical (ps)                  +10.5                +10.0
Hold, slow (ps)                     +16.1                +17.4
Standard-cell area (um2)            12,250.2             12,252.5
Placed cells                        68,044               68,062
Workload power (mW)                 99.65                99.65
Clock latency, sign-off (ps)        280.4                280.5
Clock skew, sign-off (ps)           34.4                 34.4
IR drop                             2.15%                2.15%
Cells added, removed, moved,        n/a                  18, 0, 2, 71
resized
Nets routed again (sign-off)        n/a                  208
Mutants                             26 of 30, 19 of 20   26 of 30, 19 of 20
Coverage, lines and branches        99.4%, 98.5%         99.4%, 98.5%
Loaded migration (cycles)           227                  251 (goal 220)
=================================== ==================== ====================

The sign-off counts 208 nets routed again: the 49 whose pins the change
moved and those of the 71 cells that the setup repair resized.

4 Own checks on revision 3
==========================

.. code-block:: text

   lef_check: PASS every signal pin on its edge and layer, supplies on M7, M1 to M7 blocked, M8 and M9 free
   scan_shift_sim: PASS 32 chains, 18592 scan flops, 82 to 598 flops a chain, 256 bits each after fill; outside the chains 8 synchronizer stages and 176 spare flops
   scan_chain_report: PASS 32 chains, 18592 flops, longest 598, flop-to-flop wire 33472.1 um
   xcheck: PASS 12 control outputs known over 3752 cycles after reset
   gate_check: PASS all 8 unit clock gates closed through the 2400-cycle idle window
   sram_clock_report: PASS offset 13.8 to 50.0 ps over 20 SRAM clock pins at the slow corner
   sram_clock_report: PASS offset 5.4 to 28.0 ps over 20 SRAM clock pins at the fast corner
   clock_check: PASS clk skew 70.7 ps insertion 328.5 ps, reg_clk skew 4.3 ps insertion 106.6 ps at the slow corner
   clock_check: PASS clk skew 44.1 ps insertion 200.3 ps, reg_clk skew 3.0 ps insertion 60.3 ps at the fast corner
   cell_mix_check: PASS hold buffers 1.76% of cell area, SLVT 0.00% of cells, utilization 57.8%
   hold_buffer_report: PASS hold buffers 2820 cells 216.0 um2, 1.76% of standard-cell area (limit 3.00%)
   route_overflow: PASS 42 tracks over the adjusted capacity (limit 43)
   power_ratio: PASS idle 1.3361 mW against full load 22.9344 mW, ratio 5.83% (limit 15%)
   power_ratio: PASS full-load standard-cell power 22.9344 mW (limit 23.2 mW)
   power_ratio: PASS idle standard-cell power 1.3361 mW (limit 1.36 mW)

Every own check passed on revision 3's layout, with the figures of release
1.4's but for the clock insertion (328.5 ps against 328.4 at the slow corner)
and the overflow, which is read differently (below).

The overflow check reads a global route of each final placement
(``eco/route_overflow.tcl``), because the ECO routes only the nets that it
touched: release 1.4's final placement gives 43 tracks and revision 3's 42.

5 Timing model at the ports
===========================

After the run, ``scripts/model_ports.tcl`` was run by hand in ``sta`` on run
50's build with revision 3's views and sign-off output (``SIGNOFF_DIR=
build/signoff/trm_rev3``). Every port was paired and no FAIL line was
printed. Model slack less sign-off slack, in ps:

.. code-block:: text

   port              slow setup  slow hold  fast setup  fast hold
   host_wr_data[0]   -2.6        +4.5       +0.2        +0.9
   mem_rsp_data[0]   -3.3        +6.7       -2.0        +3.6
   cmp_rx_data[0]    -8.3        +11.6      -3.2        +4.8
   reg_wdata[0]      +3.0        -0.1       +1.2        +0.1
   host_rsp_data[0]  -4.5        +4.4       -3.5        +3.2
   mem_wr_data[0]    -0.5        +0.4       -1.1        +1.1
   cmp_tx_data[0]    -0.6        +0.5       -0.6        +0.5
   reg_rdata[0]      -5.3        +6.0       -2.5        +2.8

6 What was not run
==================

No release run (``--release``) was made, since both configurations have an
open item and the release bars admit none. CI passed 11 of 11 at commit
e5b178f from a clean clone with an empty HOME, in 29 minutes 41 seconds
beside this run (the patched bench's build and runs took 692 s of it),
which is over the 20-minute aim.
