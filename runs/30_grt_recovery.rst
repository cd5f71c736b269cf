==============================================================================
Run 30: recovery on global route wires, and the hold repair's padding
==============================================================================

1 Change
========

The recovery moves to the end of the global route stage (a hook after the
stage's own repairs, before detailed routing), with a margin of 45 ps,
followed by a hold repair at the flow's margin of 2 ps and an incremental
global route.

2 Results
=========

The recovery again took back all its changes (worst slack 64.8 ps on global
route wires, nothing resized). The hold repair after it found no failing
end, yet inserted 921 buffers:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 1169 endpoints meet hold too narrowly for coupling and
   variation. They are padded for up to 0.6 % of the area ...
   [INFO RSZ-0032] Inserted 921 hold buffers.

The global route's own hold repair behaved the same way: it found 63
failing ends and inserted 1,855 buffers. The router pads every end within a
few picoseconds of hold whenever the hold margin is 0 or more, and that
padding, not the failing ends, made most of the hold buffers of runs 24 to
30. Hold is therefore repaired to -0.5 ps from run 31 on, which ends the
padding, and the ECO stage gives each end under 3 ps on the extracted wires
a delay cell of its own.

=============================== =============== ===============
Figure                          Run 29          Run 30
=============================== =============== ===============
Standard-cell area (um2)        12,457.2        12,526.6
Setup slack, slow (ps)          +69.9           +88.7
Hold slack, fast (ps)           +5.1            +9.5
Global route overflow (tracks)  38              36
=============================== =============== ===============

The recovery on global route wires gained nothing and is left out.
