==============================================================================
Run 06: the first whole sign-off run, and IR drop at the chip grid
==============================================================================

1 Purpose
=========

Run 05 stopped before its timing audit had finished. Run 06 repeats the whole
sign-off run on the same routed layout (frozen RTL 5a19ac1, layout
configuration 4a6fa5e) with the configuration of commit 99a4059, the
sign-off's time-outs tripled for the block's size, and ``--record``. Beside
it, the IR drop check was run alone with the supply fed where the chip's M8
grid crosses the block's M7 pins, in place of every M7 pin shape.

2 Whole run
===========

The run took 96 minutes and ended with SIGNOFF OPEN: 26 checks passed, and
the only failure is the mutant score, which is an open item. It ran in a
separate working copy without the locked limits beside it, so ``lock`` had
nothing to compare there (CI compares them). ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and ``record``
wrote 23 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1140 s
   PASS  drc          3 of 3 items passed, 2032 s
   OPEN  mutants      1 of 2 items passed, 2115 s
   PASS  ir           2 of 2 items passed, 2682 s
   PASS  exceptions   3 of 3 items passed, 5719 s
   PASS  clocks       16 of 16 items passed, 5722 s
   PASS  constrained  19 of 19 items passed, 5722 s
   PASS  sdc          21 of 21 items passed, 5736 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN trm (not signed off): 26 passed; open: mutants

The worst slack of each mode and corner is given below, in ps, for paths
between registers (setup, hold) and into output ports (output setup, output
hold).

====== ======= ======= ======= ============= ============
Mode   Corner  Setup   Hold    Output setup  Output hold
====== ======= ======= ======= ============= ============
func   slow    +25.8   +31.8   +183.1        +117.0
func   typical +185.2  +15.1   +291.5        +76.2
func   fast    +268.9  +5.3    +354.5        +51.1
shift  slow    +237.9  +31.8   +5,705.9      +117.0
shift  typical +562.4  +15.1   +5,790.7      +76.2
shift  fast    +719.8  +5.3    +5,838.8      +51.1
====== ======= ======= ======= ============= ============

The worst hold path at every corner runs from ``scan_in[12]`` into a scan
input. The mutant score is 25 of 30 over all modules (85% needed) and 18 of
20 in control logic. The survivors are the ones of run 05.

3 IR drop at the chip grid
==========================

With the supply fed over all 18 M7 pin shapes of each net, the drop was
1.10% (VDD) and 1.11% (VSS). Fed only where the chip's M8 straps cross the M7
pins, taken as one VDD and one VSS strap every 43.2 um, it depends on where
the straps fall.

============================================== ============ ============
Feed points                                    VDD drop     VSS drop
============================================== ============ ============
every M7 pin shape                             1.10%        1.11%
straps at y = 21.6 + 43.2k um, 90 points a net 6.11%        5.41%
straps at y = 10.8 + 43.2k um, 108 points      2.02%        1.97%
============================================== ============ ============

With the first placement of the straps, only five pairs cross the block and
the last lies 43 um below its top edge, so the heat counter banks along the
north edge (6.4 mW each with the 2 mW of the limit) are fed from one side. The
worst drop was 42.7 mV at ``u_heat.u_bank0``. The second placement centres six
pairs on the block's height, and the specification now gives it to the chip
top level as an integration rule. The block's own grid was not changed.

4 Not run
=========

The own checks were not repeated, since the layout is that of run 05. The
power and IR figures of section 3 rest on the SRAMs' Liberty power plus the
2 mW of the limit for each macro, so they are estimates.
