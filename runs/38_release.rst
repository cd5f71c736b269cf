==============================================================================
Run 38: release run of the first release 1.4 candidate
==============================================================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS="--release -j 8"`` was run from a clean clone of
commit 594509d, with an empty build folder and the locked limits beside the
checkout. It built the block to GDS, ran the ECO stage and the hand-off
views, judged the build with the release bars of the sign-off command, and
then ran every own check. The final DEF equals run 37's byte for byte
(SHA-256 6ced4e77), and the nine committed views rebuilt equal.

2 Result
========

The sign-off ended SIGNOFF PASS with 30 checks passed, ``record`` among
them, so its figures lie within 2% of run 37's. It ended 3,357 s after its
start. The whole target took 5,101 s (14:11 to 15:36) and exited with status
2, because two own checks failed, as in run 37.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      9 of 9 items passed, 12 s
   PASS  slack        36 of 36 items passed, 1485 s
   PASS  power        4 of 4 items passed, 2510 s
   PASS  ir           2 of 2 items passed, 2669 s
   PASS  clocks       16 of 16 items passed, 3354 s
   PASS  sdc          21 of 21 items passed, 3357 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS trm: 30 passed; not applicable: frozen, antenna, levels, faults

   route_overflow: FAIL 39 tracks over the adjusted capacity (limit 37)
   power_ratio: FAIL idle standard-cell power 1.4099 mW (limit 1.36 mW)

Every other own check passed with run 37's figures. The sign-off command
judges neither failing figure, so its verdict does not show them, and this
candidate is not released. Runs 39 to 47 took up the idle power, and the
layout of run 47 meets both targets.
