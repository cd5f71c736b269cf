=========================================================
Tiered-Memory Region Manager: Interface Specification
=========================================================

1 Design as seen from the ports
===============================

The tiered-memory region manager (``trm``) takes 64 B host requests from the
CXL.mem transaction layer on its west edge, translates each host page to a
device location, and passes the request to the DRAM controller front end on
its east edge. A page lives either in a 4 KB frame of the uncompressed region or
in a run of 256 B chunks of the compressed region. The block moves pages
between the regions through a compression engine on its north edge. Software
configures it and keeps its free lists through a register port on the south
edge, which runs on its own clock.

This specification describes revision 2 of the block, which releases 1.3 and
1.4 implement. Releases up to 1.2 differ from it only in the value of ID and
in what clears STATUS bit 6 (section 9.3).

On a remap hit the block takes one request per cycle and sends it on 6 cycles
later. A request that misses waits inside the block while the block fetches
the page's entry from a table in DRAM. Every channel except the register port
is valid/ready, and every bus is a packed vector. Bytes are little-endian on
every bus, so byte *i* of a 512-bit line is ``data[8i+7:8i]`` with byte enable
``be[i]``.

The block has 3,024 signal pins in the interfaces below.

==================================== ===== =========== =====
Interface                            Edge  Clock       Pins
==================================== ===== =========== =====
Host request, write data, read       west  ``clk``     1,174
response

Memory request, write data, read     east  ``clk``     1,176
response

Compression engine and ``cmp_abort`` north ``clk``     520

Register port                        south ``reg_clk`` 84

Clocks, resets and test              south             70
==================================== ===== =========== =====

2 Transfer rules
================

A valid/ready channel transfers at a rising edge of its clock at which valid
and ready are both 1. A valid that has been offered is never withdrawn, and its
payload stays stable until it transfers. The only exception is a reset, which
clears the valid (section 10). Valid never depends combinationally on ready.
Every output of the block leaves a register, and every input is registered
at its edge, so no combinational path runs from an input pin to an output pin.

3 Host interface
================

3.1 Ports
---------

The host request channel carries reads and writes. Its ports are listed below.

=================== === ===== ==== ======= ======================================================
Port                Dir Width Edge Clock   Description
=================== === ===== ==== ======= ======================================================
``host_req_valid``  in  1     west ``clk`` Request offered.

``host_req_ready``  out 1     west ``clk`` Request accepted. Low during reset and the init sweep.

``host_req_addr``   in  46    west ``clk`` Byte address. Bits 5 to 0 are ignored.

``host_req_tag``    in  16    west ``clk`` Returned with the read response.

``host_req_opcode`` in  2     west ``clk`` Bit 0 is 1 for a write and 0 for a read. Bit 1 is
                                           reserved and ignored.
=================== === ===== ==== ======= ======================================================

The write data of a host write travels on its own channel, listed below.

================= === ===== ==== ======= =========================================================
Port              Dir Width Edge Clock   Description
================= === ===== ==== ======= =========================================================
``host_wr_valid`` in  1     west ``clk`` Write data offered. Asserted with ``host_req_valid`` of a
                                         write and never otherwise.

``host_wr_ready`` out 1     west ``clk`` Equal to ``host_req_ready``.

``host_wr_data``  in  512   west ``clk`` Line data.

``host_wr_be``    in  64    west ``clk`` Byte enables.
================= === ===== ==== ======= =========================================================

The block answers each host read on the response channel below.

================== === ===== ==== ======= ==================
Port               Dir Width Edge Clock   Description
================== === ===== ==== ======= ==================
``host_rsp_valid`` out 1     west ``clk`` Response offered.
``host_rsp_ready`` in  1     west ``clk`` Response accepted.
``host_rsp_tag``   out 16    west ``clk`` Tag of the read.
``host_rsp_data``  out 512   west ``clk`` Line data.
================== === ===== ==== ======= ==================

3.2 Host transfers
------------------

A read is one transfer on ``host_req``. A write is a transfer on ``host_req``
and one on ``host_wr`` at the same edge. A write with all 64 byte enables set
is a full write, and any other is a partial write. Writes are posted and get no
response. Every read gets exactly one response, with its tag and the line's
data. Reads of different lines may be answered in any order. Two reads of one
line may also be answered in either order, because one may be served from the
page buffer while an older one goes to memory. Reads and writes of one line
take effect in host order, so a read returns the data of the last
earlier write to its line, merged byte by byte over all earlier writes.

``host_req_ready`` is a registered credit, whose exact rule is given in the
TRM Block Specification, section 3.3. It is low in the cases below.

- During a core reset and the init sweep that follows it.
- For single cycles in which a fill, an entry update or a replay takes the
  remap macros.
- Every other cycle while a table fetch or a migration request waits for the
  memory request channel.
- In the second cycle after a request to the migrating page is accepted,
  once that request stands in the first pipeline stage. A second such request
  can be accepted at the edge right after the first, so two can be accepted
  on consecutive edges, and no four consecutive edges accept more than two
  (for example at cycles 0, 1, 4 and 5). The block sends the second of two
  close requests round again internally, so no data is affected.
- While the replay queue (``REPLAY_DEPTH`` = 8 entries), the memory output
  queue (8) or the memory write-data queue (16) would have no room for
  another request.

No entry is reserved for a host response. A response that the host does not
take holds the memory response input of 2 entries, and ``mem_rsp_ready`` is
low while that input is full. With the block ready, no misses and no
migration, ``host_req_ready`` stays high. A request to a page whose entry is
cached transfers on ``mem_req`` 6 cycles after it transferred on ``host_req``,
when ``mem_req_ready`` is high and nothing waits ahead of it.

4 Memory interface
==================

4.1 Ports
---------

The memory request channel carries host requests after translation and the
block's own requests. Its ports are listed below.

================== === ===== ==== ======= ========================================================
Port               Dir Width Edge Clock   Description
================== === ===== ==== ======= ========================================================
``mem_req_valid``  out 1     east ``clk`` Request offered.

``mem_req_ready``  in  1     east ``clk`` Request accepted.

``mem_req_addr``   out 46    east ``clk`` Device byte address of a 64 B line. Bits 5 to 0 are 0.

``mem_req_tag``    out 17    east ``clk`` Bit 16 is 0 for a host request (bits 15 to 0 are the
                                          host's tag) and 1 for an internal request (section 4.4).

``mem_req_opcode`` out 2     east ``clk`` 0 is a read and 1 a write.
================== === ===== ==== ======= ========================================================

The write data channel toward memory is listed below.

================ === ===== ==== ======= ====================
Port             Dir Width Edge Clock   Description
================ === ===== ==== ======= ====================
``mem_wr_valid`` out 1     east ``clk`` Write data offered.
``mem_wr_ready`` in  1     east ``clk`` Write data accepted.
``mem_wr_data``  out 512   east ``clk`` Line data.
``mem_wr_be``    out 64    east ``clk`` Byte enables.
================ === ===== ==== ======= ====================

The front end answers reads on the response channel below.

================= === ===== ==== ======= ==================
Port              Dir Width Edge Clock   Description
================= === ===== ==== ======= ==================
``mem_rsp_valid`` in  1     east ``clk`` Response offered.
``mem_rsp_ready`` out 1     east ``clk`` Response accepted.
``mem_rsp_tag``   in  17    east ``clk`` Tag of the read.
``mem_rsp_data``  in  512   east ``clk`` Line data.
================= === ===== ==== ======= ==================

4.2 Write channel rule
----------------------

The write request and the write data are independent channels. Write data
transfers on ``mem_wr`` in the order of the write requests on ``mem_req``, and
each beat may transfer before, with or after its request. The front end pairs
the *k*\ th write data beat with the *k*\ th write request. A host write
carries the host's byte enables, and the block's own writes carry the byte
enables given in section 4.4.

4.3 Order and responses
-----------------------

The front end keeps the order of requests to one line, reads and writes alike.
It answers every read exactly once, in any order across lines. ``mem_rsp``
carries responses to reads only. A response with ``mem_rsp_tag[16]`` = 0 is
forwarded to the host as ``host_rsp`` with bits 15 to 0 as its tag. The block
sends a host request to memory only in host order for its line (section 11).

4.4 Internal requests
---------------------

Internal requests, which the block makes itself, have ``mem_req_tag[16]`` = 1,
with the fields below.

===== ===== ======================================================================================
Bits  Field Values
===== ===== ======================================================================================
15    Epoch Current reset epoch (section 10.1)

14:12 Kind  0 table fetch, 1 migration line read, 2 migration write, 3 table write

11:0  Index Kind 0: bits 10 to 8 the entry's slot ``p[2:0]``, and bits 7 to 0 the miss status
            register number with bit 11 clear, or bit 11 set and bits 7 to 0 zero for the engine's
            own fetch. Kinds 1 and 2: the line index in the page or run. Kind 3: 0.
===== ===== ======================================================================================

The traffic of each kind is described below. F is a frame number, R a chunk
pointer, *n* a chunk count and *l* a line index.

=================== ====== ================================== ======================================
Kind                Opcode Address                            Data
=================== ====== ================================== ======================================
Table fetch         read   ``TABLE_BASE + (p >> 3) * 64`` for none
                           page *p*

Migration line read read   ``{F, l, 6'b0}`` for a demotion,   none
                           ``R*256 + j*64`` for a promotion
                           (*j* < 4\ *n*)

Migration write     write  ``R*256 + j*64`` for a demotion    all 64 byte enables set
                           result, ``{F, l, 6'b0}`` for a
                           promotion write-out

Table write         write  ``TABLE_BASE + (p >> 3) * 64``     the 8 B entry in bytes ``8*p[2:0]`` to
                                                              ``8*p[2:0]+7``, only those 8 byte
                                                              enables set
=================== ====== ================================== ======================================

A host write that a demotion also sends to the old frame, or that a promotion
also sends to the new frame, is the host's own request with its own tag and
byte enables.

5 Compression engine interface
==============================

5.1 Ports
---------

The block sends one page stream at a time to the compression engine and takes
the engine's output back. The ports are listed below.

================ === ===== ===== ======= =========================================================
Port             Dir Width Edge  Clock   Description
================ === ===== ===== ======= =========================================================
``cmp_tx_valid`` out 1     north ``clk`` Beat offered to the engine.

``cmp_tx_ready`` in  1     north ``clk`` Beat accepted.

``cmp_tx_data``  out 256   north ``clk`` Beat data.

``cmp_tx_last``  out 1     north ``clk`` Last beat of the stream.

``cmp_tx_op``    out 1     north ``clk`` 0 compress, 1 decompress. Constant over a stream.

``cmp_rx_valid`` in  1     north ``clk`` Output beat offered.

``cmp_rx_ready`` out 1     north ``clk`` Output beat accepted.

``cmp_rx_data``  in  256   north ``clk`` Output beat data.

``cmp_rx_last``  in  1     north ``clk`` Last output beat.

``cmp_abort``    out 1     north ``clk`` Registered. While 1 the engine clears its stream (section
                                         5.3).
================ === ===== ===== ======= =========================================================

5.2 Streams
-----------

The engine carries one stream at a time, in order. Its output comes back in
order and ends with ``cmp_rx_last``. The block sends no beat of a new stream
before the previous stream's ``cmp_rx_last`` has transferred. A stream of a
cancelled demotion is still sent to its last beat, and its output is accepted
and discarded.

A compress stream (``cmp_tx_op`` = 0) is exactly 128 beats, one 4 KB page sent
in line order. Line *l* of the page is beats 2\ *l* (bytes 0 to 31 of the
line) and 2\ *l*\+1 (bytes 32 to 63). Its output may have any length of at
least one beat. The block accepts every output beat, and it treats more than
128 beats as an overrun.

A decompress stream (``cmp_tx_op`` = 1) is the chunk run of the page, 8 beats
for each of its *n* chunks. The engine must ignore input past the end of its
compressed data, because the last chunk is padded with undefined bytes. The
output must be exactly 128 beats in the line order above, and any other length
fails the promotion.

5.3 Abort
---------

``cmp_abort`` is 1 from a core reset until the block is ready again, at least
256 cycles. While it is 1 the engine discards the stream in progress and all
output not yet transferred, and neither offers output nor accepts beats. The
block holds ``cmp_tx_valid`` and ``cmp_rx_ready`` low while ``cmp_abort`` is 1,
and starts no stream before it has fallen. The engine must be empty when
``cmp_abort`` falls. The engine is never reset by ``rst_n``.

5.4 Engine figures assumed by the migration budget
--------------------------------------------------

The migration time goal of the TRM Block Specification, section 5.8, is
measured with the testbench's compression engine model in its settings for
the ``migrate_quiet`` run. These are the model's figures, not requirements on
the engine, and the budget rests on them. They are given below.

======================= ============================================================================
Figure                  Value
======================= ============================================================================
Input rate              one beat per cycle (``cmp_tx_ready`` high in every cycle of a stream, low
                        from its last beat until its output's ``cmp_rx_last`` has transferred)

Output latency          3 cycles from the input beat that completes an output beat to the edge at
                        which that beat can first transfer

Output rate             one beat per cycle, without gaps

Compress                in groups of 16 input beats. A group gives one header beat and one literal
                        for each beat that is neither zero nor equal to the one before it, all
                        produced when the group's 16th beat arrives.

Decompress              each literal input beat gives its output beat and the zero or repeated beats
                        that follow it, so the output follows the input beat by beat

Test page               the first 5 beats of every 16 are literals and the rest zero, so 128 beats
                        compress to 48 (6 chunks, a ratio of 8 to 3) and 48 decompress to 128
======================= ============================================================================

6 Register port
===============

6.1 Ports
---------

The register port is a four-phase request/acknowledge handshake on
``reg_clk``, asynchronous to ``clk``. Its ports are listed below.

============= === ===== ===== =========== ========================================
Port          Dir Width Edge  Clock       Description
============= === ===== ===== =========== ========================================
``reg_req``   in  1     south ``reg_clk`` Access requested.
``reg_ack``   out 1     south ``reg_clk`` Access done.
``reg_write`` in  1     south ``reg_clk`` 1 for a write, 0 for a read.
``reg_addr``  in  16    south ``reg_clk`` Byte address. Bits 1 and 0 are ignored.
``reg_wdata`` in  32    south ``reg_clk`` Write data.
``reg_rdata`` out 32    south ``reg_clk`` Read data, valid while ``reg_ack`` is 1.
============= === ===== ===== =========== ========================================

6.2 Handshake
-------------

The requester raises ``reg_req`` with ``reg_addr``, ``reg_write`` and
``reg_wdata`` stable, and holds them while ``reg_req`` is high. The block
accepts an access at a ``reg_clk`` edge at which ``reg_req`` is high,
``reg_ack`` is low, no access is open, the done level of the previous access
has fallen and the port is not in reset. It captures the address, the write
flag and the data at that edge and performs the access exactly once in the
``clk`` domain. With the core running, ``reg_ack`` rises at the third
``reg_clk`` edge after the accepting edge, with ``reg_rdata`` valid. The
request crosses two synchronizer stages into the ``clk`` domain, where the
access is performed within six ``clk`` cycles of the accepting edge, before
the next ``reg_clk`` edge, and the acknowledgement crosses two stages back. The requester then drops
``reg_req``, and ``reg_ack`` falls at the first ``reg_clk`` edge at which the
block sees ``reg_req`` low. The access stays open until that edge, and its
done level falls only after it, so the next access is accepted later by the
two stages that the done level crosses. ``reg_rdata`` stays stable until the next
acknowledgement. A write returns 0 on ``reg_rdata``. A read returns the value
that the register holds just before the ``clk`` edge at which the access is
performed, and a write takes effect at that edge. The one exception is the
clear of STATUS bit 6, which takes effect one edge later (section 9.3).

7 Clock, reset and test ports
=============================

The remaining ports are listed below.

============= === ===== ===== ===== =============================================================
Port          Dir Width Edge  Clock Description
============= === ===== ===== ===== =============================================================
``clk``       in  1     south       Core clock, 1.25 ns.

``rst_n``     in  1     south async Core reset, active low.

``reg_clk``   in  1     south       Register port clock, 10 ns, asynchronous to ``clk``.

``reg_rst_n`` in  1     south async Register port reset, active low.

``scan_en``   in  1     south       Scan shift enable. 0 in functional mode.

``test_mode`` in  1     south       Test mode. Makes each synchronized reset follow its pin. 0 in
                                    functional mode.

``scan_in``   in  32    south       Scan chain inputs. Chain 31 is on ``reg_clk``.

``scan_out``  out 32    south       Scan chain outputs. 0 in the RTL.
============= === ===== ===== ===== =============================================================

8 Formats
=========

8.1 Host address
----------------

A host address divides into the fields below.

====== =============== =====================
Field  Bits            Use
====== =============== =====================
Page   ``addr[45:12]`` 34-bit page number
Tag    ``addr[45:20]`` 26-bit remap tag
Set    ``addr[19:12]`` one of 256 remap sets
Line   ``addr[11:6]``  line in the page
Offset ``addr[5:0]``   ignored
====== =============== =====================

8.2 Remap entry
---------------

Each page has a 64-bit remap entry, laid out as below. Bits not listed are 0.

===== ============= ===============================================================
Bits  Field         Meaning
===== ============= ===============================================================
63    mapped        1 if the entry gives the location, 0 if the page maps to itself
62    compressed    1 if the page is in the compressed region
61:58 count         number of chunks, 1 to 15 (compressed pages only)
37:0  chunk pointer device address >> 8 of the first chunk (compressed pages)
33:0  frame         device address >> 12 of the frame (uncompressed pages)
===== ============= ===============================================================

An entry with ``mapped`` = 0 maps the page to the frame equal to its page
number, so a zeroed table is the identity. A hit on an uncompressed page
translates the address to ``{frame, addr[11:6], 6'b0}``. An access to a
compressed page is served only from or after the page's promotion.

8.3 Table in DRAM
-----------------

The entry of page *p* lies at ``TABLE_BASE + p*8``, little-endian. A table
fetch reads the whole 64 B line at ``TABLE_BASE + (p >> 3)*64`` and takes
entry ``p[2:0]`` from it. Table addresses wrap at 46 bits. An entry update
writes that line with only its 8 byte enables set. The block caches entries
write-through, so the table is always current except for a change in the
output queue, and software may read it.

8.4 Chunk runs
--------------

Chunk pointers on the run free list are 4 KB aligned (the low 4 bits 0), and
each run is 16 chunks. A compressed page of *n* chunks occupies chunks R to
R+\ *n*\-1 of its run. Chunk *c* holds output beats 8\ *c* to 8\ *c*\+7, and
the 64 B line at ``R*256 + j*64`` holds beats 2\ *j* (bytes 0 to 31) and
2\ *j*\+1. A demotion writes only the ceil(beats/2) lines that hold output
beats, and the rest of the last chunk is not written.

9 Registers
===========

9.1 Register map
----------------

Registers are 32 bits wide at the byte addresses below. ``reg_addr[1:0]`` is
ignored. An unlisted address, including every address from 0x50 up, reads 0
and ignores writes. A write-only register reads 0, and a write to a
read-only register is ignored. STATUS is read-only except for bit 6, which
is write-one-to-clear (W1C). A write with the bit at 1 clears it, and a write
with the bit at 0 leaves it unchanged. Every register is reset by ``rst_n``
to the value given, and none by ``reg_rst_n``. The write-only registers hold
no readable state and have no reset value.

======= =============== ====== ========== ==========================================================
Address Name            Access Reset      Fields
======= =============== ====== ========== ==========================================================
0x00    ID              RO     0x54524D02 block and revision (0x54524D01 up to release 1.2)

0x04    CTRL            RW     0          [0] auto_migrate, [1] decay_enable

0x08    STATUS          RO     0x98, then [0] ready (init sweep done), [1] engine busy (from the
                               0x19       take of a request, with its table fetch, to the end of its
                                          migration or its drop), [2] promotion held (no free frame
                                          or release space), [3] frame list empty, [4] run list
                                          empty, [5] release queue not empty, [6] promotion failed
                                          (W1C), [7] engine abort (``cmp_abort``)

0x0C    TABLE_BASE_LO   RW     0          [31:6] table device address bits 31 to 6

0x10    TABLE_BASE_HI   RW     0          [13:0] table device address bits 45 to 32

0x14    THRESHOLDS      RW     0x04C0     [7:0] hot threshold, [15:8] cold threshold

0x18    CHUNK_LIMIT     RW     15         [3:0] most chunks a demotion result may take, 0 abandons
                                          every demotion

0x1C    DECAY_PERIOD    RW     0          cycles of ``clk`` between decay sweeps, 0 for none

0x20    FRAME_PUSH_LO   WO                frame number bits 31 to 0

0x24    FRAME_PUSH_HI   WO                [1:0] frame number bits 33 and 32. The write pushes the
                                          frame.

0x28    RUN_PUSH_LO     WO                chunk pointer bits 31 to 0 of a 16-chunk run

0x2C    RUN_PUSH_HI     WO                [5:0] chunk pointer bits 37 to 32. The write pushes the
                                          run.

0x30    LIST_COUNT      RO     0          [7:0] free frames, [15:8] free runs, [23:16] release
                                          entries

0x34    RELEASE_LO      RO     0          head release entry, address bits 31 to 0

0x38    RELEASE_HI      RO     0          [5:0] address bits 37 to 32, [20:16] count (0 to 16),
                                          [31] valid. The read pops the entry.

0x3C    MIGRATE_LO      RW     0          page number bits 31 to 0

0x40    MIGRATE_HI      WO                [1:0] page number bits 33 and 32, [31] direction (1
                                          demote, 0 promote). The write requests the migration.

0x44    HIT_COUNT       RO     0          remap hits, wrapping

0x48    MISS_COUNT      RO     0          remap misses, wrapping

0x4C    MIGRATION_COUNT RO     0          [15:0] completed, [31:16] cancelled, abandoned or failed,
                                          each wrapping
======= =============== ====== ========== ==========================================================

9.2 Register behaviour
----------------------

The ready bit of STATUS rises when the init sweep after a core reset is done,
and bit 7 falls one edge later, so a read performed at that one edge returns
both bits at 1 (section 6.2).
STATUS bit 6 is set by a failed promotion and cleared by software, as section
9.3 gives. HIT_COUNT and MISS_COUNT count each host request once, at its
first lookup, as a hit if its page is cached and a miss otherwise. Replays
are not counted.

The frame and run free lists hold 8 entries each. A write of FRAME_PUSH_HI
pushes the frame formed from it and the last FRAME_PUSH_LO value, and
FRAME_PUSH_LO keeps its value for the next push. A push to a full list is
dropped. RUN_PUSH works in the same way, and bits 3 to 0 of the pushed chunk
pointer are forced to 0. The release queue holds 8 entries. An entry's address
is a frame number when its count is 0 and a chunk pointer otherwise. A read of
RELEASE_HI pops the head entry if there is one, and a read of RELEASE_LO does
not pop. When the queue is empty both RELEASE_LO and RELEASE_HI read 0, so bit
31 is clear, and nothing is popped. The counters wrap.

A write of MIGRATE_HI requests a migration of the page formed from it and
MIGRATE_LO. One manual request is pending at a time, and a new write replaces
it. When the engine takes the request, the request is cleared, unless the
taken request is the one that the same write has just replaced. The engine
takes a manual request only when it is idle and holds the destination and
release space the request needs, and before any other request. It fetches the
page's entry and drops a request for a page in the wrong state: a demotion of
a compressed or unmapped page, or a promotion of an uncompressed one. A
running migration is never interrupted by a register write.

TABLE_BASE may be changed only while no host request and no migration is in
the block (STATUS bit 1 clear). Cached entries are kept. A change at any
other time has no defined outcome.

9.3 STATUS bit 6 and ID
-----------------------

STATUS bit 6 records that a promotion has failed, which software must treat
as a data fault of the run (TRM Block Specification, section 5.3). It is set
at the edge at which a promotion's length check fails (section 5.2), and it
is cleared only by a write of STATUS with bit 6 at 1 or by a core reset. A
completed promotion leaves it as it is.

Let E be the ``clk`` edge at which a write of STATUS with ``reg_wdata[6]`` = 1
is performed (section 6.2). Bit 6 is cleared at edge E+1, unless a failure
sets it at that same edge, in which case it stays set. A failure at edge E or
earlier is therefore cleared, and a failure at E+1 or later leaves bit 6 set.
A read performed at E+1 still returns bit 6 at 1, because it returns the
value just before its edge. The acknowledgement of the write crosses two
``reg_clk`` synchronizer stages after E, so a read that is requested after
the write has been acknowledged is performed after E+1. The clear works in
the same way whether the engine is idle or a migration is running. A core
reset clears bit 6 at any time, and a register port reset leaves it
unchanged (section 10.2).

A write of STATUS with bit 6 at 0 changes nothing, and no write changes any
other bit of STATUS. Every write of STATUS is acknowledged like any other
register write and returns 0 on ``reg_rdata``.

Software polls STATUS. Bit 6 at 1 means that at least one promotion has
failed since the bit was last cleared. Software handles the fault and then
writes STATUS with bit 6 at 1 (0x00000040) to clear the bit, unless it
recovers by a core reset, which clears it too. A failure between the read
that found the bit set and edge E+1 is merged with the failure that was
read.

ID reads 0x54524D02 from release 1.3 on. Releases 1.0 to 1.2 read
0x54524D01 and clear bit 6 in another way, as listed below, so software that
meets both reads ID once after a core reset.

================ ======================================= =========================================
Item             Releases 1.0 to 1.2                     Releases 1.3 and 1.4
================ ======================================= =========================================
ID               0x54524D01                              0x54524D02

STATUS bit 6     read-only                               write-one-to-clear

Bit 6 is set     at the edge at which a promotion's      in the same way
                 length check fails

Bit 6 is cleared at the switch of the next promotion     by a write of STATUS with bit 6 at 1, one
                 that completes (section 11.3), or by a  edge after the write is performed, or by
                 core reset                              a core reset
================ ======================================= =========================================

In releases up to 1.2 a failure can be cleared by a later completed
promotion before software reads STATUS. This happens when the failed
promotion is requested again and succeeds, or when a manual promotion of
another page completes after it. The fault then goes unseen, so bit 6 at 0
does not show that no promotion has failed. A failure and the promotion that
clears the bit never fall on one edge there, because one migration runs at a
time. A write of STATUS is ignored by those releases, including the write of
0x00000040, so one driver sequence serves both.

10 Resets
=========

10.1 Core reset
---------------

``rst_n`` is asynchronous at the pin and synchronized in the ``clk`` domain for
both assertion and release. The ports close at the third rising edge of
``clk`` after ``rst_n`` falls (the fourth if the synchronizer resolves late).
At that edge every ready and valid output of the ``clk`` domain, the memory
channels included, is cleared, and ``cmp_abort`` is set. A transfer can still
happen at that edge, and the request it carries is treated like every other
request accepted before the reset. The rest of the logic is reset one edge
later. ``rst_n`` must be low for at least three ``clk`` cycles.

After the release the memory response and host response channels reopen as
soon as the logic is out of reset, so that the host reads still outstanding at
memory are answered. The host request channel stays closed for the init sweep
of 256 cycles. ``host_req_ready`` and STATUS bit 0 rise, and ``cmp_abort``
falls, when the sweep is done. A core reset leaves the ``reg_clk`` domain as it
is. The outcome for every request accepted before the reset is given below.

=================================== ============================================================
Request at the reset                Outcome
=================================== ============================================================
Host read transferred on            Answered on ``host_rsp`` after the reset.
``mem_req``, response not yet
transferred on ``mem_rsp`` when the
ports closed

Host read whose response is held    Discarded.
inside the block

Host request not yet transferred on Discarded, reads and writes alike.
``mem_req``

Memory write with only its request  The other half is never offered. The front end must drop the
or only its data transferred        unpaired half (integration rule below).

Internal read outstanding at memory Response discarded (old epoch).

Running migration                   Abandoned. The table in DRAM holds the new entry only if the
                                    switch's table write had transferred.

Host write to a promotion's page    Lost if the switch's table write had not transferred: the
sent to the new frame               table still names the run, which does not hold the write.

Compression stream                  Discarded by the engine on ``cmp_abort``.

Register access not yet performed   Performed in the first ``clk`` cycle after the reset ends,
when the reset asserts              then acknowledged.

Register access performed before    Acknowledged as normal. Its effect is undone by the reset.
the reset asserts
=================================== ============================================================

Integration rule: the front end pairs the write halves (section 4.2) that
transfer until the block's ports close as usual, and drops a half whose
partner has not transferred by then. A front end that accepts no transfer
while ``rst_n`` is low meets this, since the ports then close for it when
``rst_n`` falls. The block keeps no pairing state across a reset, so a write
whose request and data were split by the reset would otherwise leave the
front end to pair the next write's data with the wrong request.

The block toggles its one-bit reset epoch at each core reset and discards a
response to an internal read that carries the other epoch. An internal read
must therefore be answered before the second core reset after it. The epoch
flop is not reset, so its value after power-up is arbitrary.

10.2 Register port reset
------------------------

``reg_rst_n`` is synchronized in the ``reg_clk`` domain in the same way and
resets only the register port handshake. The reset counts from the first
``reg_clk`` edge at which the synchronized reset is high, two edges after the
pin falls, and ``reg_ack`` falls at that edge. No access is accepted while
the reset is high or at the edge after it falls. The registers, lists and
counters keep their values, and the ``clk`` domain runs on. A request raised
in the first cycle after the reset ends is served normally.

The port samples ``reg_req`` at every ``reg_clk`` edge, in reset too, so it
tells a request held through the reset from one that was dropped. The
outcome of an access that meets the reset is given in the table below.

=============================================== ========================================================
Access at the reset                             Outcome
=============================================== ========================================================
acknowledged before the reset counts            complete; if ``reg_req`` is still high after the reset,
                                                ``reg_ack`` rises again and nothing is performed again

captured, ``reg_req`` held through the reset    performed once, and acknowledged after the reset

captured, ``reg_req`` dropped during the reset  performed at most once, exactly once with the core
                                                running, and never acknowledged

not captured when the reset counts              not performed; a ``reg_req`` held through the reset is
                                                accepted after it as a new access
=============================================== ========================================================

A RELEASE_HI read abandoned by dropping ``reg_req`` may have popped its entry,
which software then never receives, and an abandoned push may have been made.
Software that resets the port during an access therefore rebuilds its free
pools from the table.

10.3 Test mode
--------------

In test mode (``test_mode`` = 1) each reset pin asserts the reset of its
domain directly, without the synchronizer delay, and releases it through the
synchronizer two edges later.

11 Requests that meet
=====================

The cases below cover every place where two requests can meet on one address
or one resource. For each, the outcome is given, or it is stated that the
order is free.

11.1 Same line from host and replay
-----------------------------------

When a request enters the block it records which requests of the same page
are still pending. It cannot leave the pipeline, to memory or to the page
buffer, while any of them is pending, and a younger request that reaches that
point first goes to replay behind them. A replay issues only after the older
replays of its page have issued, and replays issue lowest entry index first,
ahead of host requests not yet accepted. This covers a request that was already in
the pipeline when the fill of its page landed. Requests to one page therefore
reach memory or the page buffer in host order, and replays of one page keep
their order. Requests to different pages may pass each other, and their order
is free.

11.2 Host write and engine on one buffer line
---------------------------------------------

The engine takes no action on a line (its read from memory, its send to the
compression engine, its write-out) while a host write to that line is between
the redirect check and its buffer or memory access, four cycles. An engine
action and a host write that reach one line in the same cycle are ordered with
the engine first.

During a demotion, a write to a line whose read is in flight waits in replay
until the line has arrived, and then merges into the buffer and goes to the
old frame. While it waits, the line is held out of the compression stream. A
write to a line that has arrived but not gone to the compression engine
merges and goes to the old frame. A write to a line already sent, including
one sent in the same cycle, goes to the old frame and cancels the demotion,
and the migration slot is cleared at the same edge, so the page stays
uncompressed with the write in place. This holds whether or not the page's
entry is cached, and whether or not an older request to the page waits in
replay. A write that misses, or that waits behind such a request, cancels the
demotion at the same point. It goes to the old frame in host order after the
requests ahead of it, and a write that misses once the page's table fetch has
returned. Only a switch of the page's entry at the same edge comes first
(section 11.3).

During a promotion, no read or write of the page is served and no write
reaches the new frame until ``cmp_rx_last`` has ended an output of exactly 128
beats. Until then every access to the page waits in replay. After that edge
reads are served from page B, and a write merges there and goes to the new
frame with its byte enables. A write to a line whose write-out has read the
buffer but not yet entered the output queue waits in replay until it has, so
the new frame holds the write either way. If the promotion fails (section
5.2), the entry still names the run, no write has reached the buffer or the
new frame, and the waiting accesses request the promotion again.

Host writes that keep arriving at one line hold back the engine's action on
it (its line read or send in a demotion, its write-out in a promotion) for at
most 32 held cycles, counted as the TRM Block Specification, section 5.7,
gives. A write accepted on ``host_req`` at edge *e* holds its line from edge
*e*\+3 to edge *e*\+7 (S3 to S6). A write that waits in replay for its line
also holds it, but those cycles are not counted. In the 32nd held cycle of a
demotion's line the demotion is cancelled, whatever the free lists hold, and
the migration slot is cleared at the third edge after that cycle. A demotion
is cancelled at most once. The page stays
uncompressed with every write in place, the run is released whole (count 16)
and MIGRATION_COUNT bits 31 to 16 count the cancel. A test that writes line
*l* of a page in demotion at every cycle at which the block accepts a request
to that page, from before the line read of *l* has entered the block's output
queue, therefore sees no line read of *l* on ``mem_req`` and the demotion
cancelled. From the ports this can be ensured only for line 0, with writes
from before the migration becomes active, and then no line of the page is
read at all, because the line reads are issued in line order. In the
32nd held cycle of a promotion's write-out of line *l*, later writes to *l*
wait in replay until *l* has been written out to the new frame, and then
merge into page B and go to the new frame after it. The promotion completes.

11.3 Fill and switch
--------------------

The remap entry and the redirect state change at one edge. Requests to the
page that are in the pipeline at that edge are replayed and see the new entry.
A table fetch for the page that is outstanding at the switch takes the new
entry when it lands, so a fill never installs the old location. A fetch of
the page that has not yet entered the output queue at the switch is
withdrawn and never sent, and its miss status register fills from the new
entry. A register is freed only by its fill, and a register whose fetch is at
memory fills only once the fetch has been answered, so one register number is
never on two reads at memory. A fill of
another page never evicts the migrating page. The table write of the switch
enters the in-order output queue in the next cycle, so any later fetch of that
table line returns the new entry. A fetch sent earlier for another page of the
same table line uses only its own entry, which the switch does not change. A
migration that is cancelled before its entry update reaches the remap macros
is abandoned and does not switch.

The release entries of a completed migration are posted only after both
halves of its table write, the request on ``mem_req`` and the data on
``mem_wr``, have transferred, in the one or two cycles after the later of the
two. Software therefore never reads a freed frame or run that the table in
DRAM still names, even across a core reset.

A cancelled or abandoned demotion releases its run once every line read that
it issued has been answered and ``cmp_tx_last`` and ``cmp_rx_last`` have
transferred. While ``host_rsp_ready`` is high, the release queue holds the run
from the eighth ``clk`` edge after the last of these at the latest. A write
that cancels the demotion after its stream has ended, while the run is
written or the entry update is in flight, clears the migration slot at an
edge (section 11.2). The release queue then holds the run from the fifth edge
after that one at the latest, later only by the cycles for which a run line
already read from the page buffer waits to enter the output queue.

11.4 Decay and increment
------------------------

An increment that overlaps the decay of its counter word in the heat pipeline
is applied after the decay, so the counter becomes ``(old >> 1) + 1``,
saturated at 255. The counter becomes ``(old + 1) >> 1`` only when the
increment was written before the sweep read the word. No increment is lost and
the host is never stalled. A demotion candidate query is dropped when an
increment in the same cycle maps to the same bank. A query may or may not see
an increment of the same word that is still in flight, and that order is
free.

11.5 Register access and a running migration
--------------------------------------------

A register write takes effect at its ``clk`` edge. A change of CTRL, the
thresholds or DECAY_PERIOD applies to decisions made after that edge, and a
running migration goes on. Disabling decay drops a sweep that waits to start,
and a running sweep finishes. CHUNK_LIMIT is read when the demotion result is
complete (at ``cmp_rx_last``). A write of MIGRATE_HI during a migration leaves
the request pending until the engine is idle and has the resources. A read of
STATUS, LIST_COUNT or a counter shows the state of the edge at which it is
performed (section 6.2).

11.6 Two writes to one line
---------------------------

Two writes to one line take effect in host order, and where their byte enables
overlap the later write's bytes remain. Both are sent to memory, in order. On
the migrating page a host access reads the buffer only at one phase of a
four-cycle pattern and merges at the next. A second write that would reach the
buffer at another phase is replayed, re-enters at the right phase, and still
merges after the first.

11.7 Read after write of one line
---------------------------------

A read returns the data of the last earlier write to its line. If the write
waits in replay, the read waits behind it. If the line is in the page buffer,
the read is served from the buffer after the write has merged. Otherwise the
write reaches memory first and the front end keeps their order.

11.8 Host access to a compressed page while another migration runs
------------------------------------------------------------------

The access waits in replay, and the page's promotion is requested. If the
running migration is a demotion that has not begun writing its run, it is
cancelled only when a free frame and at least two free release entries are
available. The two entries that the demotion reserved count as free, because
the cancel posts one entry and the promotion needs one. Otherwise it runs to
its end, and the promotion follows. A running promotion of another page is
never cancelled. While the access waits it holds its replay entry, so enough
such accesses hold ``host_req_ready`` low until a promotion completes.

11.9 Manual request and automatic candidate
-------------------------------------------

When the engine is free, the pending manual request is taken first, then a
promotion needed by a waiting host access, then a promotion candidate, then a
demotion candidate (the candidates only in automatic mode). A request or
candidate for a page in the wrong state when it is taken, for instance because
the other source has already migrated it, is dropped. An unmapped page is in
the wrong state for a demotion.

11.10 Free list push while a migration pops
-------------------------------------------

A push and a pop of one free list at the same edge both take effect. The pop
takes the head and the push adds at the tail. A push is dropped only when the
list holds 8 entries and no pop happens at that edge. A frame pushed into an
empty list can be popped from the next edge on.

11.11 Release pop while a migration pushes
------------------------------------------

A migration pushes only into release entries it reserved when it started, so
a push never finds the queue full. A pop and a push at the same edge both take
effect, and the pushed entry is never the one popped. A push never changes the
head of a queue that is not empty. Software must therefore check that the
queue is not empty (STATUS bit 5 or LIST_COUNT) before it reads RELEASE_LO and
then RELEASE_HI, so that both halves belong to one entry.

11.12 Host and block requests on the memory channel
---------------------------------------------------

Host requests and internal requests share one in-order output queue. While a
table fetch or a migration request waits, ``host_req_ready`` is low every
other cycle, so the two alternate. A migration's first memory request leaves
after every request to its page that was checked before the migration became
active. Across different lines the order of host and migration requests is
free.

11.13 Clear of STATUS bit 6 and a failed promotion
--------------------------------------------------

A clear of STATUS bit 6 and a failed promotion can fall on one edge, the
edge after the clear's write is performed. The failure wins and the bit stays
set (section 9.3).

12 Open items
=============

The items below can be seen at the ports and are not yet resolved. They are
listed with their cause in the TRM Block Specification, section 13.

- Host writes that move from line to line of a demoting page can delay it by
  up to 62 held cycles per line without a cancel (section 11.2).
- A compressed page whose run never decompresses to 128 beats is promoted
  again for as long as accesses to it wait. Each attempt passes a frame
  through the release queue, STATUS bit 6 is set, and the waiting accesses
  hold ``host_req_ready`` low until a core reset, which discards them.
