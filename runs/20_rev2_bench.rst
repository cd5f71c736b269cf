==============================================================================
Run 20: the bench of revision 2 on release 1.2's RTL and on the patched copy
==============================================================================

1 Purpose
=========

Revision 2's testbench patch adds the checks of the sticky STATUS bit 6 and
of ID 0x54524D02 to the existing twelve runs (TRM Block Specification,
section 14.4; TRM Interface Specification, section 9.3). It must fail on
release 1.2's RTL and pass on the patched copy. ``make rev2-sim-release``
builds the patched bench with the unpatched RTL and fails unless a run
fails, and the sign-off of revision 2 (run 21) runs the bench on the patched
copy.

2 Added checks
==============

- ``test=merge_cancel``: after a promotion fails and its retry succeeds,
  bit 6 is still set, and a write of 0x40 with the engine idle (its unit
  clock gated) clears it.
- ``test=regs``: a completed promotion of another page leaves bit 6 set; a
  clear while a promotion runs; a clear at the edge of a failure (below); a
  write of every bit but bit 6 changes nothing and returns 0; a write of
  0x40 changes bit 6 alone.
- ``test=reset_core``: a core reset clears bit 6 after eight failed
  promotions (unchanged, now the only clear in that run).
- ``test=idle``, ``test=regs``, ``test=reset_reg``: ID reads 0x54524D02.

The bench stays outside the design. For the clear at the edge of a failure
it holds the compression engine's last beat of a failing promotion, releases
it at a chosen number of edges after ``reg_req`` rises, and finds by reads
the offset at which the failure lands at the edge of a read. Clears at the
next four offsets put the failure at E-1, E, E+1 and E+2 of the clear's
write edge E; the bench expects the bit cleared, cleared, set, set. Seeds 1
to 9 (other ``reg_clk`` phases) found the same offset.

3 Result
========

On release 1.2's RTL, 4 of the 12 runs fail (``make rev2-sim-release``,
15 minutes with the bench build on two threads beside run 21). A failed
check ends its run, so the regs run stops at the ID check before its bit 6
checks; a copy of release 1.2's RTL with only ID changed failed those too,
with "STATUS bit 6 after a good promotion of another page: register 0008
reads 00000021, expected 00000040".

.. code-block:: text

   pass  +test=workload
   FAIL  +test=idle: BENCH FAIL ID after idle: register 0000 reads 54524d01, expected 54524d02 under mask ffffffff (cycle 3220)
   pass  +test=miss_full
   pass  +test=migrate_quiet
   pass  +test=migrate_loaded
   FAIL  +test=merge_cancel: BENCH FAIL STATUS bit 6 after a failed promotion and its retry: register 0008 reads 00000019, expected 00000040 under mask 00000040 (cycle 22364)
   pass  +test=reset_core
   FAIL  +test=reset_reg: BENCH FAIL ID after reg_rst_n: register 0000 reads 54524d01, expected 54524d02 under mask ffffffff (cycle 1252)
   FAIL  +test=regs: BENCH FAIL ID: register 0000 reads 54524d01, expected 54524d02 under mask ffffffff (cycle 524)
   pass  +test=backpressure
   pass  +test=random +seed=1
   pass  +test=random +seed=2
   rev2-sim-release: 4 of 12 runs fail on release 1.2's RTL, as they must

On the patched copy every run ends BENCH PASS. Hand-made faults in copies of
the patched RTL, not kept, were each caught.

=============================================== ============================
Fault                                           Failing run
=============================================== ============================
a clear wins over a failure at the same edge    regs
the old clear on a completed promotion kept     merge_cancel, regs
the clear does not open the unit's clock gate   merge_cancel, regs
=============================================== ============================

4 Time
======

The regs run's simulated time grows from 37.85 to 42.28 us (about 0.6 s of
wall time); the merge_cancel run's falls from 95 to 91 us as its random
draws shift, and every other run ends at the same simulated time. The
twelve runs took 46.9 and 47.9 s one after another while other jobs loaded
the machine (release 1.2's bench took 43.7 s under the same load and 43.6 s
idle), which is over the 40 s budget on this machine. The sign-off's own
measurement is in run 21.

5 Not checked
=============

- The bench cannot see the clock gate; "idle" means STATUS bit 1 is low and
  16 cycles have passed.
- A clear during a demotion is not run, only during a promotion.
- The failed-promotion frames that the regs trials leave in the release
  queue are not checked after the trials.
