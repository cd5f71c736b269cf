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
clocked at 800 MHz, with about 48,000 standard cells and 16 SRAM macros. It has
no inner partitions, and the chip top level receives it as a hard macro. The
ports, registers and the outcome of colliding requests are given in the TRM
Interface Specification. This document covers the implementation.

The main performance figures are given in the table below.

============================= =============================== =================================
Figure                        Value                           Condition
============================= =============================== =================================
Host throughput on remap hits 51.2 GB/s (one 64 B request per no misses, no migration
                              cycle)

Remap-hit latency             6 cycles (limit 7)              accepting edge of ``host_req`` to
                                                              transferring edge of ``mem_req``,
                                                              ``mem_req_ready`` high

Redirect decision             within one cycle (S3)           request to the page in migration

Page migration                about 200 cycles                one 4 KB page, no other traffic

Replay queue depth            ``REPLAY_DEPTH`` = 16 (8 to 24, set after trial synthesis
                              even)
============================= =============================== =================================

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
``test_mode`` makes each synchronized reset follow its pin directly, so that
the reset is controllable from the tester.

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
file, the free lists, the release queue, the candidate lists and the status
counters. The macros are not reset. The fate of every request that the block
had accepted before its ports closed is given in the table below.

==================================== ===============================================================
Request at the reset                 Outcome
==================================== ===============================================================
Host read transferred on ``mem_req`` Answered. Its memory response (``mem_rsp_tag[16]`` = 0) is
and not yet answered on ``mem_rsp``  forwarded to the host after the reset, once ``host_rsp`` is
                                     offered again.

Host read whose response is held     Discarded. This includes data already received from memory and
inside the block                     reads served from the page buffer that have not transferred on
                                     ``host_rsp``.

Host request in S0 to S5, in the     Discarded, reads and posted writes alike.
replay queue or in the output queue,
not transferred on ``mem_req``

Internal read outstanding at memory  Its response carries the old epoch and is discarded.

Running migration                    Abandoned. The table in DRAM is unchanged unless the table
                                     write of its switch had already transferred. Its destination
                                     and reserved release entries are lost with the lists.

Compression stream in progress       Discarded by the engine on ``cmp_abort`` (section 2.6).

Register access in flight            Performed after the reset ends, then acknowledged. An effect it
                                     had before the reset was cleared by the reset, so it takes
                                     effect exactly once.
==================================== ===============================================================

Writes are posted, so the transaction layer has already completed every
discarded write. Software must treat a core reset as losing those writes and
the state of any migration.

2.5 Reset of reg_rst_n alone
----------------------------

A register port reset clears only the ``reg_clk``-domain handshake flops. The
register file, which is in the ``clk`` domain, keeps its contents, and core
traffic is not disturbed. An access in flight when ``reg_rst_n`` asserts is
performed at most once and is never acknowledged. It is performed if its
request had already crossed into the ``clk`` domain. After the release the
``reg_clk`` side starts no new access until the ``clk`` side has returned to
idle, so a stale acknowledgement can never complete a new request. The
requester keeps ``reg_req`` low while it is in reset itself.

2.6 After a core reset
----------------------

After the release of ``rst_n`` the remap unit invalidates all 256 sets of the
tag macros, four ways at once and one set per cycle, which takes 256 cycles.
``host_req_ready`` stays low until this sweep is done, and STATUS bit 0 then
rises. ``cmp_abort`` is 1 from the closing edge of the reset until the sweep is
done, so it lasts at least 256 cycles. No migration starts while it is 1.

Every internal memory request (one that the block makes itself) carries a
reset epoch bit in its tag. The epoch is held in a flop that each core reset
toggles once and that is otherwise not reset, so its power-up value is
arbitrary. A response
whose tag has ``mem_rsp_tag[16]`` = 1 and an epoch other than the current one
is discarded. Because the epoch has one bit, an internal read must be
answered before the second core reset that follows it. The bench memory model
answers well within the 256-cycle sweep, so this holds there by construction.

3 Units and pipeline
====================

3.1 Units
---------

The top module holds one instance of each unit below. The instance names are
fixed, because scripts, timing exceptions and reports name them.

============== ================ ====================================================================
Instance       Module           Contents
============== ================ ====================================================================
``u_host``     ``trm_host``     ingress registers, write-data pipeline, host response queue

``u_remap``    ``trm_remap``    tag and entry macros, way compare, entry select, fill, replacement,
                                init sweep

``u_replay``   ``trm_replay``   replay queue (``REPLAY_DEPTH`` entries of header, write data and
                                byte enables), miss status registers (``REPLAY_DEPTH``/2)

``u_heat``     ``trm_heat``     hash, read-modify-write pipeline with bypass, decay sweep

``u_migrate``  ``trm_migrate``  migration control, page buffer macros, compression stream, candidate
                                lists

``u_redirect`` ``trm_redirect`` migration slot register, per-line state, buffer read and write merge

``u_mem``      ``trm_mem``      request arbiter, in-order output queue, response split

``u_regs``     ``trm_regs``     handshake synchronizers, register file, free lists, release queue,
                                status counters
============== ================ ====================================================================

SRAM macros, clock gates and synchronizers are instantiated only through their
wrapper modules (``trm_sram_tag``, ``trm_sram_entry``, ``trm_regfile_heat``,
``trm_sram_buffer``, ``trm_clock_gate``, ``trm_sync`` and ``trm_reset_sync``).
No other module names a macro or a library cell. The macro inside each wrapper
is the instance ``u_macro``.

3.2 Hit pipeline
----------------

A host request moves through six stages. Stage S\ *k* is the cycle between
rising edges *k* and *k*\+1, where edge 0 is the edge at which ``host_req``
transfers. The stage contents are given below.

===== ==============================================================================================
Stage Contents
===== ==============================================================================================
S0    Request and write data in the west ingress registers.

S1    Set index (``addr[19:12]``) presented to the four tag and four entry macros, which sample it
      at the end of S1. Replays enter here ahead of new requests. A new request sends its heat
      increment.

S2    Macro read. The tag and entry words are registered at the end of S2.

S3    Compare of the four ways. Migration slot check (redirect decision). An engine action on the
      same line in this cycle counts as done.

S4    Entry select and address translation. A request that cannot complete goes to the replay queue.
      A miss allocates a miss status register.

S5    Translated request in the memory output register (or the buffer access for a redirected
      request). It transfers at edge 6.
===== ==============================================================================================

A hit with ``mem_req_ready`` high therefore takes 6 cycles, against a limit of
7. Write data follows its request in a matched pipeline. No stage after S0
ever stalls. A request that cannot complete at S4 (a miss, a line that has
not arrived in the page buffer, a host buffer access too close to the last
one) goes to the replay queue, so a blocked request never holds the pipeline.

``host_req_ready`` is a registered credit. For every request in S0 to S4 it
reserves a replay queue entry, an output queue entry and, for a read that may
be served from the page buffer, a host response queue entry. A replayed
request keeps its replay entry until it passes S4. With 16 replay entries the
host is held once about 11 requests are waiting.

The tag and entry macros are single-ported. A fill or an entry update takes
them for one cycle, and the credit drops ``host_req_ready`` for that cycle in
advance. With no misses and no migration one request is accepted every cycle.

3.3 Misses and fills
--------------------

A miss allocates a miss status register for its page (8 at the default depth)
and sends a table fetch, which reads the 64 B table line holding the page's
8 B entry. The request and its write data wait in the replay queue, as does
every later request to the same page. When the entry returns it is written
into the victim way, and the waiting requests re-enter at S1 ahead of new host
requests. The victim is chosen among the ways of the set that do not hold the
page in migration. A valid victim is offered to the heat unit as a demotion
candidate query.

3.4 Heat counters
-----------------

The heat unit holds 4,096 saturating 8-bit counters in 4 banks of 128 words of
8 counters. A page *p* (34 bits) maps to one counter by the hash below.

::

   h       = p[11:0] ^ p[23:12] ^ {2'b00, p[33:24]}
   bank    = h[1:0]
   word    = h[8:2]
   counter = h[11:9]

Each new host request increments its page's counter once, at its first pass
through S1. Replays do not count. The increment is a read-modify-write through
a 1R1W macro bank with a latency of 4 cycles (``HEAT_LATENCY``), and the new
count is reported 4 cycles after the increment is sent. Because a read and
a write of one word at the same edge return the old word, every read is
bypassed from the increments still in flight to the same word. One increment
per cycle to one word is sustained, every cycle, and the heat unit never
stalls the host.

When decay is enabled and ``DECAY_PERIOD`` is not 0, a sweep starts every
``DECAY_PERIOD`` cycles and halves every counter (``counter >> 1``). It visits
one word per cycle in a cycle where that word's bank has a free read and write
slot, so a sweep takes at least 512 cycles. A sweep that falls due while the
previous one is still running starts when that one ends. A decay and an
increment of one word in flight together apply the decay first, giving
``(old >> 1) + 1``. No increment is ever lost.

A demotion candidate query reads the count of a remap victim. It is answered
or dropped within 4 cycles, and it is dropped when no bank read slot is free.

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
   write to that line is in S3 to S5, and S3 counts an engine action in the
   same cycle as done.
5. A migration becomes active at one edge. Requests for its page that passed
   S3 before that edge leave ahead of the engine's first memory request,
   because host and engine requests share one in-order output queue behind
   the arbiter and the engine waits until S4 and S5 hold none of them.
6. The remap entry and the redirect slot switch at the same clock edge. At
   that edge every other copy of the entry is updated or discarded. Requests
   in S1 to S4 for that page are sent to replay, and an outstanding table
   fetch for that page has its response replaced by the new entry. The way
   that holds the migrating page is never chosen as a victim, and the slot
   records that way, or that the page is not cached. A fill of the page
   updates the record, so the switch writes the right way.
7. Cached entries are write-through. Every entry change is also written to
   the DRAM table, ahead of any later fetch of that line, so an eviction never
   writes back.
8. A migration ends only when every read it sent has been answered, and the
   next migration starts after that. A response of a cancelled or abandoned
   migration therefore never lands in the buffer of the next one.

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
   replaces it.
2. A promotion needed by a host request to a compressed page, whatever the
   mode and the count, because that request can be served only after the
   promotion.
3. In automatic mode (CTRL bit 0), a promotion candidate. A host access to a
   compressed page whose new count is at least the hot threshold adds the page.
4. In automatic mode, a demotion candidate. A remap victim that is mapped and
   uncompressed, is not the migrating page, and has a count under the cold
   threshold adds the page.

Each candidate list holds 4 pages. A page already in the list is not added
again, and a new page is dropped when the list is full. When the engine takes
a request it reads the page's entry, and it drops a request for a page in the
wrong state (a demotion of a compressed page, a promotion of an uncompressed
one). A page with ``mapped`` = 0 counts as uncompressed in the frame equal to
its page number. A migration starts only with its destination popped from
its free list and its release queue entries reserved (two for a demotion, one
for a promotion), and only while ``cmp_abort`` is 0. A promotion that lacks a
frame or release space is held, and STATUS bit 2 shows it.

5.2 Demotion
------------

A demotion of page P from frame F into a 16-chunk run R reads the 64 lines of F
into page A and streams them to the compression engine in line order as they
arrive, two beats a line (line *l* is beats 2\ *l* and 2\ *l*\+1, low half
first). The compressed beats are collected in page B, beat *k* at macro address
*k* >> 1 in the low or high macro by *k*\[0]. Beats past 128 are an overrun and
make the result not fit. After ``cmp_rx_last`` the result fits if
ceil(beats/8) is at most CHUNK_LIMIT, read at that moment. If it fits, the
block writes the *n* = ceil(beats/8) chunks to R as 64 B lines (4\ *n* lines
at ``R*256 + j*64``), switches the entry, writes the table line and releases F
and the unused chunks. Bytes of the last chunk past the end of the engine's
output have no defined value. If it does not fit, the demotion is abandoned
and R is released.

While a demotion runs, every host write to P is written to F, so F stays
complete. A write also merges into page A if its line has arrived, and waits
in replay while its line's read is in flight, so page A never misses it. A
read of an arrived line is served from page A, and any other read is sent to
F. A write to a line already sent to the compression engine cancels the
demotion. A cancel keeps feeding the engine to ``cmp_tx_last``, discards its
output to ``cmp_rx_last``, writes nothing to R and releases R.

5.3 Promotion
-------------

A promotion of page P from run R of *n* chunks into frame F reads the 4\ *n*
lines of R into page A, streams its 8\ *n* beats for decompression, and
collects the 128 output beats in page B. Page B serves redirected reads and
takes merged writes. Each line of page B is written out to F as soon as it is
complete, and the switch follows the last write-out request. While the
promotion runs, reads of lines in page B are served from it, and writes to
them merge into page B and also go to F with their byte enables. Requests to
lines not yet in page B wait in replay. An output of other than 128 beats
fails the promotion. The entry is then left unchanged, F is released and
STATUS bit 6 is set.

A host access to a compressed page cancels a running demotion that has not
begun writing its run, but only when a free frame and a release entry are
available for the promotion it needs. Otherwise the demotion goes on and the
promotion follows it.

5.4 Switch
----------

The remap entry and the redirect slot change at one edge (rule 6), and the
write-through of the table line enters the output queue at the same
time. A completed migration posts its release entries (section 5.6) and
increments MIGRATION_COUNT.

5.5 Sharing the buffer and the memory channel
---------------------------------------------

Host accesses to the page buffer for the migrating page (a served read, or the
read and write of a merge) are spaced at least four cycles apart, counted at
S3. A closer one goes to replay. Replays of the migrating page re-enter at a
fixed phase of the four-cycle pattern, so a replay cannot miss its slot
forever. The engine is guaranteed two of every four buffer edges and may use
any edge the host does not. Where host and engine both have a memory request
ready, the arbiter alternates between them, so the engine has every other
slot. A page therefore migrates under full host load, and the bench reports
the time with and without traffic.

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

The first estimate of the standard-cell area is 12,000 um\ :sup:`2` (48,000
cells at about 0.25 um\ :sup:`2` each). The trial synthesis replaces that
estimate, and the outline is frozen at RTL freeze. The resulting sizes are
listed below.

============================== ==================== ============ =============== ========== ===========
Basis                          Standard cells (um2) Macros (um2) Core area (um2) Width (um) Height (um)
============================== ==================== ============ =============== ========== ===========
First estimate                 12,000               11,657       43,810          187.2      234.0
Trial synthesis (to be filled) pending              11,657       pending         pending    pending
============================== ==================== ============ =============== ========== ===========

Every placement below is anchored to an edge or to the centre of the core and
is recomputed from the frozen outline. The figures use the first estimate.

7.2 Macro placement
-------------------

The 512-bit host and memory buses cross the block from west to east through a
middle band, so the macros sit along the north and south edges. ASAP7 macro
pins are all at one edge of the macro, so each cluster pairs mirrored macros
with their pin edges facing a common channel. The placement is given below,
with *x* and *y* the lower-left corner of each group in the core.

=========== ============== ============ =========== ================================================
Group       Macros         Size (um)    x, y (um)   Arrangement
=========== ============== ============ =========== ================================================
Remap row   4 tag, 4 entry 157.2 x 42.0 15.0, 2.0   Along the south edge in way order. In each way
                                                    the tag macro is mirrored (pins east) and faces
                                                    its entry macro (pins west) across an 8 um
                                                    channel that holds the way's compare. A 14.6 um
                                                    gap between ways 1 and 2 carries the clock and
                                                    register port entry. Neighbouring ways stand 4
                                                    um apart, back to back.

Page buffer 4 buffer       86.5 x 93.6  85.7, 138.4 A 2 x 2 cluster in the north-east, below the
                                                    compression engine pins. Page A is the upper row
                                                    and page B the lower. The low halves are
                                                    mirrored, so all four pin edges face one 20 um
                                                    vertical channel.

Heat banks  4 regfile      26.7 x 67.2  15.0, 164.8 A 2 x 2 cluster in the north-west. The west
                                                    column is mirrored, so the pins face a 10 um
                                                    channel.
=========== ============== ============ =========== ================================================

7.3 Sizes and margins
---------------------

The margins and channels are derived from what they must hold, as shown below.

============================ =======================================================================
Size                         Derivation
============================ =======================================================================
West and east margins, 15 um No macro comes within 15 um of the west or east edge. Each edge holds
                             about 1,175 port registers, 428 um2 of scan flops, which fill about 3
                             um of the 234 um edge at 60% density. The rest holds the buffer trees
                             of the ready inputs and the pin escape, and keeps each port register
                             within a short wire of its pin.

Remap way channel, 8 um      Holds one way's 34-bit tag compare and entry-select registers, about
                             200 cells beside 42 um of macro edge.

Centre gap, 14.6 um          The rest of the 187.2 um width after the two 15 um margins, the four
                             ways of 33.65 um and the two 4 um gaps between neighbouring ways.

Buffer channel, 20 um        Holds the read-data registers and write-data selection of the four
                             buffer macros (about 2,048 bits, 750 um2) and the 520 compression port
                             registers (190 um2). About 940 um2 at 50% density needs 1,870 um2,
                             which is 20 um by the cluster's 93.6 um height.

Heat channel, 10 um          Holds the bank-side read and write registers and the bypass of the four
                             banks, about 400 um2 at 60% density over the 67.2 um height.

Middle band, 94.4 um         Between the remap row (top at 44.0 um) and the buffer cluster (bottom
                             at 138.4 um). At least 1,100 data bits cross it from west to east (576
                             of host write data and byte enables, 529 of memory response). The band
                             offers 1,960 M4 tracks and 1,470 M6 tracks, so these use about a third
                             of its horizontal capacity.

Edge clearance, 2 um         The remap row stands 2 um above the south edge and the north clusters 2
                             um below the north edge, which is the power grid's macro halo.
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

On the west and east edges each layer carries about 590 pins over 234 um, one
every 0.4 um, which is every eighth M4 track and every sixth M6 track. The
macros block only M1 to M4, so wires may cross them on M5 and M7 (vertical) and
on M6 (horizontal). Signals use M1 to M7. M8 and M9 belong to the chip's grid.

8 Clocking
==========

8.1 Tree structure
------------------

The clock enters at the south centre. A trunk on M6 and M7 with large buffers
carries it about 117 um to the root at the core centre. One clock gate for each
unit sits near the root, and register banks below it are gated by their
enables. An idle block therefore stops its clock at the unit gates, which the
idle power limit of 15% of full load needs. Branches that run to the far
corners fold the unit enable into their bank gates instead, so no path crosses
more than one gate. The clock gates take ``scan_en`` as their test enable. The
register port synchronizers run on the ungated clocks, so a request that
arrives while a unit is idle is still seen.

8.2 Insertion delay
-------------------

The insertion delay is budgeted by level below. The farthest sink is about
211 um from the root (93.6 um across and 117 um down).

============ =========== ===================================================
Level        Budget (ps) Contents
============ =========== ===================================================
Trunk        60          south centre to the root, about 117 um on M6 and M7
Distribution 150         root to the branch points of each region
Clock gate   60          one unit gate or one bank gate
Leaves       40          last buffer level to the flops and macro clock pins
Total        310         limit 350, margin 40
============ =========== ===================================================

8.3 Skew and the SRAM clock offset
----------------------------------

The SRAM clock pins hang on the register tree of their own unit, not on a
separate macro tree. They arrive 20 to 40 ps before the flops that drive their
inputs. This covers the macros' 50 ps hold (55 ps derated) without delay
cells. With 8 ps of hold uncertainty, the hold requirement at an SRAM input
falls to 23 to 43 ps, against about 40 ps of flop clock to output at the fast
corner plus the input wire. The read data leaves 218 ps after the early SRAM
clock, so hold from the read data into nearby flops is safe.

Skew must stay within 80 ps over all flops and SRAM clock pins of ``clk``,
offset included. The flop-to-flop skew is therefore held to 40 ps, and the
SRAM offset takes the other 40 ps at most. The hand-off includes a report of
the insertion delay at every SRAM clock pin against the flops it exchanges
data with. ``reg_clk`` has its own small tree under the same limits.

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
Static IR drop must stay within 3% of the supply per rail, with 2 mW in each
SRAM macro (32 mW for the 16). The analysis feeds the grid at the points where
the chip grid meets the M7 pins, so the limit covers the block's own drop and
the chip top level accounts for the drop above it.

10 Test
=======

Every flop except the synchronizer flops is a scan flop. The scan flops are
swapped in after the floorplan and stitched into 32 chains by location after
the first global placement. Chain 31 holds the ``reg_clk`` domain and chains 0
to 30 the ``clk`` domain, so no chain crosses clocks. No chain ends on a
synchronizer's first stage. Chains 0 to 30 are balanced to within one flop.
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

The replay queue depth is the size parameter. It is set after the trial
synthesis, within 8 to 24, to bring the cell count nearest 48,000.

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
here. Each runs in under five minutes, and every counterexample becomes a
bench test.

12.2 Testbench
--------------

The self-checking testbench ``trm_tb`` is written from this specification and
the interface specification, and uses the reference model as its scoreboard.
Its memory model answers with random latency, keeps the order of requests to
one line and reorders across lines. It drives ``mem_req_ready`` and
``mem_wr_ready`` independently. Its compression model gives an output length
that depends on the data, longer than 128 beats for incompressible data. It is
not reset by ``rst_n``, and it obeys ``cmp_abort``. A run is chosen by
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
                       migration_cycles``.

``migrate_loaded``     Each direction under full host load, with partial writes to the migrating
                       page. Prints ``FIGURE migration_loaded_cycles``.

``merge_cancel``       Merges, cancels, an overrun and a failed promotion, with an empty frame list.

``reset_core``         ``rst_n`` alone in mid-traffic and mid-migration, with an access in the first
                       cycle after the block is ready.

``reset_reg``          ``reg_rst_n`` alone during register accesses and core traffic, with an access
                       in the first cycle after it ends.

``regs``               Every register, the free lists, the release queue and manual migrations.

``backpressure``       Random ready patterns on every output channel, independent on the two memory
                       write channels.

``random`` (two seeds) Random mixes in automatic mode.
====================== =============================================================================

12.3 Other checks
-----------------

A scan shift simulation runs a pattern through every chain of the stitched
netlist. A four-state simulation checks that no control output is unknown
after reset. The synthesized and placed netlists are proved equivalent to the
RTL. The insertion delay at the SRAM clock pins, the hit latency, the migration
time and the idle-to-full-load power ratio are measured against the targets.

13 Open items
=============

The items below are to be settled from the trial synthesis and the RTL.

- Trial synthesis figures. The standard-cell area, the core size of
  section 7.1 and the chosen ``REPLAY_DEPTH`` with its cell count.
- Queue depths. The output queue and the host response queue.
- Buffer phase alignment. Which two of every four buffer edges the host uses,
  and the phase at which replays of the migrating page re-enter (section 5.5).
- Scan chain lengths. The flop count of each chain after stitching.
- Demanded promotions. How more than one compressed page waiting in replay is
  recorded, and in which order they are promoted (section 5.1).
- Unpaired memory write at a core reset. Because a write's request and data
  transfer independently, a core reset can close the memory ports after one
  half of a write has transferred and not the other. The front end would then
  pair the next write's data with the wrong request. The rule that completes
  or cancels such a write is open.
- Host response queue at a core reset. Section 2.4 discards responses held
  inside the block. This is to be confirmed against the host interface RTL.
- Protocol models. What the two models leave out, and what they found.
- Core to die margin of the outline.
