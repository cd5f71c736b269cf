==============================================================================
Runs 39 to 47: idle power of the free-running clock tree
==============================================================================

1 Cause
=======

The own power check read 1.410 mW of idle standard-cell power on the layout
of runs 32, 37 and 38, against the target of 1.36 mW, and the rise over
release 1.2 (1.354 mW) lies in the clock tree group, 1.218 mW against
1.163 mW. At idle the unit gates are closed, and what still toggles is the
tree from ``clk`` to the 8 unit gates, the 414 bank gates on the port's own
net and the 174 registers without a gate. ``make report-idle-clock``
(``scripts/idle_clock_report.tcl``) walks that tree and gives its cells, the
capacitance of its nets and the power of its buffers at the typical corner
with the clock's own activity. Release 1.2's layout was built again from
commit 17278ec for the comparison, and gave its 37 tracks of overflow
again.

=================================== =============== =============== ===============
Free-running ``clk`` tree           Release 1.2     Run 32 (1.4)    Run 47
=================================== =============== =============== ===============
Buffers                             90              99              99
BUFx12f / BUFx8 / BUFx6f            41 / 1 / 24     55 / 7 / 28     18 / 44 / 28
BUFx16f / BUFx4                     10 / 14         5 / 4           5 / 4
Net capacitance (fF)                1,682.2         1,730.1         1,670.3
Leaf nets, their capacitance (fF)   62, 1,098.2     59, 1,183.9     59, 1,183.0
Buffer power (mW)                   0.995           1.057           0.974
=================================== =============== =============== ===============

The bank gates' clock pins take 2.27 fF each, ICGx1, ICGx2 and ICGx4 alike,
with the same internal power while disabled, so the gate size is no lever.
The leaf nets of run 32 span 22.0 um on average (half perimeter), against
16.2 um in release 1.2, and 37 of its 59 leaves are driven by BUFx12f,
whose internal power at this load is 4.6 uW, against 3.0 uW for BUFx8 and
2.4 uW for BUFx6f.

2 Attempts
==========

Each run was built from run 32's flow (commit 594509d) with one change, to
the ECO stage's final layout. The tree builder's own settings come first,
and then a step after the tree.

===== ============================================ ======= ========= ======== ========
Run   Change                                       Buffers Cap (fF)  Power    Overflow
                                                                     (mW)     (tracks)
===== ============================================ ======= ========= ======== ========
32    none                                         99      1,730.1   1.057    39
39    non-default rule on every level above the    99      1,715.3   1.051    51
      leaves (``-apply_ndr full``)
40    slew aim of the tree a third looser          155     1,750.4   1.289    49
41    sink clusters of 30 sinks and 60 um          117     1,719.2   1.107    40
42    ``-sink_buffer_max_cap_derate 0.9``          99      1,730.1   1.057    39
43    slew aim of the tree a quarter tighter       229     1,868.9   1.323    49
44    global placement priced with the activity    113     1,682.2   1.057    51
      of the power check's idle window
45    sink clusters of 20 um at most               198     1,828.4   1.288    33
46    every BUFx12f of the free-running tree made  99      1,642.3   0.935    39
      BUFx8 after the tree is built
47    its leaf buffers alone made BUFx8            99      1,670.3   0.974    34
===== ============================================ ======= ========= ======== ========

The builder's settings either left the tree as it was or added buffers, and
placement priced for idle power shortened the port's net without taking out
a buffer. Run 46 took the latest register arrival after the tree from
338.5 ps to 361.3 ps at the slow corner, beyond the 341 ps target, so only
the leaves are downsized. Run 47 became the flow (``flow/post_cts.tcl``,
section "Leaf buffers of the free-running tree").

3 Run 47
========

The own checks on run 47's final layout:

.. code-block:: text

   route_overflow: PASS 34 tracks over the adjusted capacity (limit 37)
   clock_check: PASS clk skew 70.7 ps insertion 328.4 ps, reg_clk skew 4.3 ps insertion 107.0 ps at the slow corner
   clock_check: PASS clk skew 44.1 ps insertion 200.2 ps, reg_clk skew 3.0 ps insertion 60.5 ps at the fast corner
   sram_clock_report: PASS offset 13.8 to 50.0 ps over 20 SRAM clock pins at the slow corner
   sram_clock_report: PASS offset 5.4 to 28.0 ps over 20 SRAM clock pins at the fast corner
   hold_buffer_report: PASS hold buffers 2820 cells 216.0 um2, 1.76% of standard-cell area (limit 3.00%)
   power_ratio: PASS idle 1.3359 mW against full load 22.9326 mW, ratio 5.83% (limit 15%)
   power_ratio: PASS full-load standard-cell power 22.9326 mW (limit 23.2 mW)
   power_ratio: PASS idle standard-cell power 1.3359 mW (limit 1.36 mW)

=================================== =============== =============== ===============
Figure                              Release 1.2     Run 32          Run 47
=================================== =============== =============== ===============
Idle power (mW)                     1.354           1.410           1.336
Clock tree at idle (mW)             1.163           1.218           1.144
Full-load power (mW)                24.36           23.01           22.93
Hold buffers                        12,673          2,920           2,820
Standard-cell area (um2)            13,235.0        12,267.6        12,250.2
Setup slack, slow, flow (ps)        +50.5           +58.3           +57.4
Hold slack, fast, flow (ps)         +12.5           +4.5            +3.5
Global route overflow (tracks)      37              39              34
=================================== =============== =============== ===============

The overflow ranged from 33 to 51 tracks over these nine runs, although
none of them changed placement near the page buffer pin edges, where it
lies. Run 47's 34 tracks meet the target by less than that spread, so the
overflow is met but not mended: any later change to the tree or placement
can take it back over 37. The own clock check's skew of 70.7 ps at the slow corner lies 0.3 ps
under the target of 71 ps (run 32: 69.5 ps). The
exact settings of runs 40, 43 and 44, which are the router's own, are
listed with the tool notes.
