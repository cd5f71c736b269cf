==============================================================================
Run 23: hold buffers and power of release 1.2, the baseline of release 1.4
==============================================================================

1 Purpose
=========

Release 1.4 recovers the area and power that release 1.2 spends on hold
buffers. Before the flow was changed, the own reports of ``make
check-hold-buffers``, ``check-power`` and ``check-scan-chains`` were run on
release 1.2's final layout (the rebuilt layout of runs 18 and 19, whose DEF
digest is that of the release). The power check ran with release 1.2's own
testbench, since revision 2's testbench reads the new ID and fails the idle
run on the old layout. The same reports run on release 1.4's layout with
every own check of the sign-off target (runs 37, 38 and 48).

2 Hold buffers by endpoint class
================================

Each hold buffer is traced forward through buffers and inverters to the pins
that it serves. The classes are the same at the slow and the fast corner.

=================================== ======= ========= =======
Class                               Buffers Area um2  Share
=================================== ======= ========= =======
Scan input of a flop                6,676   526.9     3.98%
Functional data input of a flop     5,760   502.0     3.79%
SRAM pin                            29      2.2       0.02%
Logic input                         22      1.8       0.01%
Mixed classes                       186     15.4      0.12%
Total                               12,673  1,048.3   7.92%
=================================== ======= ========= =======

Of the 6,676 scan input buffers, 6,476 serve shift paths between flops on
different clock nets, 76 paths between flops on one clock net, and 124 the
paths from the scan input ports. The capture clock of most of those paths
arrives within 5 ps of the launch clock (fast corner):

.. code-block:: text

   capture minus launch clock arrival on different clock nets, bins of 5 ps
     bin ps        paths    buffers
     -10 to -5       245        263
     -5 to 0        1926       2113
     0 to 5         2692       3180
     5 to 10         309        551
     10 to 15        103        223

So skew alone does not explain the buffers: the flow repaired hold to 20 ps
everywhere (``HOLD_SLACK_MARGIN``), which a direct Q to SI connection meets
only with buffers even at zero skew. The 20 ps were set for the input ports
(run 04), whose hold the sign-off reads worse than the flow. The functional
class is mostly those port paths.

3 Power at full load and at idle
================================

Standard-cell power at the typical corner, on the extracted wires, with the
activity of the testbench's sustained workload and idle runs, in mW (six
digits of the report, rounded here):

=============== ============ ======= ========= ============= ============
Run             Standard     Clock   Registers Logic without Hold buffers
                cells        tree              hold buffers
=============== ============ ======= ========= ============= ============
Full load       24.36        9.43    7.13      6.55          1.26
Idle            1.354        1.163   0.177     0.012         0.003
=============== ============ ======= ========= ============= ============

The hold buffers take 1.26 mW at full load, 5.2% of the standard-cell power,
since those on scan paths hang on functional Q nets and toggle with them.
The clock tree is the largest share. Release 1.4 downsizes only the leaf
buffers of its free-running part (runs 39 to 47).

4 Scan chains
=============

The 32 chains hold 18,591 flops, the longest 598. Their flop-to-flop wire
(the sum of the centre-to-centre distances along each chain) is 27,186 um.

5 Not run
=========

The reports were not run at the slow corner for power, which the sign-off
does not read either.
