==============================================================================
Run 12: make signoff of the second RTL freeze, and the release run
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` was run from a clean checkout
of commit b7c8af0, with an empty build folder and the locked limits beside
the checkout, so that ``lock`` compared them. The RTL is that of the second
freeze (5cdb5f8: ``REPLAY_DEPTH`` 8, the held-line bound, the three engine
line registers). The run builds the block to GDS, runs the ECO stage, builds
the hand-off views, and runs the whole sign-off and the own checks. Its
figures were then committed to ``runs/signoff.csv`` (commit f858735), and
``signoff run signoff/trm.toml --release -j 14`` was run on the same build
from that commit (section 5).

A first attempt passed ``--record`` and ``--release`` together, which the
sign-off command refuses ("CI and releases compare figures with the record;
write it in a run of your own"), so the two were run one after the other.

2 Layout
========

The flow took about 3 minutes from synthesis to the hand-off views and
rebuilt the layout of run 11 exactly (same outline, clock figures and SRAM
clock offsets). The figures are given below.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Cells after synthesis               53,204 (18,599 registers); the sign-off
                                    counts 53,188 without the 16 macros
Die                                 186.624 x 233.280 um (43,535.6 um2, goal
                                    at most 45,988)
Core                                182.304 x 228.960 um
Utilization                         54.0% at the floorplan, 59.7% final
Global route overflow               54 tracks (run 08: 1,250)
Detailed route violations           0
ECO stage                           no miss, layout unchanged
Wire length                         931,057 um
=================================== ==========================================

3 Sign-off
==========

The sign-off ended SIGNOFF OPEN: 27 checks passed, and the only failure is
the mutant score, which is in ``signoff/pending``. The sign-off part took
38 minutes with 14 cores (run 08: 107 minutes with the default).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  bench        16 of 16 items passed, 920 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  gatesim      24 of 24 items passed, 986 s
   OPEN  mutants      1 of 2 items passed, 1137 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  exceptions   3 of 3 items passed, 2256 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN trm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner, from the sign-off's figures, is
given below in ps.

====== ======= ======= =======
Mode   Corner  Setup   Hold
====== ======= ======= =======
func   slow    +51.1   +36.0
func   typical +200.2  +21.9
func   fast    +283.1  +12.1
shift  slow    +316.7  +36.0
shift  typical +593.5  +21.9
shift  fast    +742.9  +12.1
====== ======= ======= =======

The static IR drop at the 102 feed points of each net is 2.15% (VDD, worst
at ``u_migrate.u_buf_b_hi``) and 2.12% (VSS, worst at ``u_heat.u_bank0``).
The bench figures are 51.20 GB/s, a hit latency of 6 cycles, 198 cycles for
a quiet demotion and 167 for a quiet promotion (goals of at most 220), and
227 cycles under load. Coverage is 99.0% of lines and 98.0% of branches.

4 Own checks
============

``make signoff`` ran the own checks on the same build after the sign-off.
The whole ``make signoff`` took 70 minutes and exited 0.

============================== ====================== =====================
Check                          Figure                 Result
============================== ====================== =====================
Scan shift, 32 chains          18,591 scan flops, 82  pass
                               to 598 a chain
X after reset                  12 outputs known       pass
Abstract (LEF)                 pins, supplies, layers pass
Insertion delay, slow corner   337.9 ps               pass (350 ps)
Skew, slow corner              62.2 ps                pass (80 ps)
Insertion delay, skew, fast    208.0 ps, 38.7 ps      pass
SRAM clock offset, slow        14.8 to 49.8 ps        pass (window of the
                                                      specification, 8.3)
SRAM clock offset, fast        2.5 to 28.0 ps         pass
Hold buffers                   8.33% of cell area     pass (under 10%)
SLVT cells                     0%                     pass (25%)
Idle to full-load power        1.42 / 24.8 mW, 5.73%  pass (15%)
============================== ====================== =====================

The timing models of the views were compared with the sign-off's slack at
bit 0 of one data bus of each interface (``scripts/model_ports.tcl``, run by
hand on this build after the sign-off). The model agrees within 5.5 ps for
setup at both corners and reads hold up to 7.6 ps better than the layout
(``cmp_rx_data[0]``, slow corner).

5 Release run
=============

``signoff run signoff/trm.toml --release -j 14`` ran on the same build at
commit f858735, which adds run 12's recorded figures to b7c8af0. It took 46
minutes and ended SIGNOFF FAIL, because a release admits no open item and
the mutant score is still short.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1431 s
   PASS  exceptions   3 of 3 items passed, 2719 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL trm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``record`` among them, so the release run's
figures lie within 2% of run 12's. Release 1.0 is made from this layout and
is not signed off.

6 Not done
==========

The mutant score stays open at 25 of 30. Five survivors remain after three
rounds of better tests (runs 05 and 08, and this one), each with its reason
in ``signoff/pending``. The protocol model tests T5 to T11 that were still
missing were written after this run and are not part of it. One of them
(T7) fails on this RTL: writes that wait in replay behind a demotion's line
reads overfill the output queue when ``mem_req`` is held back (TRM Design
Review, W5). The released RTL has that fault.

Global routing still ends at 54 tracks of overflow, all of it one track a
gcell along the page buffer's pin edges (run 10), which detailed routing
clears.
