==============================================================================
Run 51: make signoff with revision 3's wider demotion cancel
==============================================================================

1 Cause and fix
===============

A write to a sent line of a demoting page did not cancel the demotion when
it reached S4 behind an older request of its page, for example a read that
missed and waited for its table fetch. The S4 decision took the forced
replay branch before it looked at the migration slot, and the write replayed
only after the demotion had switched. The new bench case
``write_behind_miss_cancel`` (run ``merge_cancel``) failed on the previous
revision 3 patch:

.. code-block:: text

   BENCH FAIL a write to a sent line behind a missed read did not cancel the demotion: 2 switches, 2 table writes (cycle 67724)

The RTL patch now raises the cancel for such a write in every branch that
sends it to replay, unless its page switches at S3 in the same cycle.

The first ECO of the wider cancel took over the cancel nets found in the
release synthesis. ``signoff run --only frozen,equiv`` on it failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 259 s
           fail registers: 925 of 18603 registers' next states differ from the synthesised netlist: u_host.ready_q, u_mem.data_count_q[0], ...

The layout's repair had rebuilt the engine's entry update from the cancel's
inputs (``remap17002``), so no cancel net fed it. The plan now takes its
signatures from the layout netlist, also takes over the entry update, and
compares the planned netlist register by register with the patched
synthesis in 15 runs (0 of 18,598 differ; without the entry update the same
comparison fails). The partial sign-off of that ECO then passed ``frozen``
and ``equiv``.

2 The run
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran from a clean clone of
commit c605ee1 with an empty build folder and the locked limits beside the
checkout, from 11:52 to 14:08 (135 minutes 41 seconds), and exited with
status 2.

Release 1.4 was rebuilt exactly (``eco-start: PASS``, SHA-256 93ac132f...)
and its sign-off ended as in run 50, open on the loaded goal alone (28
passed, 227 cycles). Every own check passed.

Revision 3 synthesized to 53,343 cells by the sign-off's count. The ECO added
19 cells, moved 10 pins, routed 50 nets again and repaired setup (-5.4 ps at
2 ends after routing, +59.2 ps after it, 19 cells resized and one moved by
one row). Its final DEF has SHA-256 1075241c..., the same as the build before
the run. The patched bench failed on release 1.4's RTL in miss_full,
merge_cancel and reset_reg, as it must. The sign-off ended:

.. code-block:: text

   FAIL  rebuilt      4 of 9 items passed, 4 s
           fail views/rev3/trm_slow.lib: 1 entries differ from build/rev3/views/trm_slow.lib: (its groups)
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  bench        16 of 16 items passed, 1255 s
   PASS  mutants      2 of 2 items passed, 1693 s
   OPEN  goals        14 of 15 items passed, 0 s
           fail bench_migration_loaded_cycles: 251 (at most 220) [open: ...]
   SIGNOFF FAIL trm_rev3 (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: antenna, levels, faults, record

The ``rebuilt`` check compared the fresh views with the committed views of
run 50's layout, so the three timing models and the two SRAM clock reports
differed. They were committed from run 51's build (5ffbaa1), and run 52,
``signoff run signoff/trm_rev3.toml --only rebuilt`` on run 51's build in the
clone fast-forwarded to that commit, passed 9 of 9 items. The whole sign-off
was not run again with the new views.

Every own check passed on revision 3's layout: skew 70.7 ps and insertion
328.4 ps at the slow corner, SRAM clock offsets 13.8 to 50.0 ps (slow) and
5.4 to 28.0 ps (fast), hold buffers 1.76%, power 22.934 mW at full load and
1.336 mW idle, and overflow 38 tracks against 43 for release 1.4's final
placement by the same route.

The mutant check passed, but survivor 106 (control) is the new exclusion
itself: ``switch_now & s4_same_as_s3`` stuck at 0 at trm_remap.sv:741 is not
caught, because no case makes a write meet its page's switch at S3 in the
same cycle. It needs a better test.

=================================== ==================== ====================
Figure                              Revision 3 (run 50)  Revision 3 (run 51)
=================================== ==================== ====================
Setup, func, slow (ps)              +66.7                +66.9
Setup, func, typical (ps)           +219.0               +220.0
Setup, func, fast (ps)              +299.4               +299.5
Setup, shift, slow (ps)             +351.1               +351.5
Hold, fast (ps)                     +6.0                 +6.1
Hold, typical (ps)                  +10.0                +10.9
Hold, slow (ps)                     +17.4                +17.3
Standard-cell area (um2)            12,252.5             12,252.3
Placed cells                        68,062               68,063
Workload power (mW)                 99.65                99.65
Clock latency, skew, sign-off (ps)  280.5, 34.4          280.4, 34.4
IR drop                             2.15%                2.15%
Cells added, removed, moved,        18, 0, 2, 71         19, 0, 1, 19
resized
Nets routed again (sign-off)        208                  93
Mutants                             26 of 30, 19 of 20   26 of 30, 18 of 20
Coverage, lines and branches        99.4%, 98.5%         99.4%, 98.5%
Loaded migration (cycles)           251 (goal 220)       251 (goal 220)
Global route overflow (own check)   42 (limit 43)        38 (limit 43)
=================================== ==================== ====================

Not run: ``--release`` (the loaded goal stays open) and the port comparison
of the timing models on run 51's views. CI passed 11 of 11 at 5edd6cb in 24
minutes 1 second.
