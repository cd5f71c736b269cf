==============================================================================
Run table
==============================================================================

Each run that decided something has a record beside this table. Slack is at
the slow corner for setup and the worse corner for hold, in ps; area is the
standard-cell area after synthesis, macros excluded.

===== ============================ =========== ======= ====== ======= ========== ========= ===========
Run   Subject                      Stage       WNS     TNS    Hold    Overflow   DRC       Area (um2)
===== ============================ =========== ======= ====== ======= ========== ========= ===========
01    first RTL, depth 16          placement   -41     -61    +1.6    n/a        n/a       17,333
02    routing trial on run 01      det. route  +35.6   0      +15.0   1,583      762       17,333
03    clock gates, depth 12        placement   +40.7   0      -9.1    n/a        n/a       10,604
===== ============================ =========== ======= ====== ======= ========== ========= ===========
