==============================================================================
Run 21: sign-off of revision 2, the metal-only ECO
==============================================================================

1 Purpose
=========

Revision 2 is made as a metal-only ECO on the final layout of release 1.2
(TRM Block Specification, sections 14.4 and 14.5). Run 21 signs it off with
its own configuration, ``signoff/trm_rev2.toml``, which holds a ``[frozen]``
table on release 1.2's final DEF and the ECO's goals.

2 What was run
==============

The build folder held release 1.2's layout, rebuilt by make from the frozen
sources and equal to the released final DEF (``make rev2-start``: SHA-256
f8346a4f99b27347cc9933c3b8b88124b833f35c92ecf2423006e9000e9cf6ab; the self
test failed a copy with one line changed). ``make rev2-views`` at commit
27f275e applied the patches, synthesized the patched copy, ran the ECO
script and the flow's final report and GDS merge (flow variant ``rev2``),
and wrote the views, which ``make rev2-views-commit`` put in
``views/rev2``. Then, at commit 92bc9e5 (CI steps only beside that build):

.. code-block:: text

   signoff run signoff/trm_rev2.toml --record -j 14

It was not started by ``make signoff`` from a clean checkout; see section 5.

3 Result
========

SIGNOFF PASS with 30 checks passed, in 77 minutes on 14 cores. ``record``
wrote the 23 figures of ``trm_rev2`` to ``runs/signoff.csv`` (commit
dead1d0).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 4 s
   PASS  rebuilt      9 of 9 items passed, 22 s
   PASS  slack        36 of 36 items passed, 435 s
   PASS  frozen       11 of 11 items passed, 461 s
   PASS  lvs          7 of 7 items passed, 614 s
   PASS  bench        16 of 16 items passed, 2032 s
   PASS  rtl          6 of 6 items passed, 2388 s
   PASS  gatesim      24 of 24 items passed, 2462 s
   PASS  equiv        6 of 6 items passed, 2606 s
   PASS  mutants      2 of 2 items passed, 2782 s
   PASS  ir           2 of 2 items passed, 2891 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS trm_rev2: 30 passed; not applicable: antenna, levels, faults, record

   frozen: ports, pins, outline, placement, base_layers, clock_tree: 0 changes;
           layer/M8, layer/M9, layer/V7, layer/V8: 0 changes; clock_tree: frozen.except allows 1 change
   goals:  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 33 (at most 33)
   equiv:  18604 of 18604 registers' next states proved equal to the synthesised netlist

The table sets the figures against run 18's, release 1.2 on the same
start layout.

=============================== ================= =================
Figure                          Run 18 (1.2)      Run 21 (rev. 2)
=============================== ================= =================
setup, func, SS / TT / FF (ps)  +56.3 / +214.7 /  +56.3 / +209.2 /
                                +299.1            +295.1
setup, shift, SS (ps)           +324.6            +324.5
hold, SS / TT / FF (ps)         +38.6 / +23.1 /   +38.8 / +23.3 /
                                +14.9             +14.8
IR drop, VDD / VSS              2.15% / 2.12%     2.15% / 2.12%
power, workload                 101.06 mW         101.06 mW
wire length                     936,286 um        936,442 um
mutants, all / control          26/30, 19/20      26/30, 19/20
coverage, lines / branches      99.4% / 98.5%     99.4% / 98.5%
bench time in the sign-off      29.9 s            31.0 s
=============================== ================= =================

The typical and fast corners' worst setup path is now an ECO path, from
``mem_rsp_valid`` to the D pin of ``u_migrate.unit_enable_q``, through the
spare NAND2 of the gate enable (+209.2 ps typical, +295.1 ps fast); the slow
corner's worst path is release 1.2's.

4 ECO figures
=============

Eleven spare cells of clusters x02_y04, x03_y04, x04_y04, x05_y03 and
x06_y03 were connected, and five pins of existing cells rewired; 33 nets
were routed again (eleven new), with no detailed route violation.
``eco/def_changes.py`` on the two DEFs: 0 cells added, removed, moved or
resized; 33 nets rerouted; layers changed M1 to M7 and V1 to V6 (13 masks).
The flow's own timing before and after the ECO:

.. code-block:: text

   start      slow         50.5          0.0        0       38.3          0.0        0
   start      fast        298.6          0.0        0       12.5          0.0        0
   rev2       slow         50.5          0.0        0       38.3          0.0        0
   rev2       fast        296.9          0.0        0       12.5          0.0        0

5 Not run
=========

- ``make signoff`` from a clean checkout with an empty build folder, which
  builds and signs off release 1.2 and then revision 2 with every own check,
  was not run; a whole run of both configurations takes about four and a
  half hours here. Release 1.2's sign-off of the same start layout is runs
  18 and 19.

6 Own checks
============

``make rev2-checks`` ran every own check on revision 2's layout with the
patched sources (``CHECK_DESIGN`` naming the revision's design file), after
this run and beside run 22, in 46 minutes. All passed.

.. code-block:: text

   scan_shift_sim: PASS 32 chains, 18591 scan flops, 82 to 598 flops a chain, 256 bits each after fill; outside the chains 8 synchronizer stages and 176 spare flops, of which the ECO took 1: spare_x03_y04_dffhqn_01
   xcheck: PASS 12 control outputs known over 3752 cycles after reset
   gate_check: PASS all 8 unit clock gates closed through the 2400-cycle idle window
   sram_clock_report: PASS offset 13.8 to 50.6 ps over 20 SRAM clock pins at the slow corner
   sram_clock_report: PASS offset 6.2 to 30.7 ps over 20 SRAM clock pins at the fast corner
   clock_check: PASS clk skew 65.1 ps insertion 325.1 ps, reg_clk skew 3.1 ps insertion 103.9 ps at the slow corner
   clock_check: PASS clk skew 40.6 ps insertion 202.6 ps, reg_clk skew 2.3 ps insertion 59.5 ps at the fast corner
   cell_mix_check: PASS hold buffers 7.92% of cell area, SLVT 0.00% of cells, utilization 60.2%
   power_ratio: PASS idle 1.3600 mW against full load 24.4000 mW, ratio 5.57% (limit 15%)

Each figure equals release 1.2's of run 18: the ECO moved no clock buffer,
and the spare flop's clock pin is the only added clock load.
