==============================================================================
Run 29: recovery after the tree, under the worst slack
==============================================================================

1 Change
========

The ECO stage's recovery is taken out, and the recovery after the tree
stage's setup repair returns with a margin of 30 ps, under that stage's
worst slack.

2 Results
=========

The recovery ran this time: its table shows the area falling by 0.2% while
the worst slack on placement wires fell from 93.5 to 52.4 ps. The global
route's setup repair, whose margin is 45 ps, sized most of those cells up
again.

=============================== =============== ===============
Figure                          Run 28          Run 29
=============================== =============== ===============
Standard-cell area (um2)        12,464.7        12,457.2
Hold buffers                    4,346           4,249
Setup slack, slow (ps)          +87.5           +69.9
Hold slack, fast (ps)           +10.3           +5.1
Global route overflow (tracks)  36              38
=============================== =============== ===============

A gain of 7.5 um2 is not worth a step, so the recovery after the tree is
left out.
