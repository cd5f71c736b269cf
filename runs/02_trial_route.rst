==============================================================================
Run 02: clock tree and routing trial on the run 01 placement
==============================================================================

1 Purpose
=========

The clock tree, global route and detailed route scripts were tried on the
placement of run 01 to find what the floorplan does to routing.

2 Result
========

The clock tree met the plan's structure and limits at the placement
estimate. The figures after the tree are given below.

===================================== =====================================
Figure                                Value
===================================== =====================================
Setup slack, slow / fast corner       +41.1 ps / +278.0 ps
Hold slack, slow / fast corner        +29.5 ps / +15.0 ps
Insertion delay, slow corner          341.9 ps (limit 350 ps)
Skew over flops and SRAM clock pins   54.9 ps (limit 80 ps)
SRAM clock 20 to 40 ps early          11 of 16 macros (the rest 15 to 20 ps)
Hold buffers                          7,479 (about 3% of cell area)
Global route overflow                 1,583 tracks, 1,077 of them on M6
Detailed route                        762 violations left, not closed
===================================== =====================================

3 Diagnosis
===========

The overflow and the violations sit at two places: the page buffer's pin
edges and the channel mouth below them, and the pin edge of the heat banks in
the left column. The plan mirrored the low halves so that each pair of
macros faced one shared channel. A page buffer macro has 522 signal pins on
its left edge in 46.8 um, so two facing edges put a pin on almost every
second M4 track from both sides of a 20 um channel. Of the 762 violations
620 are on M4, at those pin edges. The heat banks' facing edges (211 pins
each, 10 um channel) showed the same pattern on a smaller scale.

A soft blockage over the buffer channel raised the overflow to 4,510, because
the logic moved west and its nets then crossed the macros on M6, the only
horizontal layer over them. Zero capacity over the macros was worse too
(3,900 to 5,500). Both were dropped.

4 Fix
=====

The heat and page buffer clusters keep their 2 x 2 arrangement, but no macro
is mirrored: every pin edge faces west. The left column faces the logic, and
the right column faces a channel of its own (30 um for the buffer, 16 um for
the heat banks), which no other pin edge shares. The remap ways keep their
mirrored pairs, whose edges carry 80 and 140 pins over 42 um. The router's
last lines are kept in the tool log excerpts of the tools folder.
