==============================================================================
Run 28: routed recovery above the worst slack
==============================================================================

1 Change
========

Run 27's layout again, with the ECO stage's recovery margin raised from 60
to 100 ps so that the nets routed again keep 50 ps, and with the platform's
barred cells set in the ECO stage.

2 Results
=========

The worst setup slack of the routed layout (+87.5 ps) lay under the margin,
and the recovery again took back every change (RSZ-9930). Only the ECO
stage's hold repair at 0 ps changed the layout: it padded 131 ends that met
hold narrowly with 90 buffers. The layout then stood at 12,464.7 um2 of
standard cells, +87.5 ps of setup and +10.3 ps of hold. The recovery needs
a margin under the worst slack, so its loss on the new wires has to be
repaired afterwards (run 32).
