==============================================================================
Run 01: trial synthesis and placement of the first full RTL
==============================================================================

1 Purpose
=========

The first complete RTL, at ``REPLAY_DEPTH`` = 16, was synthesized and taken
through floorplan, scan swap, chain stitching and placement to count its cells
and size the outline.

2 Result
========

The figures from the run are given below.

===================================== =====================================
Figure                                Value
===================================== =====================================
Cells after synthesis                 118,789
Registers                             31,147
Standard-cell area after synthesis    17,333 um2
Macro footprint                       11,657 um2
Core                                  216.432 x 270.000 um
Utilization after floorplan           53.96%
Placed WNS, slow corner               -41 ps
Placed TNS, slow corner               -61 ps
Worst hold, placement estimate        +1.6 ps
===================================== =====================================

3 Diagnosis
===========

The cell count is 2.5 times the planned 48,000. The registers alone are
31,147, and every register with a load enable became three cells: a flip-flop
with an inverted output (the only kind that has a scan twin in the library),
an inverter and an AND-OR multiplexer. The flops divide by unit as follows:
replay queue 11,710, memory interface 6,167, host interface 5,642, migration
engine 3,469, register port 1,441, heat counters 1,347, remap lookup 1,092,
redirect 275. A replay depth of 8 would save about 17,000 cells, so the depth
alone cannot bring the count near 48,000.

4 Follow-up
===========

Clock gates are inferred for register banks with a load enable, which removes
the multiplexer of every gated bit and serves the idle power limit as well.
