==============================================================================
Run 19: release run of release 1.2
==============================================================================

1 Purpose
=========

The release run judges run 18's build with the release bars of the
sign-off command, nothing open allowed, and compares its figures with the
record that run 18 wrote (``record``). The checkout of run 18 was brought to
commit e1cafcd, which adds run 18's ``runs/signoff.csv`` and changes no
input of the build, so no layout stage was redone, and
``signoff run signoff/trm.toml --release -j 14`` ran on that build. The own
checks were not run again: run 18 ran every one of them on the same build,
and all passed.

2 Result
========

The release run ended SIGNOFF PASS with 30 checks passed, ``record`` among
them, so its figures lie within 2% of run 18's. It took 90 minutes on 14
cores; the ``exceptions`` check ended last, at 5,397 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 25 s
   PASS  slack        36 of 36 items passed, 530 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  equiv        6 of 6 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 2582 s
   PASS  gatesim      24 of 24 items passed, 2636 s
   PASS  mutants      2 of 2 items passed, 2800 s
   PASS  ir           2 of 2 items passed, 2937 s
   PASS  exceptions   3 of 3 items passed, 5397 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS trm: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal run 18's: setup +56.3 ps (``func``, slow), hold +14.9 ps
(fast), 101.06 mW on the workload, 13,235 um\ :sup:`2` of standard cells
and 936,286 um of wire.
