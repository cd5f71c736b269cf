==============================================================================
Run 05: the frozen RTL routed and signed off in full
==============================================================================

1 Purpose
=========

The frozen RTL (commit 5a19ac1, ``REPLAY_DEPTH`` 12) was built from a clean
checkout to GDS with the fixes of run 04, and the sign-off command was run on
it in full, in the ``func`` and ``shift`` modes at the slow and fast corners.
The configuration was that of commit 4a6fa5e.

2 Layout
========

The layout figures are given below. Timing in this table is the flow's own
report after routing.

===================================== =====================================
Figure                                Value
===================================== =====================================
Cells after synthesis                 58,578
Core                                  187.488 x 235.440 um
Utilization, final                    61.5%
Setup WNS / TNS, slow corner          +17.9 ps / 0
Hold WNS, fast corner                 +5.3 ps
Global route overflow                 1,125 tracks, none left after
                                      detailed routing
Detailed route violations             0
Clock buffers / repair buffers        5,828 / 23,952
===================================== =====================================

3 Sign-off
==========

The sign-off results are given below. Every check not named passed or had
nothing to judge. The rows that say 'stale row' failed only because the list
of open items still named a check that now passes.

============ ============================================================
Check        Result
============ ============================================================
size         pass
design       pass
structure    pass, with the line offset bits listed
bench        pass, all twelve runs
coverage     pass
crossings    pass
equiv, rtl   pass
gatesim      pass (stale row)
placement,   pass
grid, macros
routing      pass (stale row)
lvs          pass
drc          pass (stale row); 52,878 markers lie in the 12 rules that
             stock blocks break too
electrical,  pass
parasitics,
corners
slack        pass in both modes at both corners (stale row)
power        pass (stale row)
mutants      25 of 30 over all modules (85% needed), 18 of 20 in
             control logic; open
sdc,         not finished: the timing audit had judged about a third of
constrained, the ports after 45 minutes when the run was stopped; the
exceptions   early run on the placed DEF passes all three (CI)
clocks,      not reached before the run was stopped
goals,
faults,
record
============ ============================================================

The run was stopped at the end of the working session, so it gave no
verdict line. The block is not signed off.

4 Own checks
============

The project's own checks on the same database gave these figures.

============================== ====================== =====================
Check                          Figure                 Result
============================== ====================== =====================
Scan shift, 32 chains          20,527 flops, 82 to    pass
                               660 a chain
Hold buffers                   9.23% of cell area     pass (under 10%)
SLVT cells                     0%                     pass
Skew, slow corner              61.0 ps                pass (80 ps)
Insertion delay, slow corner   368.0 ps               fail (350 ps)
SRAM clock early, slow corner  8.9 to 31.1 ps         fail, 11 of 20 pins
                                                      outside 20 to 40 ps
X after reset, RTL             12 outputs known       pass
Idle to full-load power        1.28 / 27.2 mW, 4.71%  pass (15%)
============================== ====================== =====================

The insertion delay misses by 18 ps because every unit's flops sit behind
two clock gates in series. The SRAM clocks are early by less than the plan
asks on the heat banks' read clocks and four other macros, and hold is met
there by buffers instead.

5 Report excerpts
=================

The SRAM clock report at the slow corner, one of the block's deliverables,
begins as follows (``make check-sram-clock``).

.. code-block:: text

   macro                        pin       sram | drive   mean |  capt   mean |   offset
   u_heat.u_bank0.u_macro       rclk     321.2 |     8  330.1 |    64  340.3 |      8.9
   u_migrate.u_buf_a_lo.u_macro clk      319.9 |  4211  338.7 |  1280  349.7 |     18.8
   u_remap.u_entry_way3.u_macro clk      307.0 |   307  338.0 |    36  336.5 |     31.1
   u_remap.u_tag_way0.u_macro   clk      312.8 |   238  336.9 |    27  340.1 |     24.1
