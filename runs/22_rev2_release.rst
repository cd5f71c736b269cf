==============================================================================
Run 22: release run of revision 2 (release 1.3)
==============================================================================

1 Purpose
=========

The release run judges run 21's build with the release bars of the
sign-off command, nothing open allowed, and compares its figures with the
record that run 21 wrote (``record``). The working copy of run 21 was at
commit dead1d0, which adds only run 21's rows of ``runs/signoff.csv``, so no
stage was redone, and

.. code-block:: text

   signoff run signoff/trm_rev2.toml --release -j 14

ran on that build. ``make rev2-checks`` ran beside it (run 21, section 6).

2 Result
========

SIGNOFF PASS with 31 checks passed, ``record`` among them, so its figures
lie within 2% of run 21's. It took 82 minutes on 14 cores, with the own
checks running beside it.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 4 s
   PASS  rebuilt      9 of 9 items passed, 27 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  frozen       11 of 11 items passed, 581 s
   PASS  lvs          7 of 7 items passed, 769 s
   PASS  rtl          6 of 6 items passed, 1613 s
   PASS  equiv        6 of 6 items passed, 1624 s
   PASS  gatesim      24 of 24 items passed, 2680 s
   PASS  mutants      2 of 2 items passed, 2811 s
   PASS  ir           2 of 2 items passed, 3021 s
   PASS  exceptions   3 of 3 items passed, 4914 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS trm_rev2: 31 passed; not applicable: antenna, levels, faults

3 Not run
=========

The release run of release 1.2's configuration was not repeated: run 19 is
that run, on the same start layout.
