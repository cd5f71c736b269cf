==============================================================================
Run 17: make signoff of release 1.2, stopped on the bench run count
==============================================================================

``make signoff SIGNOFF_ARGS="--record -j 14"`` was started from a clean
checkout of commit d787f88, with an empty build folder and the locked limits
beside the checkout. The flow rebuilt run 16's layout exactly: the
``rebuilt`` check found all nine committed views equal to the fresh ones.
The sign-off's design check then failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 95 s
           fail bench/runs: 13 runs (at most 12)

The protocol model case had been added as a thirteenth bench run
(``model_cases``), and the sign-off admits twelve. The run was stopped, so
it has no verdict and the own checks did not run. Before it stopped, lock,
rebuilt, size, placement, structure, grid and crossings had passed.

The model cases now run, unchanged, at the end of the ``backpressure`` run
(commit 17278ec), and every bench run passed again. Run 18 is the whole run
on that commit.
