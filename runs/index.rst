==============================================================================
Run table
==============================================================================

Each run that decided something has a record beside this table. Slack is at
the slow corner for setup and the worse corner for hold, in ps, from the
flow's report after routing (run 04's hold and the slack of runs 06, 08,
12 to 15, 18, 19, 21, 22, 37, 38 and 48 to 51 are the sign-off's); overflow is
that of the first global route (runs 50 and 51: a global route of revision 3's
final placement), and DRC counts detailed routing's
violations. Area is the standard-cell area after synthesis, macros excluded;
runs 23 to 49 give the final standard-cell area of the layout instead, the
figure that release 1.4 recovers.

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
23    hold and power of 1.2        reports     n/a     n/a    n/a     37         n/a       13,235.0
24    scan order, hold by class    final       +63.0   0      +8.2    34         0         12,567.9
25    frozen outline               final       +19.2   0      +8.3    30         0         12,514.7
26    setup margin 45 ps           final       +95.4   0      +8.7    42         0         12,465.7
27    routed recovery, 60 ps       ECO         +24.1   0      +7.7    36         0         12,243.7
28    routed recovery, 100 ps      ECO         +87.5   0      +10.3   36         0         12,464.7
29    recovery after the tree      final       +69.9   0      +5.1    38         0         12,457.2
30    recovery on global routes    final       +88.7   0      +9.5    36         0         12,526.6
31    hold margin -0.5 ps          final       +104.9  0      +5.5    39         0         12,372.1
32    routed recovery, repaired    ECO         +58.3   0      +4.5    39         0         12,267.6
33    10 um pin escape strip       route       n/a     n/a    n/a     66         n/a       n/a
34    placement density 0.56       route       n/a     n/a    n/a     69         n/a       n/a
35    half-density band            route       n/a     n/a    n/a     65         n/a       n/a
36    hard pin escape strip        placement   n/a     n/a    n/a     n/a        n/a       n/a
37    make signoff, 5a03746        sign-off    +58.0   0      +5.1    39         0         12,267.6
38    release run, 594509d         sign-off    +58.0   0      +5.1    39         0         12,267.6
39    NDR on the idle tree         final       n/a     n/a    n/a     51         n/a       n/a
40    looser tree slew aim         final       n/a     n/a    n/a     49         n/a       n/a
41    larger sink clusters         final       n/a     n/a    n/a     40         n/a       n/a
42    sink buffer load derate      final       n/a     n/a    n/a     39         n/a       n/a
43    tighter tree slew aim        final       n/a     n/a    n/a     49         n/a       n/a
44    placement priced for idle    final       n/a     n/a    n/a     51         n/a       n/a
45    smaller sink clusters        final       n/a     n/a    n/a     33         n/a       n/a
46    idle tree buffers BUFx8      final       n/a     n/a    n/a     39         n/a       n/a
47    idle tree leaves BUFx8       ECO         +57.4   0      +3.5    34         0         12,250.2
48    make signoff, aab6901        sign-off    +66.8   0      +5.8    34         0         12,250.2
49    release run, 62a646a         sign-off    +66.8   0      +5.8    34         0         12,250.2
50    make signoff, rev3 ECO       sign-off    +66.7   0      +6.0    42         0         12,252.5
51    make signoff, rev3 cancel    sign-off    +66.9   0      +6.1    38         0         12,252.3
===== ============================ =========== ======= ====== ======= ========== ========= ===========
