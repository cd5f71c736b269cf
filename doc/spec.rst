=====================================================
Tiered-Memory Region Manager: Block Specification
=====================================================

1 Design
========

The tiered-memory region manager (TRM) sits between the CXL.mem transaction
layer and the DRAM controller front end of the memory expander. Device memory
is split into an uncompressed region of 4 KB frames and a compressed region of
256 B chunks. The block translates every 64 B host request from its host page
to a device location, which is either a frame or a run of chunks. It counts how
often each page is accessed and moves pages between the two regions through an
external compression engine.

The block is one hardened level named ``trm`` (top module ``trm``) in ASAP7,
clocked at 800 MHz, with 16 SRAM macros. Its size was estimated at about
48,000 standard cells. The planned size is 53,204 cells after synthesis, at
the chosen replay depth of 8 (section 11). It has no inner partitions, and
the chip top level receives it as a hard macro. The ports, registers and the
outcome of colliding requests are given in the TRM Interface Specification.
This document covers the implementation of revision 3. Revision 2 differs
from releases up to 1.2 only in what clears STATUS bit 6 and in the value of
ID. Release 1.3 made it from the layout of release 1.2 by a metal-only ECO
(section 14.4), and release 1.4 is a full-layer revision with the same
function. Revision 3 mends three faults of revision 2, a miss status register
freed while its table fetch was at memory, a demotion not cancelled by a
write to a sent line that missed or waited behind an older request of its
page, and a register access performed twice
across a register port reset, and release 1.5 makes it by an ECO on the
layout of release 1.4 (section 14.5).

The main performance figures are given in the table below. Measured values
are from the testbench at ``REPLAY_DEPTH`` = 8 (run 09).

============================= ============================ ===============================================
Figure                        Value                        Condition
============================= ============================ ===============================================
Host throughput on remap hits 51.2 GB/s (one 64 B request  no misses, no migration
                              per cycle), measured 51.20

Remap-hit latency             6 cycles (limit 7),          accepting edge of ``host_req`` to transferring
                              measured 6                   edge of ``mem_req``, ``mem_req_ready`` high

Redirect decision             within one cycle (S3)        request to the page in migration

Page migration                at most 220 cycles each      one 4 KB page, demotion and promotion with no
                              (goal), budget 202 and 172   other traffic (section 5.8)
                              (section 5.8), measured 198
                              and 167

Page migration under load     at most 220 cycles each      one 4 KB page under the full host load of
                              (goal), measured 251         section 5.8, worst of four demotions and four
                              (demotion) and 181, goal     promotions with one seed, seed 1 (run 51)
                              missed

Replay queue depth            ``REPLAY_DEPTH`` = 8         accepted range 8 to 24, even (section 11)
============================= ============================ ===============================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their periods
in each mode are given below.

============= =========== ======== ========= ======================
Clock         Port        ``func`` ``shift`` Entry
============= =========== ======== ========= ======================
Core          ``clk``     1.25 ns  10 ns     south edge, centre
Register port ``reg_clk`` 10 ns    10 ns     south edge, centre gap
============= =========== ======== ========= ======================

Every register of the register port handshake, the address and data capture
and the read-data register is clocked by ``reg_clk``. Everything else,
including the register file, is clocked by ``clk``. Crossings between the two
go through the synchronizer wrapper, and a multi-bit value crosses only while a
synchronized handshake holds it stable.

2.2 Modes
---------

The block has the modes ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. In ``func`` both are 0.
``test_mode`` lets each reset pin assert its domain's reset directly, so that
the reset is controllable from the tester. The release still passes the
synchronizer.

2.3 Reset synchronization
-------------------------

Each clock domain has its own asynchronous active-low reset pin, ``rst_n`` for
``clk`` and ``reg_rst_n`` for ``reg_clk``. Each pin passes through a two-flop
reset synchronizer in its own domain, which synchronizes both assertion and
release. Its output ``reset_in`` is active high and feeds every unit of the
domain. Functional flops have a synchronous reset, because the ASAP7 scan flops
have no reset pin. Only control state is reset (valid bits, pointers,
counters, state machines and credits). Data registers are never reset.

A reset reaches each unit in two steps. At the first rising edge at which a
unit samples ``reset_in`` high, it clears its port ready and valid registers
and sets its unit reset register ``reset_q``. At the next edge ``reset_q``
clears the rest of its control state. The ports therefore stop offering and
accepting transfers one edge before the logic behind them is reset, and they
stay low until the unit is ready again. When ``rst_n`` falls between two edges,
the ports close at the third rising edge of ``clk`` after the fall, or at the
fourth if the first stage resolves late. A transfer at that closing edge is
still taken by logic that is not yet reset, and it is then treated like every
other request accepted before the reset. No input pin gates a port directly.
The same sequence applies to ``reg_rst_n`` on ``reg_clk``.

Each reset pin must be held low for at least three cycles of its clock with
the clock running.

2.4 Reset of rst_n alone
------------------------

A core reset clears all ``clk``-domain control state, including the register
file, the free lists, the release queue, the candidate lists, the status
counters and a pending manual migration request. The ``reg_clk`` domain is not
affected. The macros are not reset, and no state of the memory interface
survives the reset. The fate of every request that the block had accepted
before its ports closed is given in the table below.

==================================== ===============================================================
Request at the reset                 Outcome
==================================== ===============================================================
Host read transferred on ``mem_req`` Answered. Its memory response (``mem_rsp_tag[16]`` = 0) is
whose response had not reached the   forwarded to the host after the reset, once ``host_rsp`` is
block when its ports closed          offered again.

Host read whose response is held     Discarded. This includes data already received from memory and
inside the block                     reads served from the page buffer that have not transferred on
                                     ``host_rsp``.

Host request in S0 to S6, in the     Discarded, reads and posted writes alike.
replay queue or in the output queue,
not transferred on ``mem_req``

Memory write whose request and data  Left unpaired at the front end, which must drop it under the
were split by the reset              integration rule below, so the write has no effect.

Internal read outstanding at memory  Its response carries the old epoch and is discarded.

Running migration                    Abandoned. The table in DRAM is unchanged unless the table
                                     write of its switch had already transferred. Its destination
                                     and reserved release entries are lost with the lists.

Host write to a promotion's page,    Lost with the migration if the table write of the switch had
merged into page B and transferred   not transferred, because the table still names the run, which
to the new frame on ``mem_req``      does not hold the write.

Compression stream in progress       Discarded by the engine on ``cmp_abort`` (section 2.6).

Register access not yet performed    Performed in the first cycle after the reset ends, then
when the reset asserts               acknowledged.

Register access performed before the Acknowledged as normal. Its effect is undone by the reset.
reset asserts
==================================== ===============================================================

Writes are posted, so the transaction layer has already completed every
discarded write. Software must treat a core reset as losing those writes and
the state of any migration.

A write's request and data transfer independently (TRM Interface
Specification, section 4.2), so the ports can close after one half of a write
has transferred and not the other. The block keeps no pairing state across
the reset, because such state would be undefined at power-up and the block
would then offer a stray half-write in its first reset. Integration rule: the
front end pairs the halves that transfer until the block's ports close as
usual, and drops a half whose partner has not transferred by then (TRM
Interface Specification, section 10.1). The testbench's memory model drops
any unpaired half at each core reset in the same way.

2.5 Reset of reg_rst_n alone
----------------------------

A register port reset clears only the ``reg_clk``-domain handshake flops but
the request level, which follows ``reg_req`` from the accepting edge until the
port sees ``reg_req`` low, in reset too. The registers, lists and counters of
the ``clk`` domain keep their contents, and core traffic is not disturbed.
Because the request level survives the reset while ``reg_req`` is held, the
core's done level does too, so a held access is acknowledged after the reset
and never taken again as a new access. The outcome of each case is given in
the TRM Interface Specification, section 10.2.

2.6 After a core reset
----------------------

After the release of ``rst_n`` the remap unit invalidates all 256 sets of the
tag macros, four ways at once and one set per cycle, which takes 256 cycles.
The heat unit clears its 4,096 counters in the same period (section 3.5).
``host_req_ready`` stays low until the tag sweep is done, and STATUS bit 0
then rises. ``cmp_abort`` is 1 from the closing edge of the reset until the
sweep is done, so it lasts at least 256 cycles. No migration starts while it
is 1.

Every internal memory request (one that the block makes itself) carries a
reset epoch bit in its tag. The epoch flop stands alone in the module
``trm_epoch`` (instance ``u_epoch``). It has no reset, and the first edge of
each core reset toggles it, so its power-up value is arbitrary. Four-state
simulation starts this one module from a random two-state value, as the
hardware does, and nothing else is exempt from the unknown-value check. A
response whose tag has ``mem_rsp_tag[16]`` = 1 and an epoch other than the
current one is discarded. Because the epoch has one bit, an internal read must
be answered before the second core reset that follows it. The testbench
memory model answers well within the 256-cycle sweep, so this holds there by
construction.

3 Units and pipeline
====================

3.1 Units
---------

The top module holds one instance of each unit below. The instance names are
fixed, because scripts, timing exceptions and reports name them.

============== ================ ====================================================================
Instance       Module           Contents
============== ================ ====================================================================
``u_host``     ``trm_host``     ingress registers, host response output register and buffer
                                response register

``u_remap``    ``trm_remap``    tag and entry macros, way compare, entry select, fill, replacement,
                                init sweep

``u_replay``   ``trm_replay``   replay queue (``REPLAY_DEPTH`` entries of header, write data and
                                byte enables), miss status registers (``REPLAY_DEPTH``/2)

``u_heat``     ``trm_heat``     hash, read-modify-write pipelines with bypass, decay sweep

``u_migrate``  ``trm_migrate``  migration control, page buffer macros, compression stream, candidate
                                lists

``u_redirect`` ``trm_redirect`` migration slot register, per-line state, buffer phase, write merge

``u_mem``      ``trm_mem``      request arbiter, in-order output queue, write-data queue, response
                                split

``u_regs``     ``trm_regs``     handshake synchronizers, register file, free lists, release queue,
                                status counters

``u_epoch``    ``trm_epoch``    reset epoch flop (section 2.6)
============== ================ ====================================================================

SRAM macros, clock gates and synchronizers are instantiated only through their
wrapper modules (``trm_sram_tag``, ``trm_sram_entry``, ``trm_regfile_heat``,
``trm_sram_buffer``, ``trm_clock_gate``, ``trm_sync`` and ``trm_reset_sync``).
No other module names a macro or a library cell. The macro inside each wrapper
is the instance ``u_macro``. Clock gates are also inferred by synthesis for
register banks with a load enable, and their test enable is joined to
``scan_en`` in the layout.

3.2 Hit pipeline
----------------

A host request moves through the stages below. Stage S\ *k* is the cycle
between rising edges *k* and *k*\+1, where edge 0 is the edge at which
``host_req`` transfers.

===== ==============================================================================================
Stage Contents
===== ==============================================================================================
S0    Request and write data in the west ingress registers.

S1    One operation is chosen, in the order: the request in S0, an entry update, a fill, a replay.
      Its set index (``addr[19:12]``) goes to the four tag and four entry macros. A new request
      takes a replay queue entry as it leaves S0, and its write data goes into that entry. A new
      request also sends its heat increment.

S2    Macro read. The tag and entry words are registered at the end of S2.

S3    Compare of the four ways and migration slot check (redirect decision). Fills and entry
      updates write the macros here, and the victim way is chosen here. An engine action on the
      same line in this cycle counts as done.

S4    Entry select, address translation and outcome: to memory (pushed into the output queue), to
      the page buffer, or to the replay queue. A miss allocates a miss status register.

S5    Translated request in the memory output register, which transfers at edge 6. A request
      served from the buffer reads it here (a served read, or the read of a merge).

S6    Merge write into the buffer line.
===== ==============================================================================================

A hit with ``mem_req_ready`` high therefore takes 6 cycles, against a limit of
7. No stage after S0 ever stalls. A request that cannot complete at S4 goes
to the replay queue, so a blocked request never holds the pipeline. The
causes are a miss, a line that has not arrived in the page buffer, a buffer
access at the wrong phase (section 5.5) and an older request of its page still
pending.

Write data does not travel with its request through S1 to S4. It stays in the
request's replay entry until the memory write-data register and, for a merge,
the page buffer have taken it. This saves about 7,500 flops against a matched
pipeline. A request keeps its replay entry until it passes S4, and a write
keeps it until its data has left.

Requests of one page keep their order as follows. When a request takes its
replay entry, the entry records which requests of the same page are still
pending. The request cannot pass S4 while any of them is pending, and a replay
issues only after the older ones of its page have issued. Replays issue
lowest entry index first, ahead of any host request not yet accepted.

3.3 Credit and queues
---------------------

``host_req_ready`` is a registered credit. It rises only when every
condition below holds for the next cycle.

- The tag sweep after reset is done.
- Replay entries still held after this edge, plus a request in S0, plus the
  request that ready may admit, plus one, is at most ``REPLAY_DEPTH``. A
  write whose data leaves at this edge is not counted as held.
- The output queue count, plus an internal push, plus a replay entering S1,
  plus the requests and entry updates in S0 to S4, plus the request that
  ready may admit, plus one, is at most 8. The same holds for the write-data
  queue against 16.
- No fill, entry update or replay is waiting to enter S1. The tag and entry
  macros are single-ported, so a fill or an update takes them for one cycle.
- While a table fetch or an engine request waits for the memory channel,
  ``host_req_ready`` is low every other cycle, which leaves the engine every
  other slot of that channel.
- S0 does not hold a request to the migrating page.

A waiting replay holds no queue entry. It enters S1 only when the output
queue count, plus the requests and entry updates in S0 to S4, plus the
request that ready may admit, plus one, is at most 8, and the same holds for
the write-data queue against 16. A table fetch or an engine request takes an
entry only when one is left beyond these and the replay that enters S1 in
the same cycle, so the replay goes first.

An entry update takes S1 without a free entry of its own, because it is
counted only from S1 on. Its table write can therefore be a ninth request
in the output queue and a seventeenth line in the write-data queue. Each
queue holds its full count behind its output register (8 requests, 16
lines), so the table write always finds room and never overwrites a
waiting request.

No host response entry is reserved. S4 serves a read from the buffer only
when the buffer response register is free and no other buffer read is in S5
or S6. Otherwise a read during a demotion is sent to the old frame, and a read
during a promotion waits in replay. With no misses and no migration one
request is accepted every cycle.

The queue depths are listed below.

=========================== ===================== =================================================
Queue                       Depth                 Contents
=========================== ===================== =================================================
Replay queue                ``REPLAY_DEPTH`` (8)  header, write data and byte enables of a request
Miss status registers       ``REPLAY_DEPTH``/2    page of an outstanding table fetch
                            (4)
Memory output queue         8                     output register and 8 queue entries, with a
                                                  bypass for latency
Memory write-data queue     16                    where each write's data lies: a replay entry, one
                                                  of the engine's line registers or the table
                                                  register, 16 entries behind the data register
Memory response input       2                     responses taken from ``mem_rsp``
Host response               2                     output register and one buffer response register
Candidate lists             4 each                promotion and demotion candidates
Engine line registers       3 lines               page B lines of write-outs waiting for the memory
                                                  write-data register
Compression transmit        4 beats               beats waiting for ``cmp_tx``
Compression receive         2 beats               beats taken from ``cmp_rx``
=========================== ===================== =================================================

3.4 Misses and fills
--------------------

A miss allocates a miss status register for its page and sends a table
fetch, which reads the 64 B table line holding the page's 8 B entry. The
request waits in the replay queue, as does every later request to the same
page. When the entry returns it is written into the victim way at S3, and the
waiting requests re-enter at S1 ahead of new host requests. A register is freed only
by its fill. At the switch of its page, a register whose table fetch has not
yet entered the output queue withdraws it and fills from the new entry, and
one whose fetch is at memory fills only after the answer, so a register is
never freed while its fetch is at memory. The victim is an
invalid way if the set has one, and otherwise the way named by one
round-robin pointer that all sets share, which every fill of a page not
already cached advances. The way that holds the migrating page, found by tag
compare at S3, is never chosen, and the way after it is taken in its place.
The choice takes account of the write of the operation one stage ahead. A
valid victim that is mapped and uncompressed is offered to the heat unit as a
demotion candidate query.

3.5 Heat counters
-----------------

The heat unit holds 4,096 saturating 8-bit counters in 4 banks of 128 words of
8 counters. A page *p* (34 bits) maps to one counter by the hash below.

::

   h       = p[11:0] ^ p[23:12] ^ {2'b00, p[33:24]}
   bank    = h[1:0]
   word    = h[8:2]
   counter = h[11:9]

Each new host request increments its page's counter once, at its first pass
through S1. Replays do not count. Each bank has its own four-stage pipeline,
given below, and takes one operation per cycle, in the order increment, query,
sweep.

===== ==========================================================================================
Stage Contents
===== ==========================================================================================
1     Hash registered, read address driven to the bank.
2     Bank read, and the choice of bypass source.
3     Read data registered and modified.
4     Result registered. It is written to the bank at the next edge.
===== ==========================================================================================

A read and a write of one word at the same edge return the old word, so an
operation uses the youngest result of the three operations ahead of it on the
same word instead of the read data. One increment per cycle to one word is
sustained, and a counter saturates at 255. The new count is reported 4 cycles
after the increment is sent (``HEAT_LATENCY``). Increments never wait and are
never dropped, and the heat unit never stalls the host.

A demotion candidate query reads the count of a remap victim. Exactly one of
``query_done`` and ``query_dropped`` follows 4 cycles after it. A query is
dropped when an increment in the same cycle maps to the same bank, and while
the counters are cleared after a reset.

When decay is enabled and ``DECAY_PERIOD`` is not 0, a sweep starts every
``DECAY_PERIOD`` cycles and halves all 8 counters of every word. It visits up
to one word per bank per cycle, so a sweep takes at least 128 cycles. The
sweep skips a cycle on a bank that an increment or a query takes, or whose
next word has an operation in stages 1 to 4. A sweep that falls due while one
runs starts when that one ends, and at most one is kept waiting. Disabling
decay drops a waiting sweep and restarts the timer from 0, and a running sweep
finishes. An increment that overlaps the decay of its word is applied after
it, giving ``(old >> 1) + 1``. The result is ``(old + 1) >> 1`` only when the
increment finished before the sweep reached the word. After a core reset a
sweep clears all 4,096 counters, which takes 128 cycles.

4 Ordering rules
================

These rules hold at every instant and are what the protocol models check.

1. Requests to one 64 B line leave the block, to memory or to the page buffer,
   in the order the host gave them. A request that meets an outstanding miss
   or a waiting replay for its page joins the replay queue behind it. This
   includes a request that was already in S1 to S4 when the fill landed.
2. Replays of one page keep their order. Replays of different pages may pass
   each other.
3. A read of the page in migration is served from the page buffer once its
   line has arrived. A write to it merges into the buffer line once the line
   has arrived. A partial write is a read at one edge and the merged write at
   the next, with nothing between, because the buffer macros have no byte
   mask.
4. The redirect check at S3 and the engine never decide about one line in
   different cycles. The engine holds back any action on a line (its read from
   memory, its send to the compression engine, its write-out) while a host
   write to that line is in S3 to S6, and S3 counts an engine action in the
   same cycle as done. During a demotion, a write that waits in replay for its
   line also holds that line out of the compression stream until it has
   merged. A write that S3 already sends to replay without a buffer access
   (to a promotion's page B before it opens, or to a line reserved for its
   write-out) holds nothing. Section 5.7 bounds how long writes can hold one
   line.
5. A migration becomes active at one edge. Requests for its page that passed
   S3 before that edge leave ahead of the engine's first memory request,
   because host and engine requests share one in-order output queue behind
   the arbiter and the engine issues its first line read only 4 cycles after
   the slot starts, when those requests have been pushed.
6. The remap entry and the redirect slot switch at the same clock edge, at
   which the entry update writes the macros in S3. A request for that page in
   S2 or S4 at that edge goes to replay, and S1 is empty because the update
   owns the single macro port. Miss status registers of the page, and a fill
   of the page in S1 or S2, take the new entry, so an outstanding table fetch
   never installs the old one. The way that holds the migrating page is found
   by tag compare at S3 and is never chosen as a victim, so the switch writes
   the way that holds the page, or no way if the page is not cached.
7. Cached entries are write-through. Every entry change is also written to
   the DRAM table, ahead of any later fetch of that line, so an eviction never
   writes back.
8. A migration ends only when every read it sent has been answered and its
   release entries have been posted, and the next migration starts after
   that. A response of a cancelled or abandoned migration therefore never
   lands in the buffer of the next one, and two migrations never post release
   entries in one cycle.

5 Migration
===========

5.1 Selection
-------------

One migration runs at a time and uses both pages of the buffer. Page A is the
first pair of buffer macros (low and high half of each line) and page B the
second. Every memory response of a migration lands in the buffer, so no memory
response ever waits for the compression engine.

The engine takes its next migration in the order below.

1. The pending manual request (MIGRATE_HI). There is one, and a new write
   replaces it. It is taken only when the engine is idle and holds the
   destination and release space that the request needs.
2. A promotion needed by a host request to a compressed page, whatever the
   mode and the count, because that request can be served only after the
   promotion. The engine holds one such page at a time. Accesses to other
   compressed pages wait in replay, re-enter at the next start, stop or
   switch of a migration, and the first of them to reach S4 after the held
   page is cleared records its page.
3. In automatic mode (CTRL bit 0), a promotion candidate. A host access whose
   first lookup hits the cached entry of a compressed page, with a new count
   at least the hot threshold, adds the page. An access that misses adds
   none, and neither does an access to the migrating page.
4. In automatic mode, a demotion candidate. A remap victim that is mapped and
   uncompressed, is not the migrating page, and has a count under the cold
   threshold adds the page.

Each candidate list holds 4 pages. A page already in the list is not added
again, and a new page is dropped when the list is full. When the engine takes
a request it issues exactly one table fetch for the page's entry, and it drops
a request for a page in the wrong state: a demotion of a compressed or
unmapped page, or a promotion of an uncompressed one. An unmapped page
(``mapped`` = 0) therefore cannot be demoted. A dropped request takes nothing
from the free lists. A migration starts only with its destination popped from
its free list and its release queue entries reserved (two for a demotion, one
for a promotion), and only while ``cmp_abort`` is 0. A promotion that lacks a
frame or release space is held, and STATUS bit 2 shows it.

5.2 Demotion
------------

A demotion of page P from frame F into a 16-chunk run R reads the 64 lines of F
into page A and streams them to the compression engine in line order as they
arrive, two beats a line (line *l* is beats 2\ *l* and 2\ *l*\+1, low half
first). Every line is written into page A when its response is taken and read
back when its turn in the stream comes. The read-back of the next stream line
wins page A over a response, which then waits in the memory response input.
No line is sent directly from its response (section 5.8). The compressed beats are collected in page B, beat *k*
at macro address *k* >> 1 in the low or high macro by *k*\[0]. Beats past 128
are an overrun and make the result not fit. After ``cmp_rx_last`` the result
fits if ceil(beats/8) is at most CHUNK_LIMIT, read at that moment. If it
fits, the block writes the *n* = ceil(beats/8) chunks to R as 64 B lines
(the ceil(beats/2) lines at ``R*256 + j*64`` that hold output beats, and
not the rest of the last chunk), switches the entry, writes the table line
and releases F and the unused chunks. Bytes of the last chunk past the end of
the engine's output have no defined value. If it does not fit, the demotion is
abandoned and R is released.

While a demotion runs, every host write to P is written to F, so F stays
complete. A write also merges into page A if its line has arrived, and waits
in replay while its line's read is in flight, so page A never misses it. A
read of an arrived line is served from page A, and any other read is sent to
F. A write that waits in replay for its line holds that line out of the
compression stream until it has merged. A write to a line already sent to the
compression engine cancels the demotion, and the slot is deactivated at the
same edge. A cancel keeps feeding the engine to ``cmp_tx_last``, discards its
output to ``cmp_rx_last``, writes nothing to R and releases R. After the
cancel no further line read is issued, although a read already issued still
transfers. The rest of the stream is sent from page A without waiting for
lines, so the beats of lines that have not arrived carry undefined data. The
TRM Interface Specification, section 11.3, bounds the release of R.

Host writes can hold one line back from its read or its send for at most 32
cycles, after which the demotion is cancelled (section 5.7).

5.3 Promotion
-------------

A promotion of page P from run R of *n* chunks into frame F reads the 4\ *n*
lines of R into page A in order (*j* = 0 to 4\ *n*\-1), streams its 8\ *n*
beats for decompression, and collects the 128 output beats in page B. Each
line of page B is written out to F as soon as it is complete, so the
write-out overlaps the decompression, and the switch follows the last
write-out request. An output that ends inside a line (a failing output of an
odd number of beats) completes that line with zeros in its upper half, and
the line is written out to F like the others.

Page B serves the page only after the length check, which passes when
``cmp_rx_last`` has ended an output of exactly 128 beats. Until then every
read and write of P waits in replay, and no host write reaches page B or F.
The edge at which the check passes opens page B and wakes the waiting
requests, like the start or stop of a slot. From then on, reads of P are
served from page B, and writes merge into page B and also go to F with their
byte enables. A write to a line whose write-out has read page B but not yet
entered the output queue waits in replay until it has, so F receives the line
and then the write. Host writes can hold one line back from its write-out for
at most 32 cycles, after which later writes to that line wait in replay until
it has been written out (section 5.7).

An output of other than 128 beats fails the promotion. The entry is then left
unchanged, F is released and STATUS bit 6 is set at the edge at which the
length check fails. From that edge no line is read from page B for the
write-out, so lines that the write-out had not reached are not written to F.
Line reads and the stream end as after the cancel of a demotion (section
5.2). Page B never opened, so no host write is lost. The requests that waited
re-enter when the slot stops, find P still compressed, and request its
promotion again.

A completed promotion leaves bit 6 as it is. Only a register write of STATUS
with bit 6 at 1 or a core reset clears it. The TRM Interface Specification,
section 9.3, gives the edges, and the other clear of releases up to 1.2.

A run whose every decompression fails is therefore promoted again for as long
as accesses to P wait, and each attempt takes a frame and a release entry.
Those accesses fill the replay queue, so ``host_req_ready`` stays low until an
attempt succeeds or the core is reset. The block does not bound the retries.
Software must treat STATUS bit 6 as a data fault of the run (the compressed
page can't be read back) and recover by a core reset (section 2.4), which
clears the bit. Once it has handled the fault without a core reset, it clears
bit 6 by a write of STATUS with bit 6 at 1, so that the next failure is seen.

A host access to a compressed page cancels a running demotion that has not
begun writing its run, but only when a free frame and at least two free
release entries are available. The two entries that the demotion reserved
count as free, because the cancel posts one entry and the promotion needs
one. Otherwise the demotion goes on and the promotion follows it.

5.4 Switch
----------

The remap entry and the redirect slot change at one edge (rule 6). The table
write leaves S4 in the next cycle and enters the output queue. The release
entries of a completed migration (section 5.6) are posted only when both
halves of its table write, the request on ``mem_req`` and the data on
``mem_wr``, have transferred, in the one or two cycles after the later of the
two. MIGRATION_COUNT is incremented after the last of them. Software therefore
never sees a freed location that the table in DRAM may still name. A core
reset before both halves have transferred loses the release entries with the
queue, and a half that had transferred alone is dropped at the front end
(section 2.4), so the table keeps the old entry, whose location is still
complete. A migration whose cancel arrives before its entry update reaches S3
is abandoned.

5.5 Sharing the buffer and the memory channel
---------------------------------------------

A phase counter counts 0 to 3 while a slot is active. A host access to the
buffer for the migrating page reads the buffer only in S5 at phase 0, and a
merge writes it in S6 at phase 1. The engine is guaranteed phases 2 and 3,
and it takes every edge at phases 0 and 1 that no host access uses. During a
migration every replay issues so that it reaches S4 at phase 3. A request
that reaches S4 at another phase and needs the buffer goes to replay. Where
host and engine both have a memory request ready, the credit leaves the
engine every other slot (section 3.3). A page therefore migrates under full
host load, and the testbench reports the time with and without traffic.
A host access that has passed S4 keeps its S5 and S6 edges after the slot
clears, because host accesses take the buffer ahead of the engine at every
edge.

Lines for memory writes (run lines of a demotion, frame lines of a promotion)
leave page B through three engine line registers. A write-out reads page B at
one edge, and at the same edge its request, which carries the number of its
line register, is loaded into the engine request register, so it can enter
the output queue in the next cycle. Its line is captured into that register
at the next edge, while the macro output still holds it. The write-data
queue loads the line from the register that the request names. A line
register is free again in the cycle after the memory write-data register has
taken its line. A write-out reads page B only when a register is free or is
freed in that cycle, so with the write-data channel ready the engine writes
out one line per cycle.

5.6 Free lists and release queue
--------------------------------

Destinations come from two free lists in the register file, one of frames and
one of 16-chunk runs, each 8 deep, which software keeps filled. A finished
migration posts what it frees to the 8-entry release queue, which software
reads. The release entries that each outcome posts are listed below.

=============================== ==================================================================
Outcome                         Release entries
=============================== ==================================================================
Demotion done (*n* chunks)      old frame F (count 0), and chunks R+\ *n* to R+15 (count 16-\ *n*)
Demotion cancelled or abandoned the whole run R (count 16)
Promotion done                  the old run R (count *n*)
Promotion failed                the new frame F (count 0)
=============================== ==================================================================

A completed demotion posts the old frame first, then the unused chunks.

5.7 Writes that hold a line
---------------------------

Rule 4 lets a host write hold back the engine's action on its line, and writes
that keep arriving at one line could hold it for as long as they continue.
The engine therefore counts the held cycles of the line it is about to act on,
separately for each action below, and ends the hold when a count reaches 32.
The count of an action restarts at 0 when the engine takes that action on its
next line, and at the start of each migration.

=================== =====================================================================================
Action              Held cycle
=================== =====================================================================================
Line read           A cycle of a demotion in which line *l* is the next line to read from F, the start
(demotion)          wait is over, and a host write to *l* is in S3 to S6.

Send (demotion)     A cycle of a demotion in which line *l* is the next line of the stream, has arrived
                    in page A, and a host write to *l* is in S3 to S6.

Write-out           A cycle of a promotion in which line *l* is the next line to write out, is complete
(promotion)         in page B, page B is open, and a host write to *l* is in S3 to S6.
=================== =====================================================================================

A cycle counts as held whatever else may stop the action in that cycle, for
example a full transmit queue or a host access to the buffer. A write that
waits in replay still keeps its line out of the stream (rule 4), but its
waiting cycles are not counted, because the replay order and the line's
arrival, not the writes, set their number. The engine never takes an action
in a held cycle of it. In the 32nd held cycle of a demotion's line read or
send, the demotion is cancelled. This cancel needs no free frame or release
entry, and a demotion is cancelled at most once, by its first cause, with one
release entry and one count in MIGRATION_COUNT. It then feeds the engine to
``cmp_tx_last`` without issuing further line reads (section 5.2), the slot is
cleared at the third edge after that cycle, the page stays uncompressed with
every write in F, and R is released whole. In the 32nd held cycle of a
promotion's write-out of line *l*, line *l* is reserved for the write-out.
From the next cycle, S3 treats a write to *l* as one whose write-out has read
page B but not yet entered the output queue, so the write goes to replay and
no longer holds the line. The writes already in S3 to S6 pass within 4 cycles,
the write-out reads the line, and the replayed writes merge after it and go to
F. A promotion is never cancelled by writes, because the host accesses waiting
for it need it.

The limit of 32 cycles passes a few writes to one line, each of which holds it
for 4 cycles in S3 to S6. Writes to one line at the highest rate the credit
accepts (one request to the migrating page every other cycle) reach it. A
write to a line of page B merges only when it reaches S4 at phase 3, so after
the first of them has gone to replay such writes are taken once every 4
cycles, which still holds the line in every cycle. The
bound applies to each action and line on its own, so writes that stop just
short of it can delay a demotion by up to 2 x 31 held cycles per line (its
read and its send), and a promotion by up to 31 per line.

5.8 Cycle budget
----------------

The migration time is measured by the testbench's ``migrate_quiet`` run
(``FIGURE demotion_cycles`` and ``FIGURE promotion_cycles``) from the edge at
which the first line read of the migration transfers on ``mem_req`` to the
edge at which its table write transfers. The goal is at most 220 cycles for
each direction. The budget below uses the figures of that run's models, which
must not be changed to meet it.

======================= =============================================================================
Model figure            Value in ``migrate_quiet``
======================= =============================================================================
Memory request channel  ``mem_req_ready`` and ``mem_wr_ready`` high in every cycle, so one request and
                        one line of write data can transfer per cycle

Memory read latency     4 to 24 cycles, uniformly random for each read, from the edge at which the read
                        transfers to the edge at which its response is offered. ``mem_rsp_valid`` rises
                        at that edge at the earliest, so the response transfers at the next edge at the
                        earliest.

Memory response order   Responses of one line are offered in the order of their reads, and at most one
                        response transfers per cycle. Where several are offered, the one whose read
                        transferred first is sent with a chance of three in four, and otherwise one of
                        them at random with equal chance, drawn from the run's seed.

Compression engine      One input beat per cycle, output 3 cycles after the input beat that completes
                        it, at most one output beat per cycle, no gaps (TRM Interface Specification,
                        section 5.4)

Test page               Compresses from 128 beats to 48 (6 chunks, 24 run lines), and decompresses from
                        48 beats to 128
======================= =============================================================================

Each step of a migration needs the buffer edges, memory slots and engine
beats listed below. The page buffer macros are 1RW macros of 64 words of 256
bits, so each page (A in macros 0 and 1, B in macros 2 and 3) takes one read
or one write of a whole line per edge.

========================= ========= ================================================================
Step                      Cycles    Derivation
========================= ========= ================================================================
Demotion line reads       64        64 requests, one per memory slot, ahead of the stream

First beat on ``cmp_tx``  up to 29  read latency (at most 24), response register, page A write or
                                    direct send, transmit queue and output register (5)

Compress stream           128       128 beats at one per cycle. Page A takes 64 writes and up to 64
                                    reads, two edges per line at the stream's rate of one line per
                                    two cycles, so a line sent directly from its response saves the
                                    read edge.

Engine tail               9         model latency of 3 cycles and the 6 beats of the last 16-beat
                                    group

Length check              2         last output beat through the receive queue to the start of the
                                    run write

Run write                 27        24 lines, one per cycle through three line registers, and 3
                                    cycles from the page B read to ``mem_req``

Switch                    7         entry update through S1 to S3, table write through S4, the
                                    output queue and the output register

Demotion in all           up to 202 goal 220
------------------------- --------- ----------------------------------------------------------------
Promotion line reads      24        24 requests, one per memory slot

First beat on ``cmp_tx``  up to 29  as for a demotion

First output beat         4         the group header and the first literal, and the model latency of
                                    3 cycles

Decompress output         128       128 beats at one per cycle. The input of 48 beats is faster, so
                                    the output sets the rate. Page B takes 64 writes (one per beat
                                    pair) and 64 write-out reads, every one of its edges at one line
                                    per two cycles.

Last write-out            5         last line complete in page B, its read, request register and
                                    output register

Switch                    7         as for a demotion

Promotion in all          up to 172 goal 220
========================= ========= ================================================================

The migration of the frozen RTL took 291 cycles (demotion) and 379 cycles
(promotion). Its write-out held one line register until the memory write-data
register had taken the line, which allowed one line every 5 cycles. The run
write of a demotion took 120 cycles, and the promotion's write-out of 64 lines
fell behind the engine's output and took 320 cycles. Three engine line
registers, with the request entering the output queue one cycle after the page
B read (section 5.5), bring the write-out to one line per cycle. The
``migrate_quiet`` and ``migrate_loaded`` runs then give the figures below.

=================== ========== =========
Figure              Before     Now
=================== ========== =========
Demotion, quiet     291        198
Promotion, quiet    379        167
=================== ========== =========

The quiet figures meet the goal, so the other changes that the budget allows
were not made. A direct send of a line that arrives when it is next in the
stream would save a page A edge per line, which matters only under host
load, where the engine has two page A edges in four. The engine already takes
every buffer edge that no host access uses (section 5.5).

The budget counts responses in the order of their reads, so it is an estimate
for a front end that reorders them. In the ``migrate_quiet`` run a third
demotion has line *k* answered 24 - *k* cycles after its read (*k* = 0 to 20),
so the first 21 lines are offered together. In this demotion alone the memory
sends them newest read first, so line 0 transfers last. Line 0 is then
answered 45 cycles and the first beat sent 50 cycles after the first line
read, and the demotion takes 221 cycles, one more than the goal.

The start wait of rule 5 is kept. It lies before the first line read, so it
adds 4 cycles to every migration but none to the measured time, and the
protocol models' finding that rule 4 makes it redundant has not been checked
against the RTL's arbiter.

The same goal applies under full host load. The ``migrate_loaded`` run
measures it (``FIGURE migration_loaded_cycles``, the worst of four demotions
and four promotions) with the memory, engine and test page of
``migrate_quiet`` and the host load below. The sign-off runs it with one seed,
seed 1, which is the testbench's default. Reads make the worst mix,
because their answers share the memory response channel with the demotion's
line reads.

======================= =============================================================================
Load figure             Value in ``migrate_loaded``
======================= =============================================================================
Rate                    one host request offered in every cycle, from the migration request until the
                        table write has transferred

Pages                   12 cached, uncompressed host pages, never the migrating page

Mix                     reads of random lines, ``host_rsp_ready`` high in every cycle
======================= =============================================================================

Revision 3 takes 251 cycles for a demotion and 181 for a promotion under this
load, the worst of the ``migrate_loaded`` run with one seed, seed 1 (run 51),
so the goal is missed by 31 cycles. Against the quiet demotion, the engine's
64 line reads and 24 run writes take every other memory request slot (section
5.5), which adds about 63 and 23 cycles, and its line answers wait 10 to 16
cycles each behind host read answers, which pauses the stream. A priority for
the engine's requests while a migration runs would take the time to about 200
to 210 cycles by estimate, but it would hold the host for about 64 cycles at a
time and change the sharing rule of section 5.5 (TRM Design Review, R10), and
it has not been made.

6 Memories
==========

The block holds exactly 16 macros from the ASAP7 platform. Their footprints
are taken from the LEF views and total 11,657 um\ :sup:`2`. The table below
lists them.

============= ====================== ============ ===== =============== ================================= =====
Role          Macro                  Size (um)    Count Footprint (um2) Instances                         Ports
============= ====================== ============ ===== =============== ================================= =====
Remap tags    ``fakeram7_256x34``    8.93 x 42.0  4     1,500.2         ``u_remap.u_tag_way0`` to         1RW
                                                                        ``u_tag_way3``

Remap entries ``fakeram_256x64``     16.72 x 42.0 4     2,809.0         ``u_remap.u_entry_way0`` to       1RW
                                                                        ``u_entry_way3``

Heat counters ``fakeregfile_128x64`` 8.36 x 33.6  4     1,123.6         ``u_heat.u_bank0`` to ``u_bank3`` 1R1W

Page buffer   ``fakeram7_64x256``    33.25 x 46.8 4     6,224.4         ``u_migrate.u_buf_a_lo``,         1RW
                                                                        ``u_buf_a_hi``, ``u_buf_b_lo``,
                                                                        ``u_buf_b_hi``

Total                                             16    11,657.2
============= ====================== ============ ===== =============== ================================= =====

The tag word holds a valid bit in bit 33, the page tag (``addr[45:20]``) in bits
32 to 7, and zeros below. The entry word is the 64-bit remap entry of the TRM
Interface Specification, section 8.2. The heat banks hold 8 counters a word and
write them through the bit mask. Every macro pin is on M4 at the macro's left
edge, and the macros block M1 to M4 only.

The macros have one typical Liberty view each (clock to output 218 ps, setup
and hold 50 ps), which timing derates by 10%. Timing figures that rest on
them are estimates. Simulation uses the project's own macro models, which have
the LEF's pin names. On an edge with the chip enable set they write the word
if the write enable is set and return the old word (read before write). The
register file model writes only the bits with the mask set and returns the old
word when a read and a write of one address share an edge.

7 Floorplan
===========

7.1 Outline
-----------

The core is a rectangle 1.25 times as tall as it is wide. Its area is set for
54% utilization by the standard cells, scan flops included, and the macro LEF
footprints together.

::

   core area = (standard-cell area + 11,657 um2) / 0.54
   width     = sqrt(core area / 1.25)
   height    = 1.25 * width

The first estimate of the standard-cell area was 12,000 um\ :sup:`2` (48,000
cells at about 0.25 um\ :sup:`2` each). The trial synthesis at ``REPLAY_DEPTH``
= 12 (section 11) replaced it with 12,100.6 um\ :sup:`2`, every flop counted as
its scan twin. The outline is derived again from the frozen RTL's synthesized
netlist (``REPLAY_DEPTH`` = 8, 53,204 cells), which gives 10,901.0
um\ :sup:`2`. The width and height are rounded to the placement grid of
0.432 um by 2.16 um, keeping the aspect ratio within 0.5% and the area nearest
the target. The core lies 2.16 um inside the die on every side. The sizes are
listed below.

=============== ==================== ============ =============== ========== =========== ===========
Basis           Standard cells (um2) Macros (um2) Core area (um2) Width (um) Height (um) Utilization
=============== ==================== ============ =============== ========== =========== ===========
First estimate  12,000               11,657       43,810          187.2      234.0       54%
Trial synthesis 12,100.6             11,657.2     43,996          187.6      234.5       54%
Frozen RTL      10,901.0             11,657.2     41,774          182.8      228.5       54%
On the grid     10,901.0             11,657.2     41,740.3        182.304    228.960     54.04%
=============== ==================== ============ =============== ========== =========== ===========

The core on the grid has an aspect ratio of 1.256, and the die is 186.624 um
by 233.280 um (43,535.6 um\ :sup:`2`), within the die area goal of 43,536
um\ :sup:`2` of the limits. The outline is frozen at this core (``FLOORPLAN_CORE_SIZE``),
and the flow only reports the size that it derives from the netlist beside
it. Revision 2's netlist (53,458 cells, 10,911.1 um\ :sup:`2`) derives a core
one site column wider, 182.736 um, which would have moved pins and macros
and broken the die area goal of 43,536 um\ :sup:`2` (run 24).

7.2 Macro placement
-------------------

The 512-bit host and memory buses cross the block from west to east through a
middle band, so the macros sit along the north and south edges. ASAP7 macro
pins are all on the left edge of the macro. In the remap ways each tag macro is
mirrored to face its entry macro across the way's compare channel. The heat
and buffer macros are not mirrored, so every one of their pin edges faces west.
The placement is given below, with *x* and *y* the lower-left corner of each
group in core coordinates.

=========== ============== ============ =========== ================================================
Group       Macros         Size (um)    x, y (um)   Arrangement
=========== ============== ============ =========== ================================================
Remap row   4 tag, 4 entry 151.9 x 42.0 15.1, 0.0   Along the south edge in way order. In each way
                                                    the tag macro is mirrored (pins east) and faces
                                                    its entry macro (pins west) across an 8 um
                                                    channel that holds the way's compare. Ways 0
                                                    and 1, and ways 2 and 3, abut on their pinless
                                                    sides. A 17.4 um gap between ways 1 and 2
                                                    carries the clock and register port entry.

Page buffer 4 buffer       97.2 x 96.5  69.6, 131.8 A 2 x 2 cluster north of centre toward the east,
                                                    below the compression engine pins. Page A is
                                                    the upper row and page B the lower, with the
                                                    low halves in the left column. The left column
                                                    faces the logic to its west, and the right
                                                    column faces a 30 um channel of its own.

Heat banks  4 regfile      33.0 x 70.3  15.1, 157.7 A 2 x 2 cluster in the north-west, banks 0 and 1
                                                    in the upper row. Both columns are mirrored and
                                                    face east. The left column stands at the west
                                                    keep-out and faces the 16 um channel between
                                                    the columns, and the right column faces the
                                                    19.6 um gap west of the page buffer.
=========== ============== ============ =========== ================================================

The first floorplan mirrored the low halves of the buffer and the west column of the heat
banks, so that two pin edges shared each channel. In the routing trial (run
record "Run 02", section 3) that left 762 pin-access violations, 620 of them on
M4, because two facing buffer edges of 522 pins in 46.8 um put two pins on
most M4 tracks of the channel. No pin edge of these clusters now faces
another.

7.3 Sizes and margins
---------------------

The margins and channels are derived from what they must hold, as shown below.

============================ =======================================================================
Size                         Derivation
============================ =======================================================================
West and east margins, 15 um No macro comes within 15 um of the west or east edge. Each edge holds
                             about 1,175 port registers, 428 um2 of scan flops, which fill about 3
                             um of the 229 um edge at 60% density. The rest holds the buffer trees
                             of the ready inputs and the pin escape, and keeps each port register
                             within a short wire of its pin.

Remap way channel, 8 um      Holds one way's 34-bit tag compare and entry-select registers, about
                             200 cells beside 42 um of macro edge.

Centre gap, 17.4 um          The rest of the 182.3 um width after the two 15 um margins and the four
                             ways of 33.65 um, after rounding each macro to the site grid. It must
                             hold the 10 um clock and register port entry and the 2 um row halo on
                             each side (14 um), which the floorplan script checks. This is the
                             tightest fit of the floorplan: a core 3.4 um narrower would not hold
                             the entry.

Buffer channel, 30 um        Holds the read-data and write-data registers of the two high-half
                             macros (about 1,040 bits, 380 um2) and the 520 compression port
                             registers (190 um2). About 570 um2 at 50% density takes 12 um of the
                             96.5 um height. The other 18 um is left for the escape of the 1,044
                             pins on one edge, whose wires turn onto M5 and M6 to leave the channel.

Heat channels, 16 um         Each holds the read, write and bypass registers of the two banks whose
                             pins face it, about 200 um2 at 60% density over the 70.3 um height,
                             which takes 5 um. The rest is the escape of the 422 pins on its edge.

Middle band, 89.8 um         Between the remap row (top at 42.0 um) and the buffer cluster (bottom
                             at 131.8 um). At least 1,100 data bits cross it from west to east (576
                             of host write data and byte enables, 529 of memory response). The band
                             offers about 2,000 M4 tracks and 1,500 M6 tracks, so these use about a
                             third of its horizontal capacity.

North and south edges        The remap row stands on the south core edge, and the north clusters
                             end less than 1 um below the north core edge, on the row grid. The
                             core itself lies 2.16 um inside the die.
============================ =======================================================================

Rows in the 8 um way channels are shorter than the usual tap spacing, so the
floorplan checks that each such row holds a tap cell and adds one where the
tap step left none.

7.4 Pins
--------

Pins are placed by edge, as listed below.

===== ==================================== ===== ===========================================
Edge  Interfaces                           Pins  Layers
===== ==================================== ===== ===========================================
West  host request, write data, read       1,174 M4 and M6, alternating over the full height
      response

East  memory request, write data, read     1,176 M4 and M6, alternating over the full height
      response

North compression engine and ``cmp_abort`` 520   M5 and M7, above the buffer cluster

South register port, clocks, resets, scan  154   M5, centred on the centre gap
===== ==================================== ===== ===========================================

On the west and east edges each layer carries about 590 pins over 235 um, one
every 0.4 um, which is every eighth M4 track and every sixth M6 track. The
macros block only M1 to M4, so wires may cross them on M5 and M7 (vertical) and
on M6 (horizontal). Signals use M1 to M7. M8 and M9 belong to the chip's grid.

Cells stay out of an 8 um strip in front of each page buffer pin edge, so
that the 522 pin wires of an edge can leave it on M2 to M4 before they meet
cell pins. The strip was 6 um up to release 1.1; with the spare cells of
section 7.5 the global route overflow in front of both buffer columns rose
from 41 to 78 tracks, and the 8 um strip brought it to 33 (run 16).

7.5 Spare cells
---------------

The block carries spare cells for metal-only ECOs (section 14.3). They are
placed in identical clusters on a regular grid, fixed after the tap cells and
before the logic is placed, with every input tied by the cluster's own tie
cells and every output open. Spare cells are in no scan chain, and the scan
check counts them apart (section 10).

The kinds follow what a metal-only fix of this RTL needs. Control fixes in
the migration engine, the credit and the redirect decision are mostly an
extra term in an enable or a select, a changed compare bit or one more state
bit. Each cluster therefore holds the cells listed below. The kit has no 2:1
mux cell, so AO22 with an inverter on the select stands in for one, and XOR2
with an inverter gives XNOR2.

========================= ===== ========== ==================================================
Cell                      Count Threshold  Use in a fix
========================= ===== ========== ==================================================
DFFHQNx1                  2     RVT        a state or pipeline bit; clock from a nearby leaf
INVx2                     4     LVT        polarity, select inversion, XNOR from XOR2
NAND2x1, NOR2x1           2, 2  LVT        an extra term in an enable or a valid
AOI21x1, OAI21x1          1, 1  LVT        gating a term with an override
AOI22x1, OAI22x1          1, 1  LVT        two-term selects and compares
AO22x1                    2     LVT        2:1 mux with an INVx2 on the select
XOR2x1                    2     LVT        compare bits, parity, toggles
BUFx4                     2     LVT        repeating a moved signal, hold delay
TIEHIx1, TIELOx1          1, 1  RVT        the ties of the cluster's inputs
Cluster                   22               2.595 um2 on two rows, 4.9 um wide
========================= ===== ========== ==================================================

The flops are RVT like every flop of the block. The gates are LVT, the faster
of the two logic flavours that the block uses, because a fix has to fit into
paths that already meet timing. Each tie cell drives about half of the
cluster's inputs. The flops' clock pins are tied low as well: a metal-only
fix takes a spare flop's clock from the nearest leaf net of the register tree
of the unit whose registers it joins, so that it is gated with them.

The spacing follows from how far a fix can reach at 800 MHz. A spare gate
*d* um from the net that it changes adds two wires of *d* um, one to the gate
and one back. At the slow corner an LVT gate of drive 1 takes about 25 ps
(NAND2x1 at 20 ps input slew and 3 fF), and its output resistance of about
5.1 kOhm charges 0.173 fF per um of wire, which adds 0.9 ps per um through
each of the two drivers. The wire's own resistance (32 Ohm per um) adds
0.0028 *d*\ :sup:`2` ps per wire. The added delay is therefore about
25 + 1.76 *d* + 0.0056 *d*\ :sup:`2` ps, which is 53 ps at 15 um, 62 ps at
20 um and 83 ps at 30 um. In the layout of run 16, 2 of the 58,061 register
data pins have less than 60 ps of setup slack at the slow corner, 123 less
than 100 ps and 759 less than 150 ps, so a fix 15 um from its cluster fits
into all but the few tightest paths, and these need a nearer cluster or the
placement-frozen form of section 14.3.

A grid of pitch *p* puts every point of a grid square within *p* um
(Manhattan) of the square's centre, so the pitch is 15 um. Each cluster aims at
the centre of its square and may move a quarter of the pitch to find two free
rows. Two areas get no cluster: the outline of each macro group, in which
macros stand less than 31 um apart, since its channels carry their planned
logic and pin escapes (section 7.3), and 12 um around the core centre, where
the unit clock gates form the root of the tree (section 8.1). A first grid of
20 um without these areas put a cluster on the unit gate row and in the way
channels, and in that layout four SRAM clock pins lay outside their window
at the fast corner and the setup slack fell by 19 ps (run 16).

The layout of release 1.2 (run 16) holds 88 clusters, 1,936 cells and
228.4 um\ :sup:`2`, which is 1.7% of the 13,235 um\ :sup:`2` of standard cells
in the final layout. Of the standard cells, 74% lie within 15 um of a
cluster's centre, 86% within 30 um and 89% within 40 um. The others stand in
the macro groups (the way compare channels, the heat channels and the buffer
channel), up to 80 um from a cluster, where a fix costs up to about 200 ps
and the placement-frozen form is the better choice.

The usual start is 1 to 2% of the standard-cell area, and the figure above
lies inside it. The places of every spare cell are listed in the hand-off
views (section 9.1), and the integration datasheet gives the grid.

8 Clocking
==========

8.1 Tree structure
------------------

The clock enters at the south centre. A trunk on M6 and M7 with large buffers
carries it about 114 um to the root at the core centre. One clock gate for each
unit sits near the root, and register banks below it are gated by their
enables. An idle block therefore stops its clock at the unit gates, which the
idle power limit of 15% of full load needs. Synthesis infers one bank gate for
each load enable (2,668 at the frozen RTL), so a flop's clock passes the unit
gate and at most one bank gate. The bank gates are upsized from ICGx1 to ICGx2
before the tree is built, so that each drives its flops without a buffer of
its own. The clock gates take ``scan_en`` as their test enable. The
register port synchronizers run on the ungated clocks, so a request that
arrives while a unit is idle is still seen.

At idle only the tree from the port to the unit gates, to the bank gates on
the port's own net and to the ungated flops still toggles. From release 1.4
on, its leaf buffers are downsized from BUFx12f to BUFx8 once the tree is
built, which takes the idle standard-cell power from 1.410 to 1.336 mW
(runs 39 to 47). Its upper levels keep their cells, because smaller ones
there delayed the latest flop beyond the insertion delay target.

8.2 Insertion delay
-------------------

The insertion delay is budgeted by level below. The farthest sink is about
206 um from the root (91.2 um across and 114.5 um down).

============ =========== ===================================================
Level        Budget (ps) Contents
============ =========== ===================================================
Trunk        60          south centre to the root, about 114 um on M6 and M7
Distribution 150         root to the branch points of each region
Clock gates  60          the unit gate and a bank gate
Leaves       40          last buffer level to the flops and macro clock pins
Total        310         limit 350, margin 40
============ =========== ===================================================

The routed block of run 11 (frozen RTL) has 337.9 ps of insertion delay at the
slow corner and 208.0 ps at the fast corner, at its latest flop, and 62.2 ps
and 38.7 ps of skew over flops and SRAM clock pins. With the output queue
fix (run 14) these are 341.1 ps and 211.3 ps, and 70.7 ps and 41.6 ps. The
layout of release 1.2 with its spare cells (run 16) has 325.1 ps and 202.6
ps, and 65.1 ps and 40.6 ps.

The clock path report (``scripts/clock_path_report.tcl``) lists the stages
from the port to the latest sink. In run 16 that sink is a remap register
(``u_remap.s4_entry_word_q``), whose clock passes the stages below at the
slow corner. The wire delay of a stage is that of the net into it.

===== ================================ ======== ======== ======= =====
Level Cell                             Wire     Cell     Arrival Loads
                                       (ps)     (ps)     (ps)
===== ================================ ======== ======== ======= =====
1     root buffer, BUFx12f             6.3      23.2     29.5    1
2     trunk buffer, BUFx12f            13.8     33.0     76.3    6
3     unit gate, ICGx4                 1.8      26.7     104.8   1
4     unit tree, BUFx12f               0.3      21.7     126.8   1
5     unit tree, BUFx16f               11.9     36.4     175.0   4
6     unit tree, BUFx12f               8.9      37.1     221.0   8
7     bank gate, ICGx2                 17.0     29.7     267.7   1
8     bank tree, BUFx12f               0.3      27.1     295.0   4
9     bank tree, BUFx6f                6.6      23.3     324.9   2
Sink  ``CLK`` of the register          0.2               325.1
===== ================================ ======== ======== ======= =====

Cell delay makes 258.2 ps of the 325.1 ps (79%), and wire 66.9 ps. The two
clock gates in series take 56.4 ps, and each buffer level 21 to 37 ps. The
largest bank gates drive more flops than one leaf holds, so the tree builder
puts two buffer levels below them, and their flops are the latest sinks. At
the fast corner the same path gives 202.6 ps, of which 138.0 ps is cell
delay. A tree without the weakest buffer (BUFx4) was tried on run 16, to
shorten the leaf levels: the builder then used more levels above the gates,
and the insertion delay rose to 354.1 ps with 73.4 ps of skew, so the buffer
list stays as it is.

8.3 Skew and the SRAM clock offset
----------------------------------

The SRAM clock pins hang on the register tree of their own unit, not on a
separate macro tree. The offset of an SRAM clock pin is the mean clock arrival
at the flops that drive its inputs less the arrival at the pin, so a positive
offset clocks the macro early. Skew must stay within 80 ps over all flops and
SRAM clock pins of ``clk``, offset included. The flop-to-flop skew is aimed at
40 ps, and the tree builder is asked for 25 ps, because the flops spread
further once the tree is routed.

The window of the offset follows from the macro's timing arcs and the flops
beside it. The fakeram views give 218 ps from clock to output and 50 ps of
setup and hold, which timing derates by 10%. The scan flop (SDFHx1) gives at
least 67 ps from clock to output at the slow corner and 33 ps at the fast
corner, at its smallest load and with the 5% early derate. Hold uncertainty
is 8 ps and setup uncertainty 35 ps. Each bound on the offset is listed
below, with *L* the latest flop arrival of ``clk`` less the mean arrival of
the flops that drive the macro.

=============================== ============================================ ========== ==========
Bound                           Arc and adjoining path                       Slow       Fast
=============================== ============================================ ========== ==========
Macro input hold, no delay      data must arrive 55 + 8 ps after the macro   at least   at least
cells                           clock, and the flop gives 67 or 33 ps        -4 ps      30 ps

Read data hold at the capturing read data leaves 196 ps (218 x 0.9) after    at most    at most
flops                           the macro clock, flop hold up to 6 ps        182 ps     182 ps

Read data setup                 read data leaves 240 ps (218 x 1.1) after    above the  above the
                                the macro clock, and the read paths keep     slack      slack
                                their slack at an offset of 0

Macro input setup               55 ps of setup and 35 ps of uncertainty      not        not
                                against paths of one register stage          binding    binding

Skew over flops and SRAM clock  80 ps                                        at most    at most
pins                                                                         80 - *L*   80 - *L*
=============================== ============================================ ========== ==========

The binding bounds are hold at the fast corner from below and skew from
above. The offset is made of buffer and wire delay, which at the fast corner
is about 0.6 of its slow value. An offset of 30 ps at the fast corner
therefore needs about 50 ps at the slow corner, where *L* reaches 30 to 45 ps
on the routed trials, so the skew limit would be missed.
The planned window of 20 to 40 ps at both corners can not be met by one tree
either: run 08 lay outside it at 8 of 20 pins at the slow corner and 16 at the
fast corner.

The offset must therefore be at least 0 ps and at most 80 ps less *L*, at both
corners. At an offset of 0 the data must arrive 63 ps after the macro clock.
The flop alone gives that at the slow corner, and at the fast corner the hold
repair adds at most 30 ps (63 - 33) on a path from a flop of mean arrival.
The sign-off's hold check covers every path into the macros, and the hold
buffers stay under 10% of cell area. The tree stage aims each pin at 33 ps on
placement parasitics, about the middle of the slow corner's window, because
routing moved the pins by up to 15 ps. On the frozen RTL (run 11) the offsets
are 14.8 to 49.8 ps at the slow corner and 2.5 to 28.0 ps at the fast corner,
with the output queue fix (run 14) 10.4 to 48.2 ps and 5.0 to 26.6 ps, and
with the spare cells (run 16) 13.8 to 50.6 ps and 6.2 to 30.7 ps, all within
the window. The SRAM clock check (``make check-sram-clock``)
holds every pin to the window at both corners, and its report of the
insertion delay at every SRAM clock pin against the flops it exchanges data
with is part of the hand-off. ``reg_clk`` has its own small tree under the
same limits.

8.4 Threshold voltages
----------------------

Flops are RVT. Logic uses LVT and RVT, and clock buffers may be LVT. SLVT is
used only where timing repair needs it, at most 25% of cells. Hold buffers
must stay under 10% of cell area.

9 Power grid
============

The block's grid has M1 and M2 rails along the rows, M5 and M6 straps, and M7
straps that are the block's supply pins. The chip's M8 grid drops onto the M7
straps. Each macro's M4 supply pins are joined by M5 straps over the macro.
M6 is the only layer that carries wires from west to east over a macro, so
over the page buffer the M6 straps run every 21.6 um instead of 5.4 um. The
two pairs over each buffer macro lie 15.12 and 36.72 um above its lower edge,
between its read data, write data and address pins, because the pin rows
carry the most M6 wires (run 10).
Static IR drop must stay within 3% of the supply per rail, with 2 mW in each
SRAM macro (32 mW for the 16). The analysis feeds the grid at the points where
the chip grid meets the M7 pins, so the limit covers the block's own drop and
the chip top level accounts for the drop above it.

The chip's M8 grid is taken to cross the block with one VDD and one VSS strap,
1.6 um wide, every 43.2 um, and the block is placed on that grid. Integration
rule: six strap pairs are centred on the block's height, on the 2.16 um row
grid, with the VSS straps 2.16 um above the VDD straps. On the frozen die
(233.28 um tall) the VDD straps cross the block at y = 8.64 + 43.2k um (k = 0
to 5), which gives 102 feed points on the 17 M7 pins of each net. A
grid that puts its last strap 43 um from an edge leaves the macros along that
edge fed from one side only (run 06). The feed points
are generated from the floorplan (``make feed-points``) into the sign-off
configuration.

9.1 Hand-off views
------------------

``make views`` writes the views below from the final layout (section 14.1).
Each Liberty model is written with its corner alone loaded, and without the
input drivers of the functional constraints, since the chip top level times
its own drivers. The SRAM views are typical only, so every model arc that
passes through an SRAM is an estimate.

===================== ============================= ==========================================
View                  File                          Content
===================== ============================= ==========================================
Layout                ``trm.gds``                   merged GDS, SRAM cells empty (no layout)

Abstract              ``trm.lef``                   pins and obstructions up to M7

Timing models         ``trm_slow.lib``,             clocks ``clk`` and ``reg_clk``, functional
                      ``trm_typical.lib``,          mode, extracted parasitics
                      ``trm_fast.lib``

Netlist               ``trm.v``                     without fill and tap cells

Parasitics            ``trm.spef``                  one extraction, which serves every corner

Constraints           ``trm_func.sdc``,             functional mode as applied, and the shift
                      ``trm_shift.sdc``             mode's source

SRAM clock reports    ``trm_sram_clock_slow.rpt``,  insertion delay at every SRAM clock pin
                      ``trm_sram_clock_fast.rpt``   against the flops it exchanges data with

Spare cells           ``trm_spare_cells.txt``       name, cell, place and orientation of each
                                                    spare cell
===================== ============================= ==========================================

The abstract, the timing models, the constraints, the SRAM clock reports and
the spare cell list of the release are kept under version control in
``views/``, each with a note in its first lines that ``make views`` made it.
``make views-commit`` renews them from a build, and the sign-off's
``rebuilt`` check compares each with the one just built, so every later
sign-off shows that chip integration still has the views of the layout that
it signs off. GDS, netlist and SPEF stay in the build.

10 Test
=======

Every flop except the synchronizer flops and the spare flops of section 7.5
is a scan flop. The spare flops have their inputs tied and stay out of the
chains, and the scan check lists them apart from the chains. The scan flops are
swapped in after the floorplan and stitched into 32 chains by location after
the first global placement, so that the scan inputs are constrained from the
start. Chain 31 holds the ``reg_clk`` domain and chains 0 to 30 the ``clk``
domain, so no chain crosses clocks. No chain ends on a synchronizer's first
stage. Chains 0 to 30 are balanced to within one flop. At ``REPLAY_DEPTH`` = 8
the block has 18,592 scan flops, so chains 0 to 30 hold 597 or 598 flops each
and chain 31 holds 82.

From release 1.4 on, the chains are stitched again once the clock tree is
built, in the order of clock arrival. The ``clk`` flops are laid on a
serpentine path through bands 18 um tall, the path is cut into 31 chains, and
each chain into segments of about 150 flops. Within a segment the flops run
from later to earlier clock arrival, in steps of 4 ps at the slow corner, and
by nearest neighbour within a step. A shift path then launches no earlier than
it captures, except where one segment hands over to the next, so shift paths
meet hold without buffers at most links. The flop-to-flop wire of the chains is
33,472 um (run 48; 32,777 um in run 32), against 27,186 um for the chains of
release 1.2, which ran by location alone (run 23).
``scan_in[31:0]`` is unused and ``scan_out[31:0]`` is driven 0 in the RTL, and
both are connected when the chains are stitched. Shift runs at 100 MHz on both
clocks. ``scan_en`` gets its own buffer tree.

11 Budgets
==========

Each interface's external delay leaves the rest of the cycle, less 35 ps of
setup uncertainty, for the port register and its wire. The path inside the
block is then derated by 5% OCV, which gives the usable delay. Port budgets
count from the mean clock arrival at the port registers, so the insertion
delay cancels and only a port register's own skew counts against it. The
budgets are given below.

================== =========== =================== =========================== =====================
Interface          Clock       External delay (ps) Left after uncertainty (ps) Usable at 5% OCV (ps)
================== =========== =================== =========================== =====================
Host               ``clk``     500                 715                         681
Memory             ``clk``     680                 535                         510
Compression engine ``clk``     560                 655                         624
Register port      ``reg_clk`` 4,000               5,965                       5,681
================== =========== =================== =========================== =====================

Every input is registered at its edge, and every output leaves from a
register with at most one buffer between the register and its pin. A ready
input (``mem_req_ready``, ``mem_wr_ready``, ``host_rsp_ready``,
``cmp_tx_ready`` and the like) enables only the one output register bank
beside its pins, up to about 600 flops for the write data, through a buffer
tree. That tree and the flop's setup must fit the usable delay of its
interface, 510 ps on the memory side. No valid output depends on any ready
input, so no path runs from an input pin to an output pin.

The replay queue depth is the size parameter, accepted from 8 to 24. It was
to be set after the trial synthesis to bring the cell count nearest 48,000
while the testbench passes. The first synthesis at depth 16, with no inferred
clock gates, gave 118,789 cells, 31,147 registers and 17,333 um\ :sup:`2` of
standard cells, because every register with a load enable became a flop, an
inverter and a multiplexer. Clock gates are now inferred for those banks. The
figures by depth are given below. The area includes 11,384 um\ :sup:`2` of
macro Liberty area, and the testbench column covers every run at that depth.

=================== ======== ========= ========== ======== =================================
Depth               Cells    Registers Area (um2) Hit GB/s Testbench
=================== ======== ========= ========== ======== =================================
16, no clock gates  98,415   23,519    25,572     51.20    every run passes
16                  66,572   23,519    23,553     51.20    every run passes
12                  58,761   20,535    21,988     51.20    every run passes
10                  n/a      n/a       n/a        51.20    ``random`` seed 1 deadlocks
8                   51,246   17,549    20,483     47.24    ``workload`` short, ``reset_core``
                                                           fails
=================== ======== ========= ========== ======== =================================

Depth 10 was simulated but not synthesized. ``REPLAY_DEPTH`` was set to 12,
the smallest depth at which every run passed and hits reached 51.2 GB/s, with
6 miss status registers. The table was then taken at the RTL before freeze.
The freeze fixed the faults behind the depth 10 deadlock (a stale promotion
demand, and a cancel ignored while the entry update was in flight, which also
failed seeds at 12 and 16) and the credit count that held depth 8 to
47.24 GB/s. At the frozen RTL, depth 8 gives 51,418 cells and 51.20 GB/s,
depth 12 gives 58,578 cells, and every run passes at 10, 12 and 16. At 8 the
``reset_core`` run failed, because it queued eight misses, which filled all
eight entries, before the hit that it expected to be taken. The run now reads
the depth at the host port and holds four misses fewer than the depth. Every
run then passes at 8, 10, 12, 16 and 24 (run 09), and ``REPLAY_DEPTH`` is 8,
the accepted depth nearest the planned 48,000 cells. At depth 8 synthesis
gives 51,418 cells and 17,549 registers, hits reach 51.20 GB/s and the hit
latency is 6 cycles. The placed block of run 03, at depth 12 and 1.25 ns,
shows a setup WNS of +40.7 ps and a TNS of 0 at the slow corner, an
estimate with ideal clocks.

The held-line bound of section 5.7 and the three engine line registers of
section 5.5 came after that freeze. With them, synthesis gives 53,204 cells
and 18,599 registers at depth 8, and 60,726 cells and 21,585 registers at
depth 12. The second RTL freeze keeps depth 8, and 53,204 cells is the
planned size.

12 Verification
===============

12.1 Models
-----------

This specification and a SystemVerilog reference model come before the RTL.
Two Murphi models (``make model``) check the ordering rules of section 4 for
ownership, data, order and deadlock. The first works at the level of messages
(host requests, table fetch, replay, migration, switch and reset epoch), and a
message that a state does not expect is an error. The second steps the
pipeline S0 to S5 cycle by cycle with the replay queue, the miss status
registers and the migration slot, and only the stalls and bypasses stated
here. Each runs in under five minutes. The decisions the models rest on, their
findings and the testbench tests made from them are given in TRM Protocol
Models, sections 4 and 5. Where a model assumes something that the RTL does
not do, the difference is listed in section 13.

12.2 Testbench
--------------

The self-checking testbench ``trm_tb`` is written from this specification and
the interface specification, and uses the reference model as its scoreboard.
Its memory model answers with random latency, keeps the order of requests to
one line and reorders across lines. It drives ``mem_req_ready`` and
``mem_wr_ready`` independently, and drops an unpaired write half at each core
reset (section 2.4). Its compression model gives an output length that
depends on the data, longer than 128 beats for incompressible data. It is not
reset by ``rst_n``, and it obeys ``cmp_abort``. A run is chosen by
``+test=NAME`` (and ``+seed=N``), ends with ``BENCH PASS`` and has a watchdog.
All runs together take under 40 s in Verilator. The runs are listed below.

====================== =============================================================================
Run                    Contents
====================== =============================================================================
``workload``           Sustained hits. Prints ``FIGURE hit_gbps`` and ``FIGURE hit_latency_cycles``
                       and gives the activity for full-load power.

``idle``               No traffic after reset, with a register access. Gives the idle activity.

``miss_full``          Streams of misses to uncached pages that fill the replay queue.

``migrate_quiet``      Each migration direction with no other traffic. Prints ``FIGURE
                       migration_cycles``. A third demotion has its line reads answered last
                       first (section 5.8).

``migrate_loaded``     Each direction under full host load, with writes to the migrating page up to
                       the start of the demotion and misses to its set. Prints ``FIGURE
                       migration_loaded_cycles``.

``merge_cancel``       Merges, a cancel by a write, an overrun, a chunk-limit abandon, close partial
                       writes to one line of page B during a promotion, and a table fetch held
                       across a switch with an empty frame list. Writes at the highest accepted
                       rate hold a demotion's read of line 0 and of line 1 until the cancel, and
                       a promotion's write-out of one line until its reservation (section 5.7).
                       Writes hold one line's read for 31 held cycles and then its send for 28
                       without a cancel, a write waits in replay with its line next in the
                       stream, a write to a sent line meets the 32nd held cycle of a send, a
                       replayed read meets a cancelling write, and two partial writes to an
                       uncached page stand in S2 and S4 at the switch.

``reset_core``         ``rst_n`` alone, twice in mid-traffic and mid-migration, with table fetches
                       and host reads held at memory across the reset and an access at the first
                       edge at which the block is ready. A promotion's table write is cut by the
                       reset after a write reached the new frame, and promotions of a run that
                       never decompresses fail until a core reset.

``reset_reg``          ``reg_rst_n`` alone during register accesses and core traffic, with an access
                       in the first cycle after it ends.

``regs``               Every register, the counters, the free lists, the release queue, manual
                       migrations, held and failed promotions, and a demotion cancelled by a
                       promotion.

``backpressure``       Random ready patterns on every output channel, independent on the two memory
                       write channels. At its end, the counterexamples of the protocol models:
                       promotions whose last write-outs and table write wait behind a closed
                       memory request channel, so that the table write is a ninth request in the
                       output queue (section 3.3). The sign-off admits twelve runs, so these
                       cases run inside this one.

``random`` (two seeds) Random mixes in automatic mode.
====================== =============================================================================

12.3 Other checks
-----------------

A scan shift simulation runs a pattern through every chain of the stitched
netlist. A four-state simulation checks that no control output is unknown
after reset. It starts the epoch module alone from a random two-state value
(section 2.6). A unit clock gate check runs the ``idle`` run on the RTL under
a harness that watches the eight unit clock gates, and fails if any gate's
enable is high or unknown at a clock edge inside the idle window (section
8.1); the testbench itself does not look inside the block. The synthesized
and placed netlists are proved equivalent to the RTL. The insertion delay at the SRAM clock pins, the hit latency, the
migration time and the idle-to-full-load power ratio are measured against the
targets.

13 Open items
=============

13.1 Known weaknesses of the RTL
--------------------------------

The RTL has the weaknesses below. Each is also a row of the TRM Design Review.

- Writes that move from line to line. The bound of section 5.7 holds for each
  line on its own, so host writes that move along a demoting page can delay it
  by up to 2 x 31 held cycles per line without a cancel. The ``merge_cancel``
  run holds the line read of one line for 31 held cycles and then its send
  for 28, and the demotion completes.
- Failed decompression. A run that never decompresses to 128 beats is
  promoted again for as long as accesses to its page wait, which holds the
  host until a core reset (section 5.3). In the ``reset_core`` run a run that
  decompresses to 127 beats fails eight promotions, which fill the release
  queue and empty the frame list, ``host_req_ready`` stays low, and the core
  reset clears STATUS bit 6 and frees the host port.
- Reset before a promotion's table write. Host writes that went to the new
  frame are lost with the migration (section 2.4). The ``reset_core`` run
  shows the next read of the page returning the run's data.
- Acceptance spacing. Two requests to the migrating page can be accepted on
  consecutive edges, since the credit sees a request to the migrating page
  only once it stands in S0 (section 3.3). The second access is replayed, so
  no data is affected. The TRM Interface Specification, section 3.2, states
  this rule; up to release 1.1 its text gave one such request every other
  cycle (TRM Design Review, W6).
- Writes waiting in replay. A write that waits in replay for its line keeps
  that line out of the compression stream, and the wait is not counted by the
  bound of section 5.7, so it is limited only by the progress of the replay
  queue.

13.2 Differences between the protocol models and the RTL
--------------------------------------------------------

The models rest on decisions (TRM Protocol Models, section 4) of which the RTL
implements some differently. Their results do not cover the RTL where it
differs, and each difference is listed below with the model test that would
show its effect on the RTL.

- Split write at a core reset (model decision D17). The message model's third
  scope lets the block keep offering the missing half of a split write. The
  RTL closes both memory channels with every other port and keeps no pairing
  state, and the integration rule of section 2.4 clears the half at the front
  end. Model test T14 in its changed form shows it.
- Release entries (model decision D18). The models post a migration's release
  entries when its table write has transferred on ``mem_req``. The RTL posts
  them only when the data of the table write has also transferred on
  ``mem_wr`` (section 5.4), because under the integration rule of D17 a
  request whose data has not transferred is dropped at a core reset and the
  table keeps the old entry. This is stricter than the model, and model test
  T15 checks it.
- Way record (model decision D8). The pipeline model records the migrating
  page's way in the slot and updates it on a fill. The RTL finds the way by
  tag compare at S3 instead (rule 6). Model test T6 checks the outcome.
- Start wait (rule 5). The models find that rule 5 adds nothing once rule 4
  holds. The RTL keeps it as a wait of 4 cycles before the first line read,
  which is safe and costs 4 cycles of every migration, outside the measured
  migration time (section 5.8).
- Held lines (section 5.7). The pipeline model counts held cycles as
  section 5.7 defines them. In the last of them it cancels a demotion, whose
  slot stays active for two more edges, or reserves a write-out line. With
  two requests in the block, writes hold a write-out for only a few cycles
  in a row, so the pipeline model's run at the bound of 32 reaches the cancel
  but not the reservation, and a second run at a bound of 4 reaches both.
  The message model has no cycles and takes the cancel or the reservation at
  any moment at which a write holds the line. A write that waits in replay
  for a demotion's line does not hold that line in the models, so the
  demotion sends the line and the write cancels it, where the RTL holds the
  line until the write has merged.
- Output queue entries (model decision D9). The pipeline model counts the
  entries as the RTL does. A waiting replay holds none and enters S1 only when a free
  entry is left for it. Run with that rule, the pipeline model found that an
  entry update takes S1 without an entry of its own, so the table write of a
  switch can be one request more than the credit counts (model test T17).
  The RTL's queues hold their full count behind their output registers, so
  the table write finds room (section 3.3), and the model's queue has the
  same spare entry (model decision D22). The testbench run ``backpressure``
  checks it (model cases), and model test T7 checks the replays.

The models were last run with these rules by ``make model`` on four
threads. The runs and their results are given below, and TRM Protocol
Models, section 6, gives the decisions that each run was seen to fail
without.

============================================ ========== ======== ========
Run                                          States     Time (s) Result
============================================ ========== ======== ========
Message model, scope 1                       8,159,978  50       no error
Message model, scope 2                       1,406,632  8        no error
Message model, scope 3                       5,372,492  36       no error
Pipeline model, held-line bound of 32        12,102,368 187      no error
Pipeline model, held-line bound of 4         8,051,086  131      no error
============================================ ========== ======== ========

13.3 Other open items
---------------------

Every item below still holds on the main line. Where an item gives a figure,
it names the run that measured it.

- Migration time under full host load. Revision 3 takes 251 cycles for a
  demotion under the full host load of section 5.8, the worst of the
  ``migrate_loaded`` run with one seed, seed 1, against the goal of 220
  (run 51), and release 1.4, with its own bench, 227 (run 48). Section 5.8
  gives the cause and the change that was not made.

- Cancel behind an older request. The ``merge_cancel`` run checks one timing
  of it, a full write about 28 beats into the stream behind a read of the
  page whose table fetch takes 400 cycles. Writes after the last beat, short
  fetch latencies and a write that meets the switch of its page at S3 in the
  same cycle, which does not cancel, have no directed case, and the two
  ``random`` runs passed on the RTL before the mend. On release 1.4's RTL the
  run fails at its earlier case of a write that misses, so the new case is
  not reached there.
  The switch exclusion is also a surviving mutant of run 51
  (``switch_now & s4_same_as_s3`` stuck at 0 is not caught), so it needs a
  case of its own.

- Line reads answered out of order. The migration budget of section 5.8
  assumes responses in the order of the reads. With a page's first 21 line
  reads answered last first, a quiet demotion takes 221 cycles, against the
  goal of 220 (``migrate_quiet`` run).
- Core to die margin. The 2.16 um between core and die is the floorplan's
  own choice and is to be agreed with the chip top level.
- SRAM clock offsets. Every macro clock pin lies within the window of
  section 8.3 at both corners (runs 11, 12, 14, 18 and 48), but the lowest
  offset at the fast corner is 5.4 ps in run 48 (4.0 ps in run 37, 6.2 ps
  in run 18, 2.5 ps in run 12), so a later change of the tree or the
  routing can take a pin below 0. The first spare cell layout of run 16 did
  take four pins below 0.
- Setup margin. The spare clusters changed the placement, and the worst setup
  slack of the functional mode at the slow corner fell from +74.2 ps (run 14)
  to +56.3 ps (run 18). Release 1.4 repairs setup to 60 ps after its
  recovery and reads +66.8 ps (run 48).
- Spare cell reach. The clusters stay out of the macro groups (section 7.5),
  so the logic in the way, heat and buffer channels lies up to 80 um from a
  spare cell, and a metal-only fix there costs up to about 200 ps.
- Global route overflow. Global routing leaves 34 tracks of overflow in front
  of the page buffer pin edges on M6 (run 48; 37 in run 18, 41 in run 14),
  which detailed routing clears without a violation. Changes of the clock
  tree alone moved it between 33 and 51 tracks (runs 39 to 47), so the
  target of 37 tracks is met by less than that spread.
- Testbench time. The testbench is revision 2's, and the sign-off measured
  31.0 s for its twelve runs together (run 21), against the budget of 40 s.
  Run one after another on this machine under load they took 46.9 and
  47.9 s, and release 1.2's bench 43.7 s under the same load (run 20), so
  the budget holds only on a quiet machine. Release 1.2's bench took 29.9 s
  in the sign-off (run 18) and 38 to 41 s one after another on an idle core.
  ``merge_cancel`` (about 9 to 12 s) and ``migrate_loaded`` (about 9 s) are
  the longest.
- Mutants. The testbench caught 25 of 30 mutants over all modules in run 12,
  against 26 needed. Two cases added after it (writes that hold a demotion's
  read of line 1, and writes that reach a write-out's reservation) catch the
  redirect line state and the reservation, so the RTL with the output queue
  fix gives 26 of 30 and 19 of 20 (run 14). Of the four survivors over all
  modules, two keep a unit clock running that its gate would stop (mutant 10,
  the heat unit's gate enable, and 26, the memory unit's activity). The
  testbench sees only the ports, where neither changes anything, so the
  sign-off's mutant check still counts both as survivors; the unit clock gate
  check (section 12.3) fails on each of them. One is equivalent (bit 0 of the
  frame list count, which never passes 8), and one is redundant (the
  write-out count is complete only with the request register already empty).
  The survivor of the control draw (97) loads the second release count
  register, as a finished demotion does, when a promotion finishes. That
  register is read only after a finished demotion, which loads it first, so
  the mutant changes no output, but the sign-off's proof did not decide it
  within its time.
- Chip grid alignment. The IR drop limit is met only with the chip's M8 straps
  aligned to the block as section 9 gives.
- Masks of a metal-only ECO. The router routes each touched net again
  whole, so a metal-only ECO changes every metal and via layer that those
  nets use. Revision 2's ECO changed M1 to M7 and V1 to V6 for that reason
  (section 14.4). Keeping the unchanged branches of the touched nets would
  hold the upper masks, and the procedure of section 14.3 has no step that
  does so.

14 Layout flow and ECOs
=======================

14.1 Stages and databases
-------------------------

The layout flow runs in stages, and each stage saves its database and a DEF
of it. A stage is redone when the content of its inputs changes. The stages
and what each later step reads are listed below.

============= ======================================== ================================================
Stage         Reads                                    Writes
============= ======================================== ================================================
Synthesis     RTL, functional constraints              ``build/trm/synth/trm.v``
Floorplan     synthesized netlist                      ``2_floorplan``: outline, pins, scan flops,
                                                       macros, taps, spare cells, power grid
Placement     ``2_floorplan``                          ``3_place``, with the scan chains stitched
Clock tree    ``3_place``                              ``4_cts``, with the free-running tree's leaf
                                                       buffers downsized, the macro clock pins placed,
                                                       the chains stitched again in clock arrival
                                                       order and timing repaired
Routing       ``4_cts``                                ``5_route``
Final         ``5_route``                              ``6_final`` (database, DEF, netlist, SPEF,
                                                       constraints, GDS)
ECO           ``6_final``                              the final layout in ``build/trm/final``
Views         ``build/trm/final/trm.odb``              ``build/trm/views`` (section 9.1)
Own checks    ``build/trm/final``: netlist, DEF, SPEF  reports in ``build/checks``
Sign-off      ``build/trm/final``: DEF and GDS, and    ``build/signoff/trm``
              the synthesized netlist
CI            ``3_place``                              early sign-off, floorplan check, equivalence
============= ======================================== ================================================

14.2 ECO stage
--------------

The ECO stage extracts the routed layout and times it at the slow and the
fast corner, each with the extracted parasitics read for that corner. It then
recovers area and power and mends the last hold misses, as listed below.

1. Cells on paths with more than 60 ps of setup slack are made smaller or
   moved to a slower threshold voltage (``RECOVER_SETUP_MARGIN``).
2. A setup miss under ``ECO_MISS_SLACK`` (in ps, 0 in the flow) is repaired.
3. Each end under 3 ps of hold (``ECO_HOLD_TARGET``) gets a delay cell of
   its own, in up to three rounds.
4. Only the new and changed cells are legalized, and the nets of every new,
   resized or moved cell are routed again.
5. The layout is extracted again. An end under 55 ps of setup
   (``RECOVER_SETUP_FLOOR``) or under 0 ps of hold is repaired back to 60 ps
   and its nets are routed again.

The earlier stages repair hold to just under 0 ps (``HOLD_SLACK_MARGIN`` of
-0.5 ps), because at a margin of 0 or more the repair also pads every end
that meets hold narrowly (run 30), and the input ports to 10 ps more
(``PORT_HOLD_MARGIN``), because the sign-off reads their hold about 5 ps worse
than the flow. The kit's delay cells, which the platform bars from the rest of
the flow, serve the tree stage's hold repair and step 3. The repaired database
passes the flow's final report and GDS merge as a flow variant of its own
(``eco``), and ``build/trm/final`` holds that variant's files. The file
``build/trm/final/source`` names the stage that the final layout comes from.
In release 1.4 the recovery cut the standard-cell area by about 110 um2, and
setup at the slow corner fell from +86.7 to +53.4 ps before step 5 brought it
to +57.4 ps (run 48). On run 32's layout, before the leaf buffers of section
8.1 were downsized, it cut 104.5 um2 and 0.14 mW at full load.

14.3 ECO procedure
------------------

A functional change after release 1.4 is made as an ECO on the final layout
of release 1.4, which make rebuilds from the frozen RTL and scripts. A
metal-only ECO uses the spare cells of that release's spare cell list. The frozen design's RTL,
testbench and scripts stay as they are. Each ECO adds the items below.

- A patch of the RTL and of the testbench under ``eco/``, with the bench case
  that shows the change. Make applies it to a copy of the sources in the
  build folder, and the testbench runs on that copy. The new case is seen to
  fail on the frozen RTL.
- A script under ``eco/`` that changes a copy of the final database of the
  release.
- A sign-off configuration of its own that includes the same locked limits,
  names the ECO's netlist, DEF and GDS as its files and the patched RTL as
  its design, holds a ``[frozen]`` table whose start is the release's final
  DEF, and states the ECO's own targets as goals. The ECO's make targets
  build and run it in ``make signoff`` after the block's own sign-off.

The steps that every metal-only ECO shares are the make targets below.

==================================== ==========================================================
Target                               Step
==================================== ==========================================================
``make eco-start``                   passes only when the rebuilt final DEF has the digest in
                                     ``eco/start_def.sha256``

``make eco-start-selftest``          shows that the start check fails on a final DEF with one
                                     line changed

``make eco-digest RELEASE=...``      writes the digest of the build's final DEF, naming the
                                     release and its runs

``make eco-compare ECO_NETLIST=...`` lists the registers whose next state differs between the
                                     release netlist and ``ECO_NETLIST``

``make eco-changes ECO_DEF=...``     lists the cells, nets and layers that ``ECO_DEF`` changes
                                     against the release's final DEF
==================================== ==========================================================

The digest is renewed by ``make eco-digest`` on the build of each release,
so an ECO starts only from the layout that was released.

The change is found by synthesizing the patched copy with the frozen
synthesis script. Registers keep their RTL names one to one, so the changed
registers and their fan-in cones are found by comparing the two netlists
register by register (``make eco-compare``). The comparison simulates one
clock edge of each register, clock gate enable and output from shared random
states. It shows a difference and proves no equality, so a change that shows
only in a rare state can be missed, as revision 2's gate enable was (section
14.4). The same comparison is run between the ECO's own netlist and the
patched synthesis, with each used spare flop paired to its register, and no
register may differ there. The sign-off's equivalence check against the
patched synthesis is the proof. An ECO can take one of two forms.

Placement frozen. The changed cones are copied into the database, the new
cells are placed near their loads and legalized with every other cell
locked, and gates left without loads are removed. Global routing runs
incrementally, the wires of every net whose pins changed are taken up, and
the nets are routed again in detail, followed by the ECO stage's timing
repair and fill. The ``[frozen]`` table keeps the ports, pins, outline and
clock tree, and placement with the new cells excepted.

Metal only. The change is mapped onto spare cells of the nearest clusters
(section 7.5). A spare's tie connections are taken off and its pins joined
to the changed nets. A new register uses a spare flop whose clock pin joins
the nearest leaf net of its unit's register tree. A register that must
capture while its unit's clock is stopped takes a leaf of the ungated clock
instead, as release 1.3's clear register did (section 14.4). No cell is
added, moved or resized, so a timing miss is fixed only with spare buffers
and inverters. The ``[frozen]`` table keeps the ports, pins, outline,
placement, base layers and clock tree. Its layer list holds the metal and
via layers that the change leaves alone, and its reason names those that
change (``make eco-changes``). The router routes each touched net again
whole, so every layer that a touched net uses changes (section 13.3). A used
spare cell is excepted only where a kept item changes, which for a spare flop
is the clock tree, with that reason. The own checks run again on the ECO's
layout, so the SRAM clock offsets and the skew are checked with the added
clock loads. A spare flop that a fix uses is in no scan chain, and the ECO's
notes list that loss of coverage.

14.4 Revision 2 and release 1.3
-------------------------------

Revision 2 changes what clears STATUS bit 6 and the value of ID, and nothing
else. Release 1.3 (commit 2f431d2) made it by a metal-only ECO on the final
layout of release 1.2, and runs 21 and 22 signed it off. Release 1.4 carries
the same function in its RTL and testbench and is laid out afresh. The
layout figures of this section are therefore those of release 1.3, kept as
its record.

In releases up to 1.2 bit 6 is set at the edge at which a promotion's length
check fails and cleared at the switch of the next promotion that completes
(``!demote_q && switch_valid``) or by a core reset. A promotion that fails and
then succeeds on its retry, or a failed promotion followed by a completed
manual promotion of another page, clears the bit before software reads it.
The data fault on which section 5.3 tells software to act then goes unseen.
In revision 2 the bit is set in the same way and cleared only by a register
write of STATUS (byte address 0x08) with bit 6 at 1, or by a core reset
(``rst_n``). ID reads 0x54524D02 instead of 0x54524D01. The TRM Interface
Specification, section 9.3, gives the register behaviour that software and
the testbench see.

The register of bit 6 stays in the migration unit (``u_migrate``) behind the
unit's clock gate, and the clear comes from the register unit (``u_regs``).
The RTL implements the change as listed below.

- The register unit drives a clear request, the AND of a performed write, its
  own gate enable, the STATUS address and bit 6 of the write data. The
  register unit performs a write at the first edge of its gated clock after
  the synchronized request (edge E), so the request is high in exactly the
  one cycle that ends at E.
- The migration unit registers the request on the ungated clock, beside the
  register of its unit gate enable, and also adds the request to that gate
  enable. The unit clock therefore runs at edge E+1 even while the engine is
  idle and its clock is gated.
- At edge E+1 the registered request clears bit 6. It replaces the switch
  term of release 1.2 in the bit's next state. A core reset still comes
  first, and a failure at E+1 sets the bit ahead of the clear.
- The ID constant of the register unit changes from 0x54524D01 to
  0x54524D02.

A clear therefore works while the engine is idle and while a migration runs,
and the clear path stays within the ``clk`` domain.

In release 1.3 the patched RTL synthesized to 53,458 cells and 18,600
registers with the release's synthesis script, against 53,342 cells and
18,599 registers for release 1.2. The register-by-register comparison (29
runs of 2,048 patterns) found the changes below.

.. list-table:: Registers that the comparison found
   :header-rows: 1

   * - Register
     - Change
   * - ``u_migrate.failed_clear_q``
     - new, the registered clear request
   * - ``u_migrate.promotion_failed_q``
     - next state, the switch term replaced by the registered clear
   * - ``u_regs.rdata_core_q[0]``, ``[1]``
     - next state, ID bits 0 and 1

It did not see the change of ``u_migrate.unit_enable_q`` (the clear request
added to the gate enable), because that shows only when a performed STATUS
write with bit 6 at 1 meets an idle unit, about twenty register values at
once. The ECO took that change from the RTL patch.

The cones were mapped by hand onto eleven spare cells of five clusters, with
existing nets of the release netlist as their inputs, and each gate took the
nearest free spare of its kind. The TRM Block Specification of release 1.3,
section 14.5, lists them gate by gate. The clear register is a spare flop on
the ungated clock leaf ``clknet_leaf_46_clk``, not on a leaf of the unit's
register tree, because that tree is stopped whenever the engine is idle and
the request would be lost. Five pins of existing cells moved to new nets. The
first plan held the complement in the spare flop and left the hit term out of
ID bit 1, so that word 0 outside the register window read bit 1 as 1. The
comparison of the ECO's netlist with the patched synthesis showed both, and
the final plan had neither.

The change touched 33 nets: eleven new ones, fourteen existing nets that
gained or lost a pin (one of them the clock leaf) and the eight tie nets of
the used clusters. The router took up each touched net whole and routed it
again, so the change used M1 to M7 and V1 to V6 (thirteen masks), because
several of the touched nets were long nets of the release with wiring up to
M6. M8, M9, V7 and V8 were unchanged. No cell was added, removed, moved or
resized, and filler and tap cells stayed in place. Run 21 ended SIGNOFF PASS
with 30 checks passed, and its release run (run 22) ended SIGNOFF PASS with
31 checks passed. The TRM Integration Datasheet, section 9.2, gives the main
figures of run 21 beside those of release 1.2.

14.5 Revision 3 and release 1.5
-------------------------------

Revision 3 mends three faults of revision 2 and changes nothing else. ID
still reads 0x54524D02. Release 1.5 makes it by an ECO on the final layout
of release 1.4, in the placement-frozen form of section 14.3, and signs off
both. The faults and their mends are listed below.

- Miss status register reused while its fetch is at memory. The switch of a
  page gives a register of that page its new entry, so the register's fill
  could start before its table fetch had been taken, the fetch was still
  taken after the fill had started, and the fill then freed the register
  with the fetch at memory. The next miss took the same register number, and
  the older answer was installed as the other page's entry, so a write
  could go to another page's frame. In revision 3 the switch also clears
  the register's fetch flag (``miss_fetch_q``), so a fetch that has not yet
  entered the output queue is withdrawn, and one that has is answered before
  the fill (section 3.4).
- Demotion not cancelled by a write that misses or waits. The S4 decision
  sent every request that missed, and every request forced to replay (behind
  an older request of its page, or by a fill of its page), to replay before
  it looked at the migration slot. A write to a sent line of a demoting page
  whose entry was not cached, or that waited behind a read of the page still
  waiting for its table fetch, therefore did not cancel the demotion, and
  the page was compressed and promoted again. In revision 3 such a write
  raises the cancel as a hit does (``u_remap.cancel_now``), waits in replay
  and then goes to the old frame in host order. Only the switch of the page
  at S3 in the same cycle comes first, since it completes the demotion. The
  write's line is not held, because the cancelled stream no longer waits for
  lines.
- Register access performed twice. A port reset cleared the request level
  while the core performed what it had already seen, and a ``reg_req`` held
  through the reset was then taken as a new access, so a push or a
  RELEASE_HI pop could take effect twice. In revision 3 the request level
  follows ``reg_req`` from the accepting edge until the port sees it low, in
  reset too (section 2.5).

The change is found and made by the steps below, which ``make rev3`` runs
on a copy of the release's final database.

1. The patched RTL is synthesized with the release's script. The sign-off's
   equivalence check compares the ECO's netlist with this synthesis.
2. The layout netlist has no names for its inner nets, so the nets that the
   change takes over are found by simulation. The release's final netlist
   and Yosys's generic netlist of the release RTL, with probe wires for the
   switch of each miss register and for a fill or switch of the page of the
   request at S4 (``eco/rev3_probe.patch``), are driven from the same random
   values of registers, inputs and macro outputs, in runs that also force
   the S4 registers of a cancel (with and without older requests of the
   page), the registers of a switch and those of a fill or switch of the
   request's page. A net whose values equal a wire's, or their complement,
   in every run is taken for that wire (``eco/rev3_plan.py``). The search
   reads the layout rather than the synthesis, because the layout's timing
   repair rebuilt some of the cancel's loads from its inputs.
3. The cancel and its complement, the engine's entry update, which the
   cancel withholds, and the line hold are each driven by a new gate that
   takes the old driver's output, which moves to a net of its own, so every
   load keeps its wire. A buffer or inverter of such a net follows it. The
   new term is built from the nets found for ``s4_request``, ``s4_slot``,
   ``switch_now`` and the fill or switch of the request's page, and from the
   S4 registers, with the switch of the page, which arrives last, at the
   last gate. Each fetch flag's data pin takes its old data AND NOT the
   switch hit. The two register port flops take their new cones from the
   patched synthesis, cut at registers and ports (``eco/cone_plan.py``).
   The planned netlist is then compared register by register with the
   patched synthesis in the same runs, and no register may differ.
4. The 19 new cells are placed at the mean of their neighbours and
   legalized with every other cell locked, the 50 nets whose pins changed
   are routed again, and an end left under 55 ps of setup or 3 ps of hold
   is repaired as in the ECO stage (section 14.2) (``eco/rev3_layout.tcl``).

Run 51 made release 1.5 from a clean checkout. The patched RTL synthesized
to 53,359 cells and 18,600 registers, against 53,458 and 18,600 for release
1.4. The plan found every net that it needed, the cancel as one true and one
complemented net and the entry update as one complemented net, and the
planned netlist equalled the patched synthesis in all 18,598 registers
compared. The table below gives the change.

=============================== ==========================================================
Figure                          Run 51
=============================== ==========================================================
New cells                       19 (14 for the cancel, entry update, line hold and fetch
                                flags, 5 for the register port flops)
Pins moved to new nets          10 (4 drivers, 4 fetch flag data pins, 2 register port
                                flop data pins)
Nets routed again               50
Start cells resized             19 by the setup repair, one of them (``rebuffer9346``)
                                moved by legalization by one row (0.81 um)
Setup, slow corner (ECO's own   +57.4 ps at the start, -5.4 ps after routing (2 ends),
extraction)                     +59.2 ps after the repair
Hold, slow and fast corner      +15.8 and +3.5 ps, as at the start
Final DEF                       SHA-256 1075241c...
=============================== ==========================================================

The sign-off figures of release 1.5 stand in the README and the TRM
Integration Datasheet.
