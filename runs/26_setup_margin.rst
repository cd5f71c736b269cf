==============================================================================
Run 26: setup margin of 45 ps, hold margin of 2 ps
==============================================================================

1 Change
========

The setup repair of the tree and global route stages aims at 45 ps
(``SETUP_SLACK_MARGIN``), and hold is repaired to 2 ps between registers (17
ps from the input ports). The recovery after the tree, which gained nothing
in run 25, is left out.

2 Results
=========

=============================== =============== ===============
Figure                          Run 25          Run 26
=============================== =============== ===============
Hold buffers                    4,313 (2.66%)   4,542 (2.77%)
Standard-cell area (um2)        12,514.7        12,465.7
Setup slack, slow (ps)          +19.2           +95.4
Hold slack, fast (ps)           +8.3            +8.7
Global route overflow (tracks)  30              42
=============================== =============== ===============

The own hold buffer report (fast corner) now reads:

.. code-block:: text

   class                    count   area um2    share
   scan input                1514      101.3    0.81%
   flop data                 2994      241.4    1.94%
   SRAM pin                    28        1.6    0.01%
   total                     4542      344.9    2.77%

The scan input class fell from 6,676 buffers to 1,514, and most of the rest
serve the input ports (flop data), whose margin is 17 ps. Standard-cell
power at full load was 23.3 mW (clock tree 9.40, registers 7.15, logic
6.38, hold buffers 0.33 mW), read at three digits, just over the goal of
23.2 mW, so more was needed.

The global route overflow of 42 tracks lies over the target of 37. Runs 24
to 32 read 30 to 42 tracks at the same places, the pin edges of the page
buffer columns (run 33).
