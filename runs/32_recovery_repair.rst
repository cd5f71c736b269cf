==============================================================================
Run 32: routed recovery with setup repaired back, the layout of release 1.4
==============================================================================

1 Change
========

Run 31's flow, with the ECO stage's recovery of run 27 back in, now behind
the barred cells: cells on paths with more than 60 ps of setup slack on the
extracted wires are made smaller or slower, the nets of changed cells are
routed again, and if any end then lies under 55 ps of setup (or 0 ps of
hold) a second round repairs setup back to 60 ps and routes its nets again.

2 Results
=========

The recovery cut the design area from 24,251 to 24,146 um2, and routing the
10,581 touched nets again took setup to +53.1 ps. The second round repaired
three ends and routed 106 nets again, with no detailed route violation:

.. code-block:: text

   recovered  slow         53.1          0.0        0       19.5          0.0        0
   recovered  fast        299.8          0.0        0        4.5          0.0        0
   eco: 3 endpoints under 55 ps of setup and 0 under 0 ps of hold after the recovery
   eco        slow         58.3          0.0        0       19.6          0.0        0
   eco        fast        299.7          0.0        0        4.5          0.0        0

=============================== =============== =============== ===============
Figure                          Release 1.2     Run 31          Run 32
=============================== =============== =============== ===============
Hold buffers                    12,673          2,916           2,920
Hold buffer area (um2, share)   1,048.3 (7.92%) 222.2 (1.80%)   222.4 (1.81%)
Standard-cell area (um2)        13,235.0        12,372.1        12,267.6
Setup slack, slow (ps)          +50.5           +104.9          +58.3
Hold slack, fast (ps)           +12.5           +5.5            +4.5
Power at full load (mW)         24.36           23.15           23.01
Insertion delay, slow (ps)      325.1           n/a             327.9
Skew, slow (ps)                 65.1            n/a             69.5
Global route overflow (tracks)  37              39              39
=============================== =============== =============== ===============

The full-load power splits into clock tree 9.40, registers 7.14, logic 6.25
and hold buffers 0.22 mW: the recovery took 0.14 mW from the logic. The
layout was rebuilt from the committed flow for the hand-off views, and its
final DEF was byte for byte that of this run. The sign-off of this layout is
run 37.
