==============================================================================
Run 25: frozen outline, recovery after the tree
==============================================================================

1 Change
========

Run 24's flow on the frozen core of 182.304 x 228.960 um, with an area and
power recovery (``repair_timing -recover_power 100 -setup_margin 60``)
after the tree stage's setup repair.

2 Results
=========

The recovery took back its own changes. The router's log reads:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 44.379, TNS -16.8, area +0.0%):
   it saved no area, or it cost slack.

The worst setup slack on placement wires (44 ps) lay under the recovery's
margin, so it had nothing to give. The routed layout then read +19.2 ps of
setup at the slow corner, on this path:

.. code-block:: text

   Startpoint: u_migrate.old_run_q[0]$_DFFE_PP_
   Endpoint: u_migrate.req_line_addr_q[39]$_DFFE_PP_
       321.1  clock network delay (propagated), launch
       267.4  clock network delay (propagated), capture
      1460.5  data arrival time
        19.2  slack (MET)

The capture clock arrives 54 ps before the launch clock, within the skew
limit, and the global route's setup repair, whose margin was 0 ps, read the
path at +12.4 ps. Global route wires read setup 7 to 11 ps worse than the
routed layout in runs 24 and 25, so the setup repair is given a margin of
45 ps from run 26 on, which keeps the goal of 50 ps with room.

=============================== =============== ===============
Figure                          Run 24          Run 25
=============================== =============== ===============
Hold buffers                    4,607           4,313
Standard-cell area (um2)        12,567.9        12,514.7
Setup slack, slow (ps)          +63.0           +19.2
Hold slack, fast (ps)           +8.2            +8.3
Global route overflow (tracks)  34              30
=============================== =============== ===============
