==============================================================================
Run 09: replay depth sweep of every bench run
==============================================================================

1 Purpose
=========

Every bench run was repeated at the replay depths 8, 10, 12, 16 and 24 by
``scripts/depth_sweep.sh``, outside CI, to check that every depth which the
specification accepts works and to settle ``REPLAY_DEPTH``. Run 03 had seen
``test=random`` seed 1 deadlock at depth 10 and ``test=reset_core`` fail at
depth 8. The sweep was run at commit 5f93262 and again, with six more random
seeds, at commit 6fb305d.

2 Results
=========

The results are given below. Where the two sweeps differ, the entry gives
the result at 5f93262 and then at 6fb305d. Seeds 3 to 8 were run at 6fb305d
only. The hit throughput of ``test=workload`` was 51.20 GB/s and the hit
latency 6 cycles at every depth.

====================== ============ ============ ============ ============ ============
Run                    8            10           12           16           24
====================== ============ ============ ============ ============ ============
workload               pass         pass         pass         pass         pass
idle                   pass         pass         pass         pass         pass
miss_full              pass         pass         pass         pass         pass
migrate_quiet          pass         pass         pass         pass         pass
migrate_loaded         pass         pass         pass         pass         pass
merge_cancel           pass         pass         pass         pass         pass
reset_core             FAIL, pass   pass         pass         pass         pass
reset_reg              pass         pass         pass         pass         pass
regs                   pass         pass         pass         pass         pass
backpressure           pass         pass         pass         pass         pass
random seed=1          pass         pass         pass         pass         pass
random seed=2          pass         pass         pass         pass         pass
random seed=3          pass         pass         pass         pass         pass
random seed=4          pass         pass         pass         pass         pass
random seed=5          pass         pass         pass         pass         pass
random seed=6          pass         pass         pass         pass         pass
random seed=7          pass         pass         pass         pass         pass
random seed=8          pass         pass         pass         pass         pass
====================== ============ ============ ============ ============ ============

The random run with seed 1 passed at depth 10 and at every other depth, as
did seeds 3 to 8. The deadlock of run 03 had been fixed before the RTL was
frozen (a stale promotion demand cleared by the switch, and a cancel during
the entry update that aborts it), and no deadlock was seen at any depth, so
no RTL fix was made.

3 Reset run at depth 8
======================

``test=reset_core`` failed at depth 8 before the core reset:

.. code-block:: text

   BENCH FAIL the block never takes the host request before the core reset (cycle 5238)

The run queued eight misses to uncached pages and then held every table
fetch in the memory model until 40 cycles after the reset. Each miss keeps
its replay entry until its fill, so at depth 8 the misses held every entry.
The credit then kept ``host_req_ready`` low, as section 3.3 of the TRM Block
Specification requires, and the request that the run waits to see taken
before the reset stayed at the port. The block was waiting for memory, which
is not a deadlock, and at depth 10 the same stimulus passed.

The run now reads the depth at the host port. With table fetches held, it
offers 40 reads of one uncached page and counts the requests that are taken
before ``host_req_ready`` stays low for 64 cycles. Every entry then holds one
of these reads, so the count is the depth, which must lie in 8 to 24. The
run held the expected count at every depth:

.. code-block:: text

   reset_core: 8 replay entries

The misses held across the reset are now the depth less four, which leaves
four entries for the background load and the request offered through the
reset. That is eight at depth 12, as before, and four at depth 8. Every check
of the run stays, the transfer of the first access at the edge where the
block becomes ready included.

4 Depth
=======

Depth 8 meets the specification's hit throughput (51.20 GB/s) and hit
latency (6 cycles against the limit of 7) and comes nearest the planned
48,000 cells, so ``REPLAY_DEPTH`` is now 8 (commit 127f6ab). Synthesis was
run with 3 threads at both depths on the RTL of that commit, with depth 12
set as the top's parameter. The figures are given
below. The area includes 11,384 um2 of macro Liberty area, and the slack is
synthesis's own estimate at the slow corner, before placement and repair.

========= ========== ========== ============ ============== ==============
Depth     Cells      Registers  Area (um2)   Slack (ps)     Migration
                                                            under load
========= ========== ========== ============ ============== ==============
12        58,578     20,535     21,963.8     -149.2         458 cycles
8         51,418     17,549     20,476.3     -165.3         445 cycles
========= ========== ========== ============ ============== ==============

The cell count at 12 is that of run 08. Depth 8 takes 7,160 cells and 2,986
registers off. The demotion and promotion with no other traffic take 291 and
379 cycles at both depths.

5 Not checked
=============

The layout, the equivalence proofs, the gate-level runs and the mutant score
were not rerun at depth 8. The outline is derived from the synthesized
netlist, so the floorplan at depth 8 is smaller than that of run 08, and
every layout figure of run 08 is at depth 12. Depths 10, 16 and 24 were not
synthesized.

The range check of the depth read at the port was seen to fail once, on a
copy of the top at depth 6 built by hand:

.. code-block:: text

   reset_core: 6 replay entries
   BENCH FAIL the block takes 6 requests behind one held miss, not 8 to 24 (cycle 531)

