==============================================================================
Run 07: a shallower clock tree, and an input port left without a buffer
==============================================================================

1 Cause
=======

The clock check of run 05 read 368.0 ps of insertion delay at the slow
corner, against 350 ps. Its latest path ran from the port through the root
buffer, one more buffer, the unit gate of ``u_remap``, four buffer levels, an
ICGx1 bank gate and a BUFx24 to the flop:

.. code-block:: text

   1 2.8 20.5   5.9   5.9 ^ clk (in)
   1 15.1 17.3 29.9  35.8 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
   ...
   1 1.9 32.5  33.5 281.0 ^ clockgate$_7/GCLK (ICGx1_ASAP7_75t_R)
   6 4.1 12.9  28.9 309.9 ^ clkbuf_0__022222_/Y (BUFx24_ASAP7_75t_L)

The root cell named in the tree builder's arguments (BUFx24) stood at the
root of every one of the 2,981 bank gate nets as well, and the weak ICGx1
drove that large buffer.

2 Fix
=====

The bank gates are swapped to ICGx2 (LVT) before the tree is built, so each
drives its flops directly, and no root cell is named. Trials on the same
netlist gave these figures at the tree stage (slow corner, placement
parasitics) and, for two of them, after routing.

=========================================== ========= ======= ============ ==========
Tree                                        Latest    Skew    Latest,      Skew,
                                            (ps)      (ps)    routed (ps)  routed (ps)
=========================================== ========= ======= ============ ==========
run 05: BUFx24 root, ICGx1, 40 ps aim       375.7     63.1    368.0        61.1
BUFx12f root                                363.0     65.3    n/a          n/a
no root cell named                          355.6     92.0    n/a          n/a
BUFx24 root, ICGx2 bank gates               349.6     73.7    n/a          n/a
no root cell, ICGx2                         334.1     68.3    343.8        82.8
no root cell, ICGx3                         337.2     75.3    n/a          n/a
no root cell, ICGx2, 25 ps aim              342.1     65.4    338.4        71.9
=========================================== ========= ======= ============ ==========

Skew is over flops and SRAM clock pins. Without the tighter aim, the flops
spread by 67.7 ps once routed and the skew limit of 80 ps was missed. The
chosen tree has 850 clock buffers in place of 5,808, and the hold buffers fell
from 9.23% to 7.40% of cell area. Setup after routing rose from +17.9 to
+51.7 ps and hold at the fast corner from +5.3 to +10.6 ps (flow report).

3 Sign-off
==========

The whole sign-off run on this layout (``make signoff`` from a clean
checkout, commit 92cf1bb) was stopped after 53 minutes, once it had shown a
new failure:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 926 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cmp_tx_ready

Setup repair during placement had taken out the input buffer that the flow
gives every port, and in run 05 a hold buffer had taken its place by chance.
The global routing hook now buffers again every input port that drives logic
other than buffers and holds the new buffer against the later repairs. On
this netlist that gives ``cmp_tx_ready``, ``mem_req_ready`` and
``mem_wr_ready`` a BUFx3 each. After routing the layout has setup +61.0 ps,
hold +12.7 ps, 337.2 ps insertion delay and 70.5 ps skew; run 08 signs it off.

Every other check that the stopped run reached passed (size to ir, with
mutants open as before), the IR drop at the aligned chip grid included. Its
timing audit had not finished.
