==================================================
Tiered-Memory Region Manager: Protocol Models
==================================================

1 Models
========

The ordering and replay rules of the region manager are model-checked with
two Murphi models in ``model/``. The message model (``trm_messages.m``) treats
each request, response and beat as a message and each unit as a state
machine that must expect every message it receives. The pipeline model
(``trm_pipeline.m``) steps S0 to S5 one clock edge at a time with the replay
queue, the miss status register, the remap way, the migration slot and its
per-line state, and only the stalls and bypasses that the Block Specification
states. Both models check four properties.

=========== ====================================================================================
Property    Checked as
=========== ====================================================================================
Ownership   Each page owns exactly the location its entry names. A cached entry equals the
            current entry. A request goes only to a location its page owns or has reserved.
Data        A read returns the data of the last earlier write to its line in host order. Page A
            holds every write that reached the old frame before its line went to the engine.
Order       Requests to one line leave the block in host order (Block Specification, section 4,
            rules 1 to 8).
Deadlock    Once the host stops, every held request completes. A state with requests held from
            which no step changes anything is an error.
=========== ====================================================================================

``make model`` (``make -C model``) builds the verifiers with Rumur, compiles
them with ``-O2 -mcx16`` and runs them on four threads. It fails when a model
reports an error, does not finish in 300 s, or cannot be built. The build
folder is ``/var/cache/trm-build/model`` unless ``BUILD`` is given. The runs
are not part of CI.

Every design decision that a model depends on is a constant that is true in
the design. ``make -C model hazards`` reverses each decision in turn and fails
unless the model then reports a counterexample, so each check is seen to fail
once.

2 Message model
===============

2.1 Contents
------------

The model holds two pages of one line each, a frame and a run for each, and
two host requests in the block at a time. Page 0 starts in frame 0 and page 1
compressed in run 3, so both directions of migration and a pending promotion
against a running demotion are reached. The agents and their messages are
listed below.

================= ==================================================================================
Agent             Messages and state
================= ==================================================================================
Host              Read, full write and partial write. Each write flips the line's data so that a
                  lost write is visible. A read carries the data it must return.
Pipeline          Accept, decision at S3, issue at S5. A write has a window between S3 and S5 in
                  which the engine may act, a read leaves at its decision.
Replay queue      Entries in host order. A replayed request keeps its entry until it passes S3.
Remap cache       One entry a page, one miss status register a page. A fill may evict the other
                  page unless it migrates.
Memory queue      One in-order queue for host and engine requests, with independent request and
                  write-data channels (scope 3).
Front end         Pairs the *k*-th write request with the *k*-th data beat. Keeps the order of
                  requests to one address. Answers table fetches and line reads with the epoch they
                  were sent with.
Migration engine  Demotion (line read, send, collect, run write, switch, table write), promotion
                  (run read, send, collect in page B, write-out, switch), cancel, abandon, failure
                  on a short output or an overrun. A held line cancels a demotion or reserves a
                  write-out line (D23, D24) at any moment at which a write holds it.
Compression       One stream, one beat a line, output in order. Discards its beats while
engine            ``cmp_abort`` is 1.
Software          Recycles released locations into the free lists.
Core reset        Discards what the block holds, toggles the epoch, raises ``cmp_abort``,
                  abandons the migration and clears the lists.
================= ==================================================================================

A table response for a free miss register, a line response that no migration
expects or that belongs to another migration, an engine beat with no open
stream and a write data beat paired with another request are each an error.

2.2 Scopes
----------

All traffic and every migration together do not finish in five minutes, so
the model runs in three scopes, each exhaustive for its traffic.

===== ================================================================ ================================
Scope Host traffic                                                     Adds
===== ================================================================ ================================
1     Page 0 reads, full writes and partial writes. Page 1 untouched.  Merges, cancels, overruns,
                                                                       both directions of page 0
2     Reads of both pages                                              Pending promotion against a
                                                                       running demotion, fills that
                                                                       evict the other page
3     Page 0 reads and full writes                                     Core resets, split memory
                                                                       writes (section 4.1),
                                                                       ``cmp_abort``, epoch
===== ================================================================ ================================

2.3 What it leaves out
----------------------

- More than one line a page, and the line order of a stream.
- Responses of different lines passing each other (the front end holds one
  request).
- The length of a compressed result, which is only fits or does not fit.
- Ways, sets, victims and heat counters. The pipeline model covers the way
  record.
- Cycle timing. The S3 to S5 window of a write is open for as long as the
  model likes, but a switch waits until no decided request of its page is
  left, which the pipeline model checks cycle by cycle.
- Software that reuses a location while a request to it is still in the
  memory queue.
- A second core reset while a read of the earlier epoch is unanswered.

3 Pipeline model
================

3.1 Contents
------------

The model holds the six stage registers, a replay queue of depth 2 (the
credit), one miss status register, one set with one way, a memory queue of 3
entries and two memory reads outstanding. The host offers, at each edge, a
read, full write or partial write to line 0 of page 0, a read of line 1 of
page 0, a read of page 1 or nothing. Page 0 is demoted while it is
uncompressed and promoted when an access finds it compressed. Memory
transfers and responses come at any edge. The engine's line steps take the
first edge on which they are allowed, and the start and end of a stream come
at any edge.

The tag macros are read at the S1 to S2 edge. A fill and the switch own the
macros for one edge, S0 and the replay queue are held out one edge before, so
S1 is empty when the macros are written. Host buffer accesses use page A or
page B at S4 (a served read, the read of a partial write) and at S5 (the
merged write). A line response waits in a register for an edge on which the
host does not use page A.

Output queue entries are counted as the RTL counts them (D9). Every request
in S0 to S5 holds an entry, and so does the entry update of a switch from
the edge after it starts. A waiting replay holds none, and it enters S1 only
with an entry free beyond those counted before the edge. A host request, an
engine request or a table fetch takes an entry only beyond these and the
replay that enters S1 at the same edge. The engine and the miss register
queue one request an edge between them, and only at an edge at which S5
does not push. The credit counts 3 entries with the output register, and the
queue holds 3 behind it (D22).

Line reads, sends and write-outs go in line order, and a write-out reads its
next line only after the request of the one before has entered the queue. A
write holds its line in S3 to S5, and for one edge more when S4 sends it to
replay, which stands for the RTL's S5 and S6. The engine counts the held
cycles of its next line read, send and write-out as the Block Specification,
section 5.7, defines them. In the ``HOLD_LIMIT``-th held cycle a demotion is
cancelled, and its slot stays active with frozen line states for two more
edges before it clears (D23). A promotion reserves the line instead, and S3
then sends a write to it to replay without a hold (D24, D25). The model
fails when a line is held past the bound, or more than two edges after its
reservation.

3.2 What it leaves out
----------------------

- Data values. Order is checked by the number of older requests to each line,
  and page A by a flag per line.
- Page 1 writes and page 0 line 1 writes, and more than two requests at a time.
- A four-way set. With one way, a miss of page 1 while page 0 migrates cached
  waits in replay, which a set with free ways never needs.
- Run writes, the length check and resets, which the message model covers.
- Engine delays on its line steps (``cmp_tx_ready``) other than those that
  the host, the memory and the rules cause.
- A held write-out at the bound of 32. With two requests in the block,
  writes hold a write-out for only a few cycles in a row, so the run at the
  RTL's bound of 32 reaches the cancel of a demotion but never the
  reservation of a write-out line. A second run with a bound of 4 reaches
  both, and held runs of 5 to 31 cycles before a reservation are left out.
- A write that waits in replay for a line of a demotion holds that line out
  of the stream in the RTL (Block Specification, section 4, rule 4). The
  model sends the line, and the write then cancels the demotion.
- The arbiter's turns between table fetches and engine requests. The model
  queues the engine's request first.

4 Rules for the specification
=============================

Each rule below was decided while the models were written, and each model
depends on it. The constant names the decision in the model, and ``hazards``
reverses it. Where the RTL does not follow a decision, section 4.1
says so.

=== =============================================================================== =============================
No. Rule                                                                            Model constant
=== =============================================================================== =============================
D1  The engine holds back each action on a line while a host write to that line is  ``HOLD_ENGINE_ON_WRITE``
    in S3, S4 or S5: its line read, its send, the page B read of a write-out and    (both)
    the queue entry that follows it. S3 sees the per-line state that an engine
    action at the same edge leaves.
D2  The switch acts on every line of the page. It takes the macro port only when no ``HOLD_SWITCH_ON_WRITE``
    host write to the page is in S3 to S5.
D3  A write to a line already sent cancels a demotion up to the edge at which the   message model
    switch takes the macro port. Later writes are replayed by the switch and find
    the page compressed.
D4  At the switch edge the requests of the page in S2 to S4 go to replay. S1 is     ``REPLAY_AT_SWITCH``
    empty at that edge, because S0 and the replay queue were held out one edge
    before.
D5  A request whose page has an older entry in the replay queue, waiting or         ``JOIN_WAITING_REPLAY``
    re-entered, goes to replay without allocating a miss status register. This
    covers a request whose tag read went stale when a fill landed.
D6  The oldest waiting entry of a page re-enters only when no younger entry of the  both models
    page is in S1 to S4. An entry sent back keeps its place in the queue.
D7  A waiting request of a compressed page re-enters to ask for its promotion when  pipeline model
    none is pending or running.
D8  A fill of the migrating page records its way in the slot.                       ``RECORD_FILL_WAY``
D9  Every request in S0 to S5 holds an output queue entry, and so does the entry    ``REPLAY_NEEDS_ENTRY``
    update of a switch from the edge after it starts. A waiting replay holds none
    and enters S1 only with an entry free beyond these. Host requests, engine
    requests and table fetches take an entry only beyond these and the replay
    that enters S1 at the same edge, and an engine request or table fetch only at
    an edge at which S5 does not push.
D10 Host buffer accesses to the migrating page are decided at S3 at least 4 cycles  ``SPACE_HOST_ACCESSES``
    apart. The engine then waits at most 2 edges for a buffer macro. A replay that
    needs the buffer re-enters when at most 3 cycles of the spacing remain.
D11 A line response waits for page A in a one-line register, at most 2 edges, and   pipeline model
    ``mem_rsp_ready`` is low while the register is full.
D12 A host write to a line whose write-out has read page B but has not yet entered  ``WRITE_WAITS_WRITE_OUT``
    the output queue goes to replay. At one edge an engine queue entry goes ahead
    of the one from S5.
D13 Page B serves reads and takes merges only after ``cmp_rx_last`` of a promotion  ``SERVE_AFTER_LENGTH_CHECK``
    has ended an output of exactly 128 beats. Until then every access to the page
    waits in replay. Write-outs to the new frame still follow the lines as they
    complete.
D14 The next migration starts only when every line read of the last one has been    ``DRAIN_BEFORE_NEXT``
    answered, because a line read's tag names only its line.
D15 The switch replaces the response of a table fetch of the page still in flight.  ``REPLACE_FETCH``
D16 Internal reads carry the epoch, and a response of another epoch is discarded.   ``TAG_EPOCH``
D17 At a core reset the memory interface keeps offering the missing half of a write ``COMPLETE_SPLIT_WRITE``
    whose request or data has already transferred, until it transfers. This is the
    one port that is not cleared by the reset.
D18 A migration posts its release entries when its table write has transferred on   ``RELEASE_AFTER_TABLE_WRITE``
    ``mem_req``, not at the switch.
D19 The compression engine must hold no beat of an old stream when ``cmp_abort``    ``WAIT_FOR_ENGINE_ABORT``
    falls. It therefore discards its stream and output within the 256 cycles of the
    invalidation sweep.
D20 A pending promotion cancels a demotion only before the run write begins, and    message model
    only with a free frame and a release entry outside the demotion's own
    reservation.
D21 A core reset during a promotion that has passed its length check loses the      message model
    writes merged into page B and the new frame, unless the table write of its
    switch has transferred. A core reset during a demotion loses no data, because
    the old frame stays complete.
D22 The output queue holds as many requests behind its output register as the       ``SPARE_QUEUE_ENTRY``
    credit counts with it. An entry update takes the macro port without a free
    entry of its own, so its table write can be one request more than the credit
    counted.
D23 In the 32nd held cycle of a demotion's next line read or send, the demotion is  ``CANCEL_HELD_DEMOTION``
    cancelled, with no free frame or release entry needed. Its slot clears two
    edges later, and until then S3 sees the slot with its line states frozen.
D24 In the 32nd held cycle of a promotion's next write-out, its line is reserved    ``RESERVE_HELD_LINE``
    until the write-out reads it from page B.
D25 S3 sends a write to the reserved line to replay, and such a write holds         ``REPLAY_RESERVED_WRITE``
    nothing, nor does a write to a promotion's page before page B opens.
=== =============================================================================== =============================

4.1 Where the RTL differs
-------------------------

The RTL was written after the models, and it does not follow every decision
above. Where it differs, the models' results do not cover it. Each difference
below is an open item of the Block Specification, section 13.2. The RTL
follows D13: page B serves the page only after the length check (Block
Specification, section 5.3), and T10 checks it.

- D17, split write at a core reset. The RTL does not keep offering the
  missing half. It closes both memory channels with every other port and
  keeps no pairing state across the reset, because that state would be
  undefined at power-up. The project instead requires that the memory front
  end's write pairing is reset with the block's ``rst_n`` (the integration
  rule of the Block Specification, section 2.4). The assumption of scope 3 is
  therefore to be read as that rule. Both leave the front end with no
  unpaired half after the reset, but the model completes the split write
  while the rule drops it, like every other write that the reset discards.
  The model has not been rerun with the rule. T14 is stated below in its form
  for the rule.
- D18, release entries. The RTL posts a migration's release entries only
  when the table write has transferred on ``mem_req`` and its data on
  ``mem_wr`` (Block Specification, section 5.4), which is stricter than the
  models, because a request whose data has not transferred is dropped at a
  core reset under the rule of D17. T15 checks it.
- D8, way record. The RTL keeps no way record in the slot. It finds the way
  that holds the migrating page by tag compare at S3, both to keep it from
  being a victim and to choose the way that the switch writes. The pipeline
  model's check of the record does not cover this compare. T6 checks the
  outcome.
- Rule 5 of the Block Specification, section 4 (the first engine request
  waits for the requests checked before activation), adds nothing once D1
  holds. The line read of a line waits for every write to it in S3 to S5, and
  a read decided before the activation goes to the old frame, which stays
  complete. The pipeline model shows no counterexample without it. The RTL
  keeps the rule as a wait of 4 cycles before the first line read of every
  migration, which is safe and costs those 4 cycles. A write decided before
  the slot started holds its line in the pipeline model but not in the RTL,
  so the model can count up to 3 held cycles in which the RTL still waits.

5 Findings and bench tests
==========================

Each counterexample below is what a model reports when the named rule is
reversed, or what it reported before the rule was added. Each is written as
a stimulus for the bench, with the run that takes it and the result that must
be seen. Page P is a page of the set under test, L one of its lines.

=== ===================================================================== ================================
No. Stimulus                                                              Expected result
=== ===================================================================== ================================
T1  ``merge_cancel``: read P to cache it. Start a demotion of P by        The read returns the write (the
    register. Hold line 0's memory response until a full write to P line  merge happened before the send,
    0 is in S2, then return it with ``cmp_tx_ready`` high. Let the        or the demotion was cancelled).
    demotion finish, then read P line 0 (D1).
T2  ``merge_cancel``: demote P with no other traffic. Issue a partial     No write reaches the old frame
    write to P at each cycle from 8 cycles before to 2 after the edge at  after the table write, and the
    which the table write enters the memory queue, one run per offset     last read returns every write.
    (D2, D3).
T3  ``migrate_loaded``: as T2 with reads of P at each offset (D4).        No host request to the old frame
                                                                          follows the table write.
T4  ``miss_full``: full write to uncached P line 0. Hold the table fetch  One table fetch, one fill, and
    response until a read of P line 0 is in S1, then return it (D5).      the read returns the write.
T5  ``merge_cancel``: two partial writes to P in S2 to S4 at the edge of  Both writes complete through a
    the demotion switch, with no other traffic (D7). The update holds S3, promotion of P.
    and the credit never accepts two requests to the migrating page two
    edges apart, so P is not cached: the first write misses and its
    replay reaches S4 at the switch, and the second is accepted into S2.
T6  ``migrate_loaded``: evict P by misses to its set, start a demotion of The access after the switch
    P by register, read P during the demotion so that it is filled, then  finds P compressed and starts a
    read P after the switch (D8).                                         promotion.
T7  ``backpressure``: during a demotion hold ``mem_req_ready`` low with   No request is lost and no stage
    the replay queue full of requests to the migrating page, then release after S0 stalls.
    it one cycle in two (D9).
T8  ``migrate_loaded``: during a demotion, a read of an arrived line of P The second access is replayed,
    followed one cycle later by a partial write to another arrived line   and the engine is never off the
    (D10).                                                                buffer for more than 2 edges.
T9  ``merge_cancel``: promotion of P. Hold ``mem_req_ready`` low while    The new frame ends with the
    the engine reads line L of page B for its write-out, and have a       write.
    partial write to L reach S3 in the next cycle (D12).
T10 ``merge_cancel``: promotion of P with an overrun (129 beats). Write P The promotion fails, the write
    line L after line L's beats have arrived and before the last beat.    waits for the next promotion,
    Then read L (D13).                                                    and the read returns it.
T11 ``merge_cancel``: start a demotion of P and hold its line reads at    Q's promotion starts only after
    memory. Read compressed page Q with a free frame, which cancels the   P's line reads are answered, and
    demotion. Return P's line reads after the cancel (D14).               Q's data is right.
T12 ``merge_cancel``: miss on P near the end of P's demotion. Hold the    The fill installs the run, and
    table fetch response until after the switch, then read P (D15).       the read starts a promotion.
T13 ``reset_core``: ``rst_n`` while a demotion's line reads are at        The old-epoch responses are
    memory. Answer them after the reset (D16).                            dropped without error.
T14 ``reset_core``: hold ``mem_wr_ready`` low while a write request       The memory model drops the
    transfers, then ``rst_n``. Raise ``mem_wr_ready`` after the reset.    unpaired half at the reset
    Repeat with ``mem_req_ready`` held low and the data first (D17, read  (integration rule), and the
    as the integration rule, section 4.1).                                next write pairs correctly.
T15 ``reset_core``: finish a demotion with ``mem_req_ready`` low so that  No release entry is visible
    the table write waits. Read RELEASE_HI, then ``rst_n`` before the     before the table write
    table write transfers, then read the page (D18).                      transfers, and the read returns
                                                                          the data of the old frame.
T16 ``reset_core``: ``rst_n`` while the compression model holds output    The first migration after the
    beats of a demotion (D19).                                            reset receives only its own
                                                                          beats.
T17 ``backpressure`` (at its end): promote P with no other traffic. Close Each write-out and the table
    the memory request channel after 54 to 58 of its 64 write-outs have   write transfer exactly once, the
    transferred, one promotion for each, and open it 80 cycles later. At  table write only after the
    56 the last 8 write-outs fill the queue before the entry update       channel opens, and reads of P
    starts (D22).                                                         return its data.
=== ===================================================================== ================================

6 Results
=========

The runs of ``make model`` on four threads are listed below. Building the
five verifiers and running them took 7 minutes 13 seconds in all. The
pipeline model runs at the RTL's held-line bound of 32 and at a bound of 4
(section 3.2).

====================================== ========== ======== ==========
Run                                    States     Time (s) Result
====================================== ========== ======== ==========
Message model scope 1                  8,159,978  50       no error
Message model scope 2                  1,406,632  8        no error
Message model scope 3                  5,372,492  36       no error
Pipeline model, bound of 32            12,102,368 187      no error
Pipeline model, bound of 4             8,051,086  131      no error
====================================== ========== ======== ==========

Before the spare entry of D22 was added, the pipeline model with the RTL's
rule D9 reported a full memory queue at the table write of a promotion's
switch (229,140 states). The write-outs of the promotion had filled the
queue, and the entry update had taken the macro port without an entry of
its own. The RTL's queue holds that request, and T17 checks it on the RTL.
At the close point of 56 the RTL's output queue holds 9 requests, as a
copy of the testbench that reads the count inside the block showed, and a
copy of the memory unit that drops a request pushed into 8 fails the run.
Two faults of the model were found on the way and fixed. A write that S4
sent to replay held its line for one edge less than in the RTL, which
holds it through S5 and S6. A write that missed in the tag still held a
reserved line, where the RTL decides the hold by page and line alone, and
the model reported a write-out held after its reservation (2,278,645
states at the bound of 4).

Each of the 8 decisions of the message model and the 12 of the pipeline
model gives a counterexample when it is reversed (``make -C model hazards
THREADS=2 TIMEOUT=900``, 10 minutes in all). The decisions of the held-line bound are reversed in the run
whose bound reaches them, D23 at 32, and D24 and D25 at 4. Reversing D23
stops the cancel of both actions and the line read's bound fails first, so
the send's bound was seen to fail in a copy of the model that cancels only
on a held line read (30,345 states at the bound of 4).
