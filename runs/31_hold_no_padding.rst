==============================================================================
Run 31: hold repaired to just under 0 ps, delay cells in the ECO stage
==============================================================================

1 Change
========

``HOLD_SLACK_MARGIN`` is -0.5 ps in the tree and global route stages, so
that the router pads no end that meets hold, and the input ports keep 10 ps
more after the tree. The ECO stage gives each end under 3 ps of hold on the
extracted wires one delay cell (``ECO_HOLD_TARGET``). The recovery hook of
run 30 is left out.

2 Results
=========

The tree stage inserted 2,356 hold buffers for 1,787 failing ends, most of
them the input ports' paths, and the global route's repair 560 for 36. The
routed layout met 3 ps at every end, so the ECO stage left it unchanged.

=============================== =============== =============== ===============
Figure                          Release 1.2     Run 26          Run 31
=============================== =============== =============== ===============
Hold buffers                    12,673          4,542           2,916
Hold buffer area (um2, share)   1,048.3 (7.92%) 344.9 (2.77%)   222.2 (1.80%)
Standard-cell area (um2)        13,235.0        12,465.7        12,372.1
Setup slack, slow (ps)          +50.5           +95.4           +104.9
Hold slack, fast (ps)           +12.5           +8.7            +5.5
Global route overflow (tracks)  37              42              39
Power at full load (mW)         24.36           23.3            23.15
Power at idle (mW)              1.354           n/a             1.414
=============================== =============== =============== ===============

The power is the standard-cell power of the own check, split at full load
into clock tree 9.40, registers 7.15, logic 6.39 and hold buffers 0.22 mW.

3 Sign-off timing of this layout
================================

``signoff run signoff/trm.toml --only slack`` on this layout read +109.8 ps
of functional setup at the slow corner and +6.3 ps of hold at the fast
corner (a path from ``mem_rsp_data[259]``), against the flow's +104.9 and
+5.5 ps. The flow's figures are therefore a little below the sign-off's, and
hold just under 0 ps in the flow with 3 ps in the ECO stage leaves the
sign-off above 0.

4 Misses
========

Idle power rose from 1.354 to 1.414 mW, over the goal of 1.36 mW, while the
idle ratio (6.1%) stays far under its limit of 15%. The rise is in the
clock tree (1.163 to 1.220 mW): the part of the tree that runs at idle, from
the clock port to the unit gates and to the 414 bank gates and 174 flops
that hang on it directly, has 99 buffers (55 BUFx12f) against release
1.2's 90 (41 BUFx12f), as the tree builder laid it for this placement. The
registers add 0.006 mW: synthesis of revision 2's register unit leaves
``wdata_q`` and ``write_q`` (33 flops) on the free-running ``reg_clk``
without a bank gate, where release 1.2's netlist gated them.
