==============================================================================
Runs 33 to 36: global route overflow at the page buffer pin edges
==============================================================================

1 Cause
=======

Runs 24 to 32 read 30 to 42 tracks of overflow after the first global
route, against release 1.2's 37, always at the same places: the gcell
columns at the left edges of the page buffer columns (x = 71.3 and 135.1
um, y = 136 to 180 um), where 520 pins of each macro leave on M4 and wires
over the macros have only M6. The overflow is counted against the adjusted
capacity, with free tracks left on every edge, and detailed routing ends
with no violation. Runs 31 and 32 read 39 tracks. Each attempt below was
built from run 32's flow with one change.

2 Attempts
==========

============================================ ========== ==================================
Change                                       Overflow   Note
============================================ ========== ==================================
none (run 32)                                39         M6 39 of 39 in the gcell columns
10 um cell-free strip in front of the pin    66         run 33; M6 40, M3 17, M4 7
edges (8 um in release 1.2)
placement density 0.56 (0.60)                69         run 34
a band of 8 um beyond the strip at half      65         run 35
density
a hard strip in place of the soft one        n/a        run 36; legalization failed
                                                        (DPL-0033): 870 fixed tap and
                                                        row-end cells lie under it
============================================ ========== ==================================

In release 1.2 the strip was widened from 6 to 8 um, which took the
overflow from 78 to 33 tracks (run 16). Each change here raised it, and
the causes were not traced further. The own check
``route_overflow`` stays pending with run 32's figure of 39 tracks. Global
routing's own repairs bring it to 34 tracks before detailed routing in run 32.
