==============================================================================
Run table
==============================================================================

Each run that decided something has a record beside this table. Slack is at
the slow corner for setup and the worse corner for hold, in ps, from the
flow's report after routing (run 04's hold and the slack of runs 06, 08,
12 to 15, 18, 19, 21 and 22 are the sign-off's); overflow is
that of global routing, and DRC counts detailed routing's violations. Area is
the standard-cell area after synthesis, macros excluded.

===== ============================ =========== ======= ====== ======= ========== ========= ===========
Run   Subject                      Stage       WNS     TNS    Hold    Overflow   DRC       Area (um2)
===== ============================ =========== ======= ====== ======= ========== ========= ===========
01    first RTL, depth 16          placement   -41     -61    +1.6    n/a        n/a       17,333
02    routing trial on run 01      det. route  +35.6   0      +15.0   1,583      762       17,333
03    clock gates, depth 12        placement   +40.7   0      -9.1    n/a        n/a       10,604
04    first routed, 3d7d508        final       +43.3   0      -0.4    1,198      0         10,591
05    frozen RTL, 5a19ac1          sign-off    +17.9   0      +5.3    1,125      0         10,580
06    whole sign-off of run 05     sign-off    +25.8   0      +5.3    1,125      0         10,580
07    clock tree, ICGx2 bank gates final       +51.7   0      +10.6   1,098      0         10,580
08    make signoff, clean checkout sign-off    +77.4   0      +12.5   1,250      0         10,580
09    replay depth sweep, depth 8  synthesis   n/a     n/a    n/a     n/a        n/a       9,092
10    congestion, depth 8          final       +67.5   0      +5.1    26         0         9,092
11    frozen RTL 5cdb5f8, layout   final       +52.6   0      +11.6   54         0         9,545
12    make signoff, release 1.0    sign-off    +51.1   0      +12.1   54         0         9,545
13    output queue fix f975f1f     timing      +74.2   0      +12.1   41         n/a       n/a
14    make signoff, 2a1d3e3        sign-off    +74.2   0      +12.1   41         0         9,547
15    release 1.1, 7793395         sign-off    +74.2   0      +12.1   41         0         9,547
16    spare cells, ECO path        final       +50.5   0      +13.3   37         0         9,547
17    make signoff, d787f88        stopped     n/a     n/a    n/a     37         0         9,547
18    make signoff, 17278ec        sign-off    +56.3   0      +14.9   37         0         9,547
19    release 1.2, e1cafcd         sign-off    +56.3   0      +14.9   37         0         9,547
20    rev. 2 bench on release 1.2  bench       n/a     n/a    n/a     n/a        n/a       n/a
21    rev. 2 ECO, 92bc9e5          sign-off    +56.3   0      +14.8   n/a        0         9,547
22    release 1.3, dead1d0         sign-off    +56.3   0      +14.8   n/a        0         9,547
===== ============================ =========== ======= ====== ======= ========== ========= ===========
