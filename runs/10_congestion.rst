==============================================================================
Run 10: global route overflow at the page buffer
==============================================================================

1 Purpose
=========

Run 08's global route left 1,250 tracks of overflow, which detailed routing
cleared. This run finds where the overflow comes from and removes it before
detailed routing. It was run on the RTL of the time with ``REPLAY_DEPTH`` 8
(51,418 cells after synthesis), on the outline that the flow derives from
that netlist: a core of 180.576 x 226.800 um in a die of 184.896 x 231.120 um
(42,733 um\ :sup:`2`). Each change was judged at global routing, and the
layout was rebuilt from the stage that the change touched.

2 Cause
=======

The flow's global route started at 313 tracks of overflow, 287 of them on
M6. Every overfull gcell lay along the pin edges of the page buffer macros
and up to five gcells inside them, mostly at the low halves:

.. code-block:: text

   M4              805613        341595           42.40%             1 /  0 /  3
   M5             1050783        237617           22.61%             0 /  1 /  4
   M6              685224        356824           52.07%             1 /  0 / 287
   M7              684843        178908           26.12%             0 /  1 /  5

The gcells had a capacity of 6 M6 tracks and no other east-to-west layer,
because the macros block M1 to M4. The nets listed in them were counted by
where their pins lie. Of 1,700 nets, 1,660 only pass through: they join the
mux logic and the data registers in the channel between the two buffer
columns (1,200 um\ :sup:`2` of cells) with the logic west and east of the
cluster. The global routes over the low-half column show about 1,000 M6
wires across it: 340 that cross it whole, 260 that leave the pin edge for
the channel, and 250 of the buffer's own read and write data pins that run
east. That is about the column's M6 capacity with a quarter of the tracks
held back, and the wires crowd the pin rows, where the buffer grid also had
its two M6 strap pairs.

3 Trials
========

The trials below were each judged at global routing. Figures marked
"global route alone" were taken on one placed and clock-tree database, so
only the routing setting differs. The other trials changed the floorplan, so
the block was placed again, and the same settings then vary by about 100
tracks from one placement to the next.

=============================================== ================== ============
Trial                                           Overflow (tracks)  M6
=============================================== ================== ============
Run 08, REPLAY_DEPTH 12                         1,250              n/a
Start of this run (flow)                        313                287
Same database, global route alone               224                206
No track held back on M6 over the buffer        283                266
(a region adjustment can only cut capacity)
M6 straps moved out of the pin rows             372                337
Channel held to 30% density (1,208 to 398 um2)  536                356
Rows of the buffer 10.8 um apart, not 2.9 um    317                216
0.15 held back on M5 to M7, global route alone  29                 26
0.15 on M6 alone, global route alone            56                 44
0.15 on M5 to M7 (flow)                         57                 46
and M6 straps out of the pin rows (flow)        26                 21
=============================================== ================== ============

Emptying the channel made the overflow worse: its logic moved west of the
low halves, and the high halves' pins then reached it across the low column.
A wider gap between the buffer rows filled with cells and gave no net gain.

4 Fix
=====

A quarter of the tracks is still held back on M2 to M4, where the router
needs room to reach cell pins. M5 to M7 carry no cell pins, and the detailed
router had used the held-back M6 tracks over the buffer without a single
violation in run 08 and here, so M5 to M7 now hold back 0.15. The buffer
grid's two M6 strap pairs over each buffer macro lie 15.12 and 36.72 um above
its lower edge, between its read data, write data and address pins, where
they had lain in the pin rows (5.4 and 27.0 um). On one placement that raised
the M6 capacity of the pin gcells at the straps from 2 to 7 tracks.

=============================== ============= =============
Figure                          Before        After
=============================== ============= =============
Global route overflow           313 tracks    26 tracks
M6 overflow                     287           21
Detailed route violations,      8,512 -> 0    8,564 -> 0
first iteration -> last
Setup WNS, slow corner (flow)   +55.2 ps      +67.5 ps
Hold WNS, fast corner (flow)    +7.8 ps       +5.1 ps
=============================== ============= =============

The remaining overflow lies in single gcells along the pin edge of the lower
low-half macro (``u_buf_b_lo``), one track each. The clock tree stage was
changed after these figures were taken (commit 2cd4852), which moved the
overflow of the same placement between 26 and 60 tracks (36 with the final
tree). Run 11 gives the frozen RTL's figure.

5 Not done
==========

The figures rest on one seed of the placer. The M5 to M7 setting changes the
router's model of capacity, not the layout: the pressure on M6 over the low
halves is unchanged, and detailed routing still clears it. Flipping the low
halves to face the channel would shorten their eastward wires, but faces two
pin edges across one channel, which the routing trial of run 02 could not
route.
