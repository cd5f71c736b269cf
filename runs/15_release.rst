==============================================================================
Run 15: release run of the signed-off RTL
==============================================================================

1 Purpose
=========

The release run of run 14's build was cut off before it ended, and its build
was lost with it. The layout was therefore built again from a clean checkout
of commit 909d5bf, with an empty build folder and the locked limits beside
the checkout (``make eco views``). The checkout was then brought to commit
7793395, which changes only the testbench, the own checks and the documents,
so that no layout stage was redone, and
``make signoff SIGNOFF_ARGS="--release -j 14"`` ran the release bars of the
sign-off command and every own check on that build. The release run compares
its figures with run 14's record (``record``).

Since run 14, the ``regs`` run checks the spare-chunk release entry of both
its finished demotions, and a new own check (``make check-gates``) holds
every unit clock gate closed through the idle window (TRM Block
Specification, sections 12.3 and 13.3).

2 Layout
========

The flow rebuilt run 14's layout exactly: 53,342 cells after synthesis
(18,599 registers), die 186.624 x 233.280 um, core 182.304 x 228.960 um,
54.0% at the floorplan and 59.5% final, 41 tracks of global route overflow,
no detailed route violation, wire length 928,734 um, and an ECO stage that
found no setup or hold miss at either corner and left the layout unchanged.
The flow took 13 minutes from synthesis to the hand-off views.

3 Release run
=============

The release run ended SIGNOFF PASS with 29 checks passed, ``record`` among
them, so its figures lie within 2% of run 14's. The sign-off part took 80
minutes with 14 cores; the ``exceptions`` check alone took 79 minutes (41 in
run 14), while CI ran beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  equiv        6 of 6 items passed, 622 s
   PASS  slack        36 of 36 items passed, 657 s
   PASS  rtl          6 of 6 items passed, 754 s
   PASS  bench        16 of 16 items passed, 848 s
   PASS  coverage     3 of 3 items passed, 903 s
   PASS  gatesim      24 of 24 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 2344 s
   PASS  ir           2 of 2 items passed, 2418 s
   PASS  mutants      2 of 2 items passed, 2544 s
   PASS  exceptions   3 of 3 items passed, 4734 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS trm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 14's: setup +74.2 ps (``func``, slow), +229.7 ps
(typical) and +297.1 ps (fast), +295.8 ps in ``shift`` at the slow corner;
hold +32.6, +21.6 and +12.1 ps; static IR drop 2.15% (VDD); 51.20 GB/s, a
hit latency of 6 cycles, 198 cycles for a quiet demotion and 167 for a quiet
promotion, 227 under load; 99.4% of lines and 98.5% of branches covered;
26 of 30 mutants caught over all modules and 19 of 20 in control logic.

The survivors are those of run 14 (8, 10, 18 and 26; 97 in the control
draw). Mutants 10 and 26 keep a unit clock running; the sign-off's mutant
check runs only the testbench, which sees the ports, so it still counts them
as survivors, and the unit clock gate check fails on each of them (its self
test applies both). Mutant 97 loads a release count register that is always
loaded again before it is read; the others are as in run 14.

4 Own checks
============

``make signoff`` ran the own checks on the same build after the sign-off.
The whole ``make signoff`` took 129 minutes and exited 0.

============================== ====================== =====================
Check                          Figure                 Result
============================== ====================== =====================
Scan shift, 32 chains          18,591 scan flops, 82  pass
                               to 598 a chain
X after reset                  12 outputs known       pass
Unit clock gates, idle         8 gates closed over    pass
                               2,400 cycles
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

5 Not done
==========

The hand-off views' timing models were not compared again with the
sign-off's slack at the interface bits (``scripts/model_ports.tcl``), since
the layout is run 14's, whose comparison stands in the TRM Integration
Datasheet.
