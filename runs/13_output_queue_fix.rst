==============================================================================
Run 13: the output queue fix through layout and timing
==============================================================================

1 Purpose
=========

Model test T7, written after release 1.0, found that writes waiting in
replay behind a demotion's line reads overfill the output queue when
``mem_req`` is held back (TRM Design Review, W5). The fix lets a replay enter
S1 only with a free entry in the output and write-data queues. This run
takes the fixed RTL of commit f975f1f through the layout flow and the
sign-off's timing, electrical and equivalence checks, to see that the new
term into the replay issue costs no timing. It is not a whole sign-off.

2 Commands
==========

``make views`` from a clean checkout of f975f1f, then
``signoff run signoff/trm.toml -j 6 --only slack,electrical,equiv,rtl``. CI
ran on the same commit.

3 Results
=========

The figures are given below beside those of run 12 (release 1.0).

=============================== ================= =================
Figure                          Run 12 (1.0)      Run 13 (fix)
=============================== ================= =================
Cells after synthesis           53,204            53,342
Core                            182.304 x 228.960 182.304 x 228.960
Global route overflow           54 tracks         41 tracks
Setup, ``func`` slow            +51.1 ps          +74.2 ps
Hold, fast                      +12.1 ps          +12.1 ps
Setup, ``shift`` slow           +316.7 ps         +295.8 ps
Mutants, all / control          25 of 30, 18/20   24 of 30, 19/20
=============================== ================= =================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 312 s
   PASS  rtl          6 of 6 items passed, 318 s
   PASS  electrical   13 of 13 items passed, 331 s
   PASS  slack        36 of 36 items passed, 334 s

CI passed all nine steps. Every bench run passes, ``test=backpressure``
included. The mutant draw changed with the RTL: the memory unit's clock
gate enable stuck at 1, caught on release 1.0 only through the output queue
fault, now survives as a power-only change, and the engine's send hold on
any line is now caught.

4 Not done
==========

DRC, LVS, IR drop, power, gate-level simulation, the clock and SRAM clock
checks and the release bars were not run on this layout. Release 1.0 keeps
the figures of run 12.
