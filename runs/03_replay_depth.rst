==============================================================================
Run 03: clock gating, replay depth and the placed block at 1.25 ns
==============================================================================

1 Purpose
=========

Clock gates were inferred for every register bank with a load enable, and the
replay queue depth was chosen within the accepted 8 to 24 to bring the cell
count nearest the planned 48,000 while the bench still passes. The chosen
depth was then placed.

2 Synthesis by depth
====================

The synthesized figures at the slow corner are given below. The bench column
is the result of all twelve runs at that depth.

========= ========= ========= ============ ============ ============================
Depth     Cells     Registers Area (um2)   Hit GB/s     Bench
========= ========= ========= ============ ============ ============================
16, no CG 98,415    23,519    25,572       51.20        all pass
16        66,572    23,519    23,553       51.20        all pass
12        58,761    20,535    21,988       51.20        all pass
10        not built                        51.20        random seed 1 deadlocks
8         51,246    17,549    20,483       47.24        workload short, reset_core fails
========= ========= ========= ============ ============ ============================

The area includes 11,384 um2 of macro Liberty area. Clock gating removed the
multiplexer of every gated bit, which took 32,000 cells off at depth 16.
Depth 8 comes nearest 48,000 but cannot hold the host at one request per
cycle, because a write keeps its replay entry until its data has left on the
memory write channel. Depth 12 is the smallest depth at which every run
passes, so ``REPLAY_DEPTH`` is 12. The depth 10 deadlock and the depth 8
reset failure are RTL faults at depths that the specification accepts, and
they are listed as open.

With 12 entries a 4-bit index can pass the end of the replay arrays. The
first equivalence proof at depth 12 stayed undecided for that reason, and the
reads past the last entry were then defined as zero.

3 Placement
===========

The placed figures of commit 723ab95 are given below. The timing is the
placement estimate with ideal clocks, scan flops, clock gates, 5% OCV and
35 ps of setup uncertainty.

===================================== =====================================
Figure                                Value
===================================== =====================================
Core                                  187.488 x 235.440 um (aspect 1.256)
Utilization after floorplan           53.82%
Standard cells after placement        76,945 (taps included)
Scan flops in 32 chains               20,527; chain 31 holds 82
Setup WNS / TNS, slow corner          +40.7 ps / 0
Setup WNS, fast corner                +260.8 ps
Hold WNS, slow / fast, before repair  -5.7 ps / -9.1 ps
Equivalence with the RTL              proved
===================================== =====================================
