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
to S5. Findings made later, in the RTL, the protocol models and the layout
runs, are listed in section 5, and those of the review of the migration
changes in section 6. The last column names the testbench run
(``test=NAME``), protocol model or layout run that checks each case, or says
that none does yet.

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

R2  high     A partial write to line 9 of a page in         The engine holds back any action on a line     ``test=merge_cancel``
             demotion finds at S3 that the line has not     while a host write to it is in S3 to S6, and   (merges and a cancel, not
             gone to the compression engine, and the engine S3 counts an engine action in the same cycle   timed to the race),
             sends it in that cycle. The write merges       as done. A partial write is a read and a write pipeline model
             without a cancel, and the compressed page      on consecutive edges.
             lacks it. The promotion write-out has the same
             race.

R3  high     A demotion of page P becomes active while a    Host and engine requests share one in-order    ``test=migrate_loaded``,
             write to P, checked at S3 before the slot was  output queue, and the engine waits until S4    pipeline model
             set, is still in S4. The engine's read of that and S5 hold no request for P checked before
             line wins the arbiter, and page A gets the     activation.
             line without the write.

R4  high     P is in way 2 when its migration starts.       The migrating page's way is never a victim.    ``test=migrate_loaded``
             Misses in the same set evict P and put page Q  The RTL finds that way by tag compare at S3,   (misses to the set of the
             in way 2. The switch writes P's new entry into so the switch writes the way that holds the    migrating page)
             way 2, and Q is translated to P's chunks.      page, or none (row M4).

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

R11 medium   With the SRAM clock 40 ps after the launching  SRAM clock pins arrive 20 to 40 ps before the  run 02 on the first
             flop, hold at the fast corner needs 40 + 55 +  flops that drive them, within the 80 ps skew   floorplan (hold +15.0 ps
             8 ps against about 40 ps of flop clock to      limit.                                         at the fast corner, 11 of
                                                                                                           16 macros 20 to 40 ps
                                                                                                           early); run 05: hold met
                                                                                                           at both corners, 11 of 20
                                                                                                           pins only 8.9 to 18.8 ps
                                                                                                           early (open)
             output. That is 63 ps short at each of the
             2,104 SRAM input pins.

R12 not a    The full insertion delay was counted against   None needed. Port budgets count from the mean  run 03 (placement with
    fault    the 680 ps memory output budget.               clock arrival at the port registers, so the    the port budgets)
                                                            insertion delay cancels. The specification now
                                                            states this and allows at most one buffer
                                                            between an output register and its pin.

R13 medium   A root at the south edge, a 310 um trunk and a A trunk on M6 and M7 with large buffers to a   run 02 on the first
             unit gate and a bank gate in series come to    root at the core centre, one gate in series on floorplan (341.9 ps);
                                                                                                           run 05: 368.0 ps with a
                                                                                                           unit gate and a bank gate
                                                                                                           in series (open)
             about 310 ps ideal and 340 to 390 ps in        every path, and a budget per level.
             practice, against the 350 ps limit.

R14 low      The outline was sized from Liberty areas       The outline uses LEF footprints, which give a  run 03 (53.82% after the
             (11,384 um2) instead of LEF footprints (11,657 core of about 187 by 234 um at the first       floorplan)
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
             ``mem_req_valid`` and ``mem_req_ready`` are    release. Each unit clears its port ready and   ``test=reset_reg``. The
             high. The direct gate drops ``mem_req_valid``  valid registers at the first edge with         crossing check is not run
             inside the front end's setup window, so some   ``reset_in`` high and resets its other logic   yet.
             of its flops see a transfer and others do not. one edge later. No pin gates a port directly.

S4  high     The frame list is empty and a read of          A pending promotion cancels a demotion only    ``test=regs`` (empty frame
             compressed page P waits for its promotion.     when a free frame and at least two release     list, demotion not
             Software starts a demotion of another page to  entries are available.                         cancelled)
             free a frame, but P's pending access cancels
             it before it writes its run. Every later
             demotion ends the same way, and the host
             hangs.

S5  high     During a promotion the host sends partial      The host reads the buffer for the migrating    ``test=merge_cancel``
             writes to line 0 of page B every other cycle.  page only at phase 0 of a four-cycle count and (partial writes to line 0
             The merges take every edge of page B's macros, merges at phase 1. A request at another phase  of page B during a
             so the engine never stores a beat, and line    is replayed, and replays reach S4 at phase 3.  promotion)
             0's write-out is always blocked by a write in  The engine keeps phases 2 and 3.
             S3 to S5.
=== ======== ============================================== ============================================== ==========================

4 Reset of the ports
====================

The synchronized reset assertion of S3 supersedes the fix first adopted for R8,
which forced ready and valid low directly from the pin. R8's case now runs as
follows. The ports stop cleanly at one clock edge, one edge before the logic
behind them is reset, and a transfer at that edge is clean for both sides.
Requests that the block accepted before then, including the writes of R8's
case, are discarded or answered by the reset rules of the TRM Block
Specification, section 2.4. The host sees no transfer that is half taken, and
the writes are lost by rule, not by accident. A write whose request and data
were split by the reset is the one case that the block cannot close by itself
(row A1).

5 Findings after the review
===========================

5.1 RTL
-------

The findings below were made in the RTL and its testbench runs. Each of
W1 to W4 now has a fix and the run that covers it. W5 and W6 were found in
release 1.0. W5 is fixed after that release, and W6 is closed by a change
of the interface text, with a bench case for the spacing.

=== ======== ============================================== ============================================== ==========================
No. Severity Failing case                                   Fix                                            Covered by
=== ======== ============================================== ============================================== ==========================
A1  high     A write's request transfers while              Integration rule: the front end's write        ``test=reset_core`` (a
             ``mem_wr_ready`` is low, and ``rst_n`` then    pairing is reset with the block's ``rst_n``.   write split by ``rst_n``,
             closes the ports before the data transfers.    The block keeps no pairing state, because such request first and data
             The front end pairs the next write's data with state is undefined at power-up and would offer first; model test T14)
             the old request. Keeping the owed half across  a stray half-write in the first reset.
             the reset instead makes the block offer a
             random half-write after power-up.

W1  high     A promotion of P merges a host write into line Page B serves the page only after a good       ``test=merge_cancel``
             L of page B and sends it to the new frame F.   ``cmp_rx_last``, as the protocol models do     (failed promotion with
             The engine then returns 129 beats, the         (row M2, Block Specification, section 5.3).    waiting writes; model test
             promotion fails, F is released and the entry                                                  T10)
             still names the run, so the write is lost.

W2  medium   During a demotion of P the host writes line 3  Bound of 32 held cycles per line and action    ``test=merge_cancel``
             of P every fourth cycle. Each write holds line (Block Specification, section 5.7): a demotion (writes to line 0 or line
             3 out of the compression stream while it is in is cancelled, a promotion reserves the line    1 at the highest accepted
             S3 to S6 or waits in replay, and the stream is for its write-out.                             rate cancel the demotion,
             in line order, so the demotion makes no                                                       and writes to one line of
             progress while the writes go on and no other                                                  page B reach the
             migration can start.                                                                          write-out's reservation)

W3  medium   At ``REPLAY_DEPTH`` = 10 the random run with   Fixed at freeze: a stale promotion demand is   run 09 (every run at
             seed 1 deadlocks, and at 8 the core reset run  cleared by the switch, a cancel during the     depths 8, 10, 12, 16 and
             fails, although both depths are accepted.      entry update aborts it, and a write whose      24, random seeds 1 to 8,
                                                            data leaves is not held in the credit. The     ``test=reset_core``
                                                            core reset run held a miss burst that filled   included); random seeds 1
                                                            every entry at depth 8, and now holds four     to 40 at depths 8, 10, 12
                                                            misses fewer than the depth, which it reads    and 16
                                                            at the host port.

W4  medium   A page migrates in 291 cycles (demotion) and   Three engine line registers write out one      ``test=migrate_quiet``,
             379 cycles (promotion) with no other traffic,  line per cycle. Now 198 (demotion) and 167     ``test=migrate_loaded``
             and in 448 cycles under full host load,        (promotion) quiet, 227 under load, within the  (they print the figures)
             against the target of about 200.               goal of 220 (Block Specification, section
                                                            5.8).

W5  high     A demotion's line reads are at memory while    Fixed after release 1.0, which has the fault:  ``test=backpressure``
             the host writes lines 0 to 15 of the page, so  a replay enters S1 only with a free entry in   (model test T7, added
             the writes wait in replay, and                 the output and write-data queues, ahead of the after run 12; fails on the
             ``mem_req_ready`` is then low for 200 cycles.  engine and the next host request (Block        1.0 RTL, passes on the
             The writes re-enter S1 as their lines arrive   Specification, section 3.3).                   fix); whole sign-off of
             and push into an output queue that the                                                        the fix in run 14
             engine's line reads have filled: its count
             passes its depth of 8 and wraps, four write
             requests are lost, and the front end pairs a
             later request with the data of an earlier one.

W6  low      A read and a partial write to the migrating    The TRM Interface Specification, section 3.2,  ``test=migrate_loaded``
             page, offered on consecutive edges, are        now states the rule that the credit            (model test T8, added
             accepted one cycle apart, although the TRM     implements: the credit holds back the second   after run 12, passes;
             Interface Specification, section 3.2, accepts  edge after each accepted request to the        four reads to the
             such requests at most every other cycle. The   migrating page, so two can be accepted on      migrating page, added
             credit term acts one edge late.                consecutive edges and no four edges accept     after run 15, accepted
                                                            more than two. The phase check at S4 sends     at cycles 0, 1, 4 and 5;
                                                            the second access to replay, so no data is     the check fails with the
                                                            affected. The RTL is unchanged.                credit term removed)
=== ======== ============================================== ============================================== ==========================

5.2 Protocol models against the RTL
-----------------------------------

The protocol models rest on decisions (TRM Protocol Models, section 4) of
which the RTL implements some differently. Each difference is listed below,
with the model test (TRM Protocol Models, section 5) that would show its
effect on the RTL.

=== ======== ============================================== ============================================== ==========================
No. Severity Failing case                                   Fix                                            Covered by
=== ======== ============================================== ============================================== ==========================
M1  medium   Model decision D17 keeps offering the missing  The models' third scope is read as the         ``test=reset_core`` (model
             half of a split write at a core reset. The RTL integration rule of row A1. The message model  test T14, as changed for
             closes both memory channels with every other   is not rerun with it.                          the rule)
             port, so the model's result for that scope
             does not cover the RTL.

M2  high     Model decision D13 serves page B only after a  As W1.                                         ``test=merge_cancel``
             good ``cmp_rx_last``. The RTL served each line                                                (model test T10)
             as it arrived, which lost merged writes when
             the promotion failed (W1).

M3  medium   Model decision D18 posts release entries when  Release entries are posted only after both     ``test=reset_core`` (table
             the table write has transferred. The RTL       halves of the table write have transferred     write refused; model test
             pushed them in the cycles after the switch.    (Block Specification, section 5.6).            T15)
             With ``mem_req_ready`` low the table write
             waits, software reads the old frame F from
             RELEASE_HI, and ``rst_n`` then falls. The
             table in DRAM still maps the page to F, which
             software holds as free.

M4  low      Model decision D8 records the migrating page's None needed. The tag compare finds the way     ``test=migrate_loaded``
             way in the slot and updates it on a fill. The  that the page holds at the switch edge, which  (page cached at the start);
             RTL finds the way by tag compare at S3, which  is what the record was for.                    model test T6 (page evicted
             the models do not check.                                                                      before the start) not
                                                                                                           covered yet

M5  not a    The models find that rule 5 (the engine waits  None needed. The RTL keeps the wait, 4 cycles  ``test=migrate_loaded``
    fault    for requests checked before activation) adds   before the first line read of every            (writes to the page up to
             nothing once rule 4 holds.                     migration.                                     the start)

M6  not a    Run with the RTL's rule for output queue       None needed. The queue holds 8 requests behind ``test=backpressure`` (model cases)
    fault    entries (model decision D9), the pipeline      its output register (Block Specification,      (model test T17)
             model finds that an entry update takes S1      section 3.3), and the model's queue now has
             without an entry of its own, so the table      the same spare entry (model decision D22).
             write of a switch can be a ninth request in
             the output queue of 8.
=== ======== ============================================== ============================================== ==========================

5.3 Layout
----------

The layout findings below were made in the routing trial (run 02) and in the
runs on the frozen RTL (runs 08 to 11).

=== ======== ============================================== ============================================== ==========================
No. Severity Failing case                                   Fix                                            Covered by
=== ======== ============================================== ============================================== ==========================
L1  high     The first floorplan mirrored the low-half      No heat or buffer macro is mirrored, so every  floorplan check in CI
             buffer macros and one heat column so that two  pin edge faces west. The left columns face the (orientation); runs 08 and
             pin edges faced each channel. A buffer macro   logic and each right column a channel of its   11 (routed with no
             has 522 pins on 46.8 um, so two facing edges   own, 30 um for the buffer and 16 um for the    violation)
             put two pins on most M4 tracks of the 20 um    heat banks, whose cluster also stands 16 um
             channel. Detailed routing left 762 violations, from the west keep-out. The remap ways keep
             620 of them on M4, and 1,583 tracks of         their mirrored pairs.
             overflow.

L2  medium   Global routing of run 08 left 1,250 tracks of  The buffer's M6 straps lie between its pin     run 10 (313 to 26 tracks);
             overflow, and 313 on the depth 8 netlist, 287  rows, and global routing holds back 0.15 of M5 run 11 (54 tracks on the
             of them on M6 along the page buffer's pin      to M7 instead of 0.25, since those layers      frozen RTL, no detailed
             edges. Over the buffer M6 is the only east-to- carry no cell pins (run 10).                   route violation)
             west layer, about 1,000 wires cross each low-
             half column, and the buffer grid's M6 straps
             lay in the pin rows.

L3  medium   The SRAM clock pins were to arrive 20 to 40 ps The window is derived from the macro arcs and  run 11, ``make check-sram-
             before the flops that drive them. Run 08 had 8 the adjoining paths (Block Specification,      clock`` (every pin within
             of 20 pins outside at the slow corner and 16   section 8.3), and the pins are placed on the   the window)
             of 20 at the fast one, because the early       tree by their measured arrivals. The SRAM
             offset is buffer delay, which shrinks to about clock check holds them to that window at both
             0.6 of itself at the fast corner.              corners.
=== ======== ============================================== ============================================== ==========================

6 Review of the migration changes
=================================

The bound on lines held by writes, the migration cycle budget, page B after
the length check and the release after the table write changed the
architecture, so the changed specification was reviewed against the
requirements alone in the same way, before their RTL. Every case was worked
by hand from the text. The findings, their fixes and the runs that cover them
are listed below.

=== ======== ============================================== ============================================== ==========================
No. Severity Failing case                                   Fix                                            Covered by
=== ======== ============================================== ============================================== ==========================
V1  medium   In a quiet demotion every line read takes 4    The read-back of the next stream line wins     ``test=migrate_quiet``
             cycles, so responses arrive one per cycle from page A over a response write when the transmit (random latency, 198
             edge 4 to 67. If a response write always wins  queue has room, and the response waits in the  cycles); a fixed latency
             page A, the read-back of the next stream line  memory response input (Block Specification,    of 4 is not run
             gets no edge from about edge 12 to 68, and the section 5.2).
             demotion takes about 235 cycles.

V2  low      The front end may answer one page's line reads None. The budget of section 5.8 counts         ``test=migrate_quiet``
             in any order. With line k answered after 24 -  responses in the order of their reads, so it   (lines 0 to 20 answered
             k cycles (k = 0 to 20), 21 responses are       is an estimate for a front end that reorders   last first: line 0
             offered at edge 24 and line 0 can transfer     them.                                          answered 45 cycles and the
             last, so the first beat leaves at about edge                                                  first beat sent 50 cycles
             49 and the demotion takes about 222 cycles.                                                   after the first line read,
                                                                                                           demotion 221 cycles)

V3  medium   A write-out reads line l from page B at edge e The line is captured at the edge after its     ``test=migrate_quiet``,
             and, as first written, captures it at e + 2.   page B read into one of three line registers,  ``test=migrate_loaded``
             The next write-out reads page B at e + 1, so   whose number the write-data queue entry        (migrated pages read back)
             at e + 2 the macro output holds line l + 1 and carries (Block Specification, section 5.5).
             line l is written out with the wrong data.

V4  medium   During a migration each replay reaches S4 at   Cycles in which a write only waits in replay   ``test=merge_cancel``
             phase 3, so replays issue once in four cycles. are not counted (Block Specification, section  (write to the next line to
             A write to the next stream line behind eight   5.7).                                          send waits in replay
             replays of other pages waits 32 cycles. If                                                    behind six writes and a
             waiting in replay counted as held, that one                                                   closed request channel,
             write would cancel the demotion.                                                              first beat 127 cycles
                                                                                                           after the line arrived, no
                                                                                                           cancel)

V5  low      Rule 4 holds a line read while a write to its  The line read is held and counted for writes   ``test=merge_cancel``
             line is in S3 to S6, but the bound counted     in S3 to S6 (Block Specification, section 5.7; (held-line case)
             only S3 and S4. With a write every fourth      TRM Interface Specification, section 11.2).
             cycle the line is held all the time and only
             half the cycles count, so the bound is about
             64 cycles.

V6  medium   The 32nd held cycle of a send falls in the     A demotion is cancelled at most once, the      ``test=merge_cancel``
             cycle in which a write in S3 sees the line as  first trigger wins, and it posts one release   (write to a sent line
             sent. The two cancels clear the slot at        entry and counts one cancel (Block             whose S3 is in the 32nd
             different edges, and a later cancel in the     Specification, section 5.7).                   held cycle of a send, two
             three edges before the slot clears could post                                                 cycles before it or one
             run R to the release queue twice.                                                             after it: one cancel, one
                                                                                                           release entry, one count
                                                                                                           each)

V7  low      The bound cancels a demotion as by a demand    The bound's cancel needs no free frame or      ``test=merge_cancel``
             promotion, which needs a free frame and two    release entry (Block Specification, section    (held-line case); not with
             free release entries. With the frame list      5.7).                                          an empty frame list
             empty the hold would have no bound.

V8  low      The line read and the send of one line each    The specification states 2 x 31 held cycles    ``test=merge_cancel``
             have their own count, so writes to one line    per line and lists the delay as a weakness     (line read of line 2 held
             can delay it by 31 + 31 held cycles without a  (Block Specification, sections 5.7 and 13.1).  31 cycles, then its send
             cancel, and a page by about 4,000 cycles.                                                     held 28, no cancel; the
                                                                                                           send left 26 cycles late)

V9  low      The held-line test of the interface            The test's precondition is given at the ports: ``test=merge_cancel``
             specification expects no read of the held      line 0, with writes from before the migration  (held-line case)
             line, but that read can already sit in the     becomes active (TRM Interface Specification,
             output queue when the first write is accepted. section 11.2).

V10 medium   A promotion whose engine output is always 127  None in the RTL. The specification states the  ``test=reset_core`` (run
             beats fails each time. The accesses that wait  outcome, STATUS bit 6 as a data fault of the   that decompresses to 127
             for the page fill the replay queue,            run, and recovery by a core reset (Block       beats: eight failed
             ``host_req_ready`` stays low, and each retry   Specification, sections 5.3 and 13.1).         promotions fill the
             passes a frame through the release queue until                                                release queue,
             it is full.                                                                                   ``host_req_ready`` low,
                                                                                                           STATUS bits 2, 3, 5 and 6,
                                                                                                           recovery by a core reset)

V11 medium   After the length check a host write to the     None in the RTL. The reset tables state that   ``test=reset_core`` (write
             promotion's page goes to the new frame F.      such writes are lost (Block Specification,     after the length check
             ``rst_n`` falls before the switch's table      section 2.4; TRM Interface Specification,      reaches the new frame,
             write transfers, and the table still names the section 10.1).                                 table write refused,
             run, which lacks the write.                                                                   ``rst_n``: the next read
                                                                                                           returns the run's data)

V12 medium   Migration B starts once A's reads are          A migration ends only when its release entries ``test=reset_core`` (table
             answered, while A's release entries wait for   are posted (rule 8). The engine already stayed write refused, no release
             its table write with ``mem_wr_ready`` low. If  in its release state until both halves of the  entry visible)
             B is cancelled and posts its run in the cycle  table write had transferred.
             in which A posts, the release queue takes two
             pushes in one cycle.

V13 low      A replayed read in S4 at phase 3 meets a write A host access past S4 keeps its buffer edges   ``test=merge_cancel``
             to a sent line in S3, and the slot clears at   after the slot clears, since host accesses     (replayed read in S4 at
             the next edge. The read's page A access in S5  take the buffer ahead of the engine (Block     phase 3 with a write to
             may then meet the cancelled engine's page A    Specification, section 5.5). The RTL already   line 0 in S3, read served
             reads.                                         did so.                                        from page A with its line)

V14 low      The budget gave direct send as the reason that Direct send is not implemented, and the claim  ``test=migrate_loaded``
             a migration keeps one line per two cycles      is removed (Block Specification, section 5.8). (227 cycles)
             under load. With two page A edges in four that
             needs every line sent directly, which
             responses out of order prevent.
=== ======== ============================================== ============================================== ==========================
