=============================================
Tiered-Memory Region Manager: Design Review
=============================================

1 Scope
=======

The block specification was reviewed before any design work, against the
requirements alone. The review worked concrete cases through the design step
by step, recomputed its area, pin, timing, clock and power budgets, and reports
only faults that a failing case shows. The specification was then fixed. A
second review of the fixed specification found five more cases, listed as S1
to S5. Every finding rated high or medium is covered by a bench run
(``test=NAME``), a protocol model or a layout run.

2 Findings of the first review
==============================

The findings of the first review, with their fixes and the runs that cover
them, are listed below.

=== ======== ============================================== ============================================== ==========================
No. Severity Failing case                                   Fix                                            Covered by
=== ======== ============================================== ============================================== ==========================
R1  high     Sixteen reads to one uncached page fill the    The credit reserves a replay, an output queue  ``test=miss_full``,
             replay queue behind its miss. A seventeenth    and, where needed, a response entry for every  pipeline model
             request reaches S3 with no free entry, and     request in S0 to S4. No stage after S0 stalls,
             holding it would stall S0 to S2 while the      and a replay keeps its entry until it passes
             fill's replays need S1, so the pipeline        S4.
             deadlocks.

R2  high     A partial write to line 9 of a page in         The engine holds back any action on a line     ``test=merge_cancel``,
             demotion finds at S3 that the line has not     while a host write to it is in S3 to S5, and   pipeline model
             gone to the compression engine, and the engine S3 counts an engine action in the same cycle
             sends it in that cycle. The write merges       as done. A partial write is a read and a write
             without a cancel, and the compressed page      on consecutive edges.
             lacks it. The promotion write-out has the same
             race.

R3  high     A demotion of page P becomes active while a    Host and engine requests share one in-order    ``test=migrate_loaded``,
             write to P, checked at S3 before the slot was  output queue, and the engine waits until S4    pipeline model
             set, is still in S4. The engine's read of that and S5 hold no request for P checked before
             line wins the arbiter, and page A gets the     activation.
             line without the write.

R4  high     P is in way 2 when its migration starts.       The migrating page's way is never a victim.    ``test=migrate_loaded``
             Misses in the same set evict P and put page Q  The slot records the way, or that the page is  (misses to the set of the
             in way 2. The switch writes P's new entry into not cached, and a fill of the page updates the migrating page), message
             way 2, and Q is translated to P's chunks.      record.                                        model

R5  medium   A page with a decayed count is read once       Demotion candidates are remap victims with     ``test=random`` (automatic
             through. Its first access makes it a demotion  cold counts, never a page being accessed.      mode)
             candidate, and its later reads wait for their  During a demotion a read of a line not yet in
             lines, fill the replay queue and stop all hit  the buffer goes to the old frame.
             traffic.

R6  high     A demotion streams page X while a promotion of One migration at a time, using both buffer     ``test=migrate_quiet``,
             P reads its chunks. P's chunk data reaches the pages. Every memory response of a migration    ``test=random``, message
             head of the memory responses and can go only   lands in the buffer.                           model
             to the engine, which takes it only after X
             ends, while X's remaining lines wait behind
             it.

R7  high     A table fetch for P is outstanding at a core   A reset epoch bit in the tag of every internal ``test=reset_core``,
             reset. After the reset Q misses, gets the same request, with old-epoch responses discarded.   four-state simulation
             miss register and tag, and P's old response    All 256 sets are invalidated before
             fills Q with the wrong entry. The tag macros   ``host_req_ready`` first rises.
             also hold random valid bits after power-up and
             scan.

R8  high     ``rst_n`` falls in cycle 0 while               First fixed by forcing ready and valid outputs ``test=reset_core``,
             ``host_req_ready`` still shows a value loaded  low directly from the reset pin. Superseded by ``test=reset_reg``
             before the reset was seen. Writes transfer at  the fix of S3 (section 4).
             edges 1 and 2 and are then lost, after the
             transaction layer has completed them.

R9  high     A page of random data is demoted. The engine   Output beats are collected in page B and       ``test=merge_cancel``
             returns 129 beats or more, and beat 129 lands  written only after ``cmp_rx_last``, and only   (overrun and cancel)
             in the next chunk run. A cancelled demotion    if they fit under CHUNK_LIMIT. A cancel feeds
             also stops feeding the engine mid-stream, so   the engine to ``cmp_tx_last`` and discards its
             the next page joins the old stream.            output to ``cmp_rx_last``.

R10 high     The host sends partial writes every cycle to   The engine has every other memory request slot ``test=migrate_loaded``
             arrived lines of the migrating page, which     and a guaranteed share of the buffer edges
             takes every buffer cycle, and at one hit per   (two of every four since S5). The bench
             cycle it also fills every memory request slot. reports migration time with and without host
             The engine's requests are never sent.          load.

R11 medium   With the SRAM clock 40 ps after the launching  SRAM clock pins arrive 20 to 40 ps before the  clock tree run (SRAM
             flop, hold at the fast corner needs 40 + 55 +  flops that drive them, within the 80 ps skew   insertion delay report,
             8 ps against about 40 ps of flop clock to      limit.                                         hold at the fast corner)
             output. That is 63 ps short at each of the
             2,104 SRAM input pins.

R12 not a    The full insertion delay was counted against   None needed. Port budgets count from the mean  placement run (port
    fault    the 680 ps memory output budget.               clock arrival at the port registers, so the    budgets)
                                                            insertion delay cancels. The specification now
                                                            states this and allows at most one buffer
                                                            between an output register and its pin.

R13 medium   A root at the south edge, a 310 um trunk and a A trunk on M6 and M7 with large buffers to a   clock tree run
             unit gate and a bank gate in series come to    root at the core centre, one gate in series on
             about 310 ps ideal and 340 to 390 ps in        every path, and a budget per level.
             practice, against the 350 ps limit.

R14 low      The outline was sized from Liberty areas       The outline uses LEF footprints, which give a  placement run
             (11,384 um2) instead of LEF footprints (11,657 core of about 187 by 234 um at the first       (utilization)
             um2), so the true utilization would exceed     estimate.
             54%.

R15 medium   The register handshake synchronizers sat       The synchronizers run on the ungated clocks.   ``test=idle``,
             behind the unit clock gate of ``u_regs``, so a                                                ``test=regs``
             request arriving in idle is never seen. Using
             the raw request as a gate enable would glitch
             the clock.

R16 medium   A host access to a compressed page starts a    A migration starts only with its destination   ``test=regs``,
             promotion with no free frame, or a migration   and release entries in hand. STATUS bit 2      ``test=merge_cancel``
             completes with the release queue full. It can  shows a promotion held by an empty list.
             neither finish nor be seen.
=== ======== ============================================== ============================================== ==========================

3 Cases of the second review
============================

The cases of the second review, with their fixes and the runs that cover them,
are listed below.

=== ======== ============================================== ============================================== ==========================
No. Severity Failing case                                   Fix                                            Covered by
=== ======== ============================================== ============================================== ==========================
S1  high     A write waits in the memory output registers.  Write request and write data are independent   ``test=backpressure``
             The front end has room for a request but not   channels, and the data transfers in the order  (independent memory write
             for data, so the request leaves alone. The     of the write requests. The interface           readies)
             next write's request then pairs with the first specification states the rule for the front
             write's data. Gating each valid with the other end.
             channel's ready would need 680 ps in and 680
             ps out in one 1,250 ps cycle.

S2  high     ``rst_n`` alone is asserted while the engine   The registered output ``cmp_abort`` is 1 from  ``test=reset_core`` (reset
             returns a demotion's output. The engine is not a core reset until the block is ready. The     mid-stream, compression
             reset and its channels have no tag. After the  engine then discards its stream and its        model not reset)
             reset the rest of the old output is collected  pending output, and no migration starts before
             as the next demotion's result, which fits, is  ``cmp_abort`` falls.
             written, and frees the good frame.

S3  high     ``rst_n`` falls just before an edge while      Reset assertion is synchronized as well as     ``test=reset_core``,
             ``mem_req_valid`` and ``mem_req_ready`` are    release. Each unit clears its port ready and   ``test=reset_reg``,
             high. The direct gate drops ``mem_req_valid``  valid registers at the first edge with         clock-domain crossing
             inside the front end's setup window, so some   ``reset_in`` high and resets its other logic   check
             of its flops see a transfer and others do not. one edge later. No pin gates a port directly.

S4  high     The frame list is empty and a read of          A pending promotion cancels a demotion only    ``test=merge_cancel``
             compressed page P waits for its promotion.     when a free frame and a release entry are      (empty frame list)
             Software starts a demotion of another page to  already available for it.
             free a frame, but P's pending access cancels
             it before it writes its run. Every later
             demotion ends the same way, and the host
             hangs.

S5  high     During a promotion the host sends partial      Host buffer accesses to the migrating page are ``test=migrate_loaded``
             writes to line 0 of page B every other cycle.  spaced at least four cycles apart, and a       (partial writes to one
             The merges take every edge of page B's macros, closer one is replayed. Replays of the         arrived line)
             so the engine never stores a beat, and line    migrating page re-enter phase-aligned. The
             0's write-out is always blocked by a write in  engine keeps two of every four buffer edges.
             S3 to S5.
=== ======== ============================================== ============================================== ==========================

4 Reset of the ports
====================

The synchronized reset assertion of S3 supersedes the fix first adopted for R8,
which forced ready and valid low directly from the pin. R8's case now runs as
follows. The ports stop cleanly at one clock edge, one edge before the logic
behind them is reset, and a transfer at that edge is clean for both sides.
Requests that the block accepted before then, including the writes of R8's
case, are discarded or answered by the reset rules of the block specification,
section 2.4. The host sees no transfer that is half taken, and the writes are
lost by rule, not by accident.

5 Open items
============

The items below are not yet closed.

- Protocol model results. Each counterexample of the two protocol models is to
  be entered here with the bench test made from it.
- Unpaired memory write at a core reset. A core reset can fall between the
  transfer of a write's request and that of its data, which S1 allows to
  separate. The front end would then pair the next write's data with the old
  request. Its severity and fix are open.
