==============================================================================
Run 16: spare cells, the ECO path and the clock tree of release 1.2
==============================================================================

1 Purpose
=========

Release 1.2 adds spare cell clusters to the base layout for metal-only ECOs,
makes the ECO stage's database the final layout whenever it repairs, and
reads the clock tree report to find what sets the insertion delay (TRM Block
Specification, sections 7.5, 8.2 and 14). The RTL is unchanged since run 14.
Each layout below was built from synthesis to the hand-off views on the same
netlist (53,342 cells, 18,599 registers) and judged at global route and on
the routed layout's clock and SRAM clock checks, against the figures of run
14: insertion delay at most 341 ps and skew at most 71 ps at the slow corner,
every SRAM clock pin inside its window at both corners, and global route
overflow at most 41 tracks.

2 Layouts
=========

The first grid placed 69 clusters on a 20 um pitch over the whole core. One
cluster stood on the row of unit clock gates at the core centre, and others
in the way channels of the remap row. Four SRAM clock pins of the remap row
and the buffer then lay 0.0 to 4.5 ps late at the fast corner, outside their
window, the skew was 71.4 ps and the flow's setup slack fell from 63.9 to
45.1 ps, against the same flow on run 14's scripts, which rebuilt run 14
exactly. The clock path report showed the same structure as before, so the
cause was taken to be the displaced root and channel logic. The tree stage's
SRAM pin search was also run for six passes instead of two: each pass moved
a pin onto an upper net of its unit's tree, which slowed the registers below
that net by up to 18 ps and moved the launch arrival, and 17 pins stayed
outside the aim window after every pass, so that change was not kept.

The clusters were then kept out of the clock root (12 um around the core
centre) and out of each macro group with channels under 31 um, and the pitch
was cut to 15 um so that the open area holds 1 to 2% of the standard-cell
area. The clock and SRAM figures came back inside their limits, but global
route overflow rose to 78 tracks, 69 of them on M6 in front of both buffer
columns' pin edges, as the congestion map showed. Widening the cell-free
strip in front of those pin edges from 6 to 8 um brought it to 33.

A tree without BUFx4, to shorten the slow leaf levels that the clock path
report showed (32.6 to 47.4 ps each), gave 354.1 ps of insertion delay and
73.4 ps of skew, since the tree builder then added levels above the gates.
It was not kept.

The sign-off's structure check (run on this build with ``--only``) then
reported 176 undriven pins, the spare flops' clock pins, which the spare
script had not tied because the kit marks them as clock pins. They are now
tied low, and the layout of that fix is the layout of release 1.2.

============================== =========== ============ ============ ============ ============
Figure                         Run 14      20 um grid   15 um grid,  15 um grid,  Release 1.2
                                                        6 um strip   8 um strip
============================== =========== ============ ============ ============ ============
Clusters (cells)               none        69 (1,518)   88 (1,936)   88 (1,936)   88 (1,936)
Flow setup slack, slow (ps)    63.9        45.1         36.4         50.1         50.5
Flow hold slack, fast (ps)     11.1        10.9         -0.9         12.0         13.3
Insertion delay, slow (ps)     341.1       324.4        340.9        328.5        325.1
Skew, slow (ps)                70.7        71.4         67.0         68.0         65.1
SRAM offset, fast (ps)         5.0 to 26.6 -4.5 to 24.5 8.8 to 24.4  3.7 to 25.2  6.2 to 30.7
Global route overflow (tracks) 41          38           78           33           37
============================== =========== ============ ============ ============ ============

The flow's figures come from its own extraction; the run 14 column is the
same flow on run 14's scripts, rebuilt for this comparison. The hold miss of
the third layout was read only by the flow's final report: the ECO stage's
timing of the same layout found no miss. The release layout has 13,235
um\ :sup:`2` of standard cells, 228.4 of them spare, a wire length of
936,285 um and no detailed route violation.

3 ECO stage trial
=================

The release layout meets timing, so the ECO stage left it unchanged. To drive
the repair path once, the ECO stage ran on a copy of the release build with
``ECO_MISS_SLACK=20``, so that every end under 20 ps of slack counted as a
miss.

.. code-block:: text

   eco: 138 endpoints miss setup or hold, so the layout is repaired
   [INFO RSZ-0032] Inserted 2664 hold buffers.
   eco: wires of 1456 nets taken up
   [INFO DRT-0199]   Number of violations = 0.
   eco        slow         50.6          0.0        0       53.5          0.0        0
   eco        fast        298.5          0.0        0       21.1          0.0        0
   eco: the final layout is build/trm/layout/results/asap7/trm/eco/6_final

The repaired database passed the final report and the GDS merge as the flow
variant ``eco``, and ``build/trm/final`` held its database, DEF, netlist,
SPEF, constraints and GDS. The trial took 71 seconds. It was judged by the
flow's reports only: the sign-off was not run on it.

4 Not checked here
==================

The sign-off and the own checks of the release layout are those of runs 18
and 19. The per-stage figures above are the flow's, not the sign-off's.
