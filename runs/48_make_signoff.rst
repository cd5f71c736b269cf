==============================================================================
Run 48: make signoff of release 1.4 from a clean checkout
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` was run from a clean clone of
commit aab6901, with an empty build folder and the locked limits beside the
checkout. It built the block to GDS with the leaf buffers of the free-running
clock tree downsized (run 47), ran the ECO stage and the hand-off views, ran
the whole sign-off with ``--record`` and then every own check.

The whole target took 4,311 s (71 minutes 51 seconds, 15:45 to 16:57) and
exited with status 0. The sign-off ended 2,598 s after its start
and the own checks followed.

2 Layout
========

The final DEF equals run 47's byte for byte (SHA-256 93ac132f), and the nine
committed views rebuilt equal.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Cells after synthesis               53,458, 16 of them SRAM macros (18,600
                                    registers)
Placed cells                        68,044 (the sign-off's count)
Standard-cell area                  12,250.2 um2 (release 1.2: 13,235.0)
Hold buffers                        2,820, 216.0 um2, 1.76% (12,673, 7.92%)
Utilization                         57.8% (60.2%)
Wire length                         945,319 um (936,442)
Global route overflow               34 tracks (37)
Detailed route violations           0
Scan chains                         32, longest 598, 33,472 um flop to flop
                                    (27,186)
=================================== ==========================================

The hold buffers by endpoint class, at the fast corner:

.. code-block:: text

   scan input              795       49.4    0.40%
   flop data              1999      165.0    1.35%
   SRAM pin                 23        1.3    0.01%
   logic input               2        0.1    0.00%
   mixed                     1        0.1    0.00%
   total                  2820      216.0    1.76%

3 Sign-off
==========

The sign-off ended SIGNOFF PASS with 29 checks passed and wrote 23 figures
to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 9 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 929 s
   PASS  bench        16 of 16 items passed, 936 s
   PASS  coverage     3 of 3 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  routing      5 of 5 items passed, 1492 s
   PASS  power        4 of 4 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 1603 s
   PASS  clocks       16 of 16 items passed, 2596 s
   PASS  sdc          21 of 21 items passed, 2598 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS trm: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== ==================== ====================
Figure                              Run 37 (594509d)     Run 48
=================================== ==================== ====================
Setup, func, slow (ps)              +58.0                +66.8
Setup, func, typical (ps)           +221.7               +219.5
Setup, func, fast (ps)              +299.4               +299.2
Setup, shift, slow (ps)             +341.1               +350.3
Hold, fast (ps)                     +5.1                 +5.8
Hold, typical (ps)                  +14.2                +10.5
Hold, slow (ps)                     +23.2                +16.1
Workload power (mW)                 99.73                99.65
Clock tree in it (mW)               9.31                 9.23
Clock latency, sign-off (ps)        281.7                280.4
Clock skew, sign-off (ps)           35.1                 34.4
IR drop                             2.15%                2.15%
Mutants                             26 of 30, 19 of 20   26 of 30, 19 of 20
=================================== ==================== ====================

4 Own checks
============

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

Every own check passed, so release 1.4 meets all of its targets. The full-load
power splits into clock tree 9.32, registers 7.15, logic 6.26 and hold
buffers 0.21 mW (run 37: 9.40, 7.14, 6.25 and 0.22), and the idle power into
1.144, 0.182, 0.010 and 0.000 mW (1.218, 0.182, 0.010 and 0.000).

5 Timing model at the ports
===========================

After the sign-off, ``scripts/model_ports.tcl`` was run by hand in ``sta`` on
run 48's build, at the slow and fast corners, with the views' netlist, SPEF
and models and the sign-off's timing tables. Model slack less sign-off
slack, in ps:

.. code-block:: text

   port              slow setup  slow hold  fast setup  fast hold
   host_wr_data[0]   -3.5        +5.3       -1.5        +2.5
   mem_rsp_data[0]   -4.1        +7.4       -3.7        +5.1
   cmp_rx_data[0]    -9.1        +12.3      -4.8        +6.3
   reg_wdata[0]      none        -0.1       none        +0.2
   host_rsp_data[0]  -3.7        +3.7       -1.8        +1.6
   mem_wr_data[0]    +0.4        -0.3       +0.5        -0.5
   cmp_tx_data[0]    +0.3        -0.2       +1.0        -1.0
   reg_rdata[0]      -5.2        +6.0       -2.5        +2.8

The script ended with ``model_ports: FAIL 1 slacks missing`` at each corner:
neither the model nor the sign-off has a setup path from ``reg_wdata[0]`` in
the functional mode (run 14 had one), and the cause was not traced. The model
reads hold up to 12.3 ps better than the layout at the compression engine
inputs, against 8.9 ps on release 1.1's layout (run 14), and the TRM
Integration Datasheet, section 7, gives that margin to the chip top.
