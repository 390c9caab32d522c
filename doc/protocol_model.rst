========================================
fairway-cmc protocol and pipeline models
========================================

1 Design
========

The ordering, relocation and replay rules of ``cmc_slice`` are checked by two
Murphi models before the queue, scheduler and relocation RTL is written. The
message model (``model/cmc_messages.m``) follows one metadata set as units that
exchange messages: the request queue, the metadata cache, the free-chunk
buffer, the firmware that refills it and an in-order DRAM subchannel
controller. Any message that arrives in a state that does not expect it is an
error. The pipeline model (``model/cmc_pipeline.m``) advances the slice one
clock cycle per rule, with the queue entries and their states, the two lookups
in flight, the single metadata port, the way locks, fill, replay and the
scheduler.

Both models check the same properties, listed in the table below.

=========================  =====================================================
Property                   Checked as
=========================  =====================================================
Data                       a read returns the latest write to its line accepted
                           before it, and once idle DRAM holds the latest write
                           of every line, followed through its pointer
Order                      requests to one line take effect in arrival order
Chunk ownership            no chunk is pointed at by two lines, no chunk is
                           handed out twice, no buffered chunk is in use
Unexpected message         read data, fill data or a pointer read result that
                           no state expects
Deadlock                   from every state all requests can complete (Rumur
                           liveness)
One response               every request gets exactly one response (pipeline)
Fresh metadata             a lookup result and a fill install agree with the
                           entry as last written (pipeline)
Cache                      no block is held in two ways (pipeline)
=========================  =====================================================

``make -C model`` builds each model with Rumur, compiles the verifier with
``cc -O2 -mcx16``, runs it under a 300 s limit with four threads and fails when
a model reports an error, runs out of time or explores no state. Idle fields
(free queue entries, empty DRAM queue slots, an empty buffer) are undefined so
that they do not multiply the state count.

2 Sizes
=======

The sizes below are the smallest at which requests collide on one line, one
block, one set and one chunk.

==========================  ====================  ====================
Item                        Message model         Pipeline model
==========================  ====================  ====================
Requests (total)            3                     3
Queue entries               3                     3
Blocks in the set           2                     3
Host lines                  A.0, A.1, B.0         A.0, A.1, B.0, C.0
Metadata ways               1                     2, pseudo-LRU
Free-chunk buffer depth     1                     1
Chunk numbers               4                     3
DRAM read data in flight    3                     2
DRAM command queue          3                     executed on accept
Core resets                 1, at any point       none
==========================  ====================  ====================

Every line has a size code of one sector. A write of one sector fits, and a
write of two sectors outgrows its slot and is relocated.

3 Rules modelled
================

3.1 Normal operation
--------------------

A request is looked up only when no older request to its line has issued all
its DRAM commands and no fill of its block is pending. The hazard compare
covers every queue entry and the two lookups in flight. The metadata port
serves entry writes, then replays, then new lookups. A hit takes the fit or
outgrow decision and every address from the entry read at that lookup. A miss
reads the metadata burst and installs the entry, after which the block's
waiting requests are replayed. The scheduler grants the oldest ready entry (one
bank).

3.2 Relocation
--------------

An outgrowing write locks its way, pops a chunk (waiting while the buffer is
empty), writes the padded line to the chunk, writes the pointer into its slot,
sets the relocated flag by a read-modify-write of the cached entry, writes the
entry through to its metadata burst and is then answered. A relocated line is
read and written through its pointer.

3.3 Core reset
--------------

In the message model a core reset may hit at any point. It drops every
unanswered request, empties the free-chunk buffer and the cache, and clears the
DRAM controller's command and read data queues. DRAM contents are kept. Chunks
pushed before the reset are never pushed again.

4 Decisions
===========

The writer of the models had to decide the points below, which the interface
specification left open at the time. The models assume all eight. The
interface specification now settles D1, D4 and D6, and the RTL follows D2,
D3, D7 and D8. The RTL orders D5 differently, as described after the table.

==  ==========================================================================
ID  Decision
==  ==========================================================================
D1  A write is answered once its last DRAM command has been accepted at the
    DRAM port (for a relocation, the metadata entry write). The port has no
    write completion, so it cannot be answered later.
D2  A lookup that misses starts a fill only if no fill of its block is pending
    in the cycle its miss is registered. Otherwise it waits and is replayed.
D3  Every fill install squashes the lookups in flight to its set. They wait
    and are replayed.
D4  The victim way is chosen when the fill is installed, by pseudo-LRU among
    the unlocked ways. A miss that finds every way locked waits without a
    fetch. Fill data that meets every way locked is dropped and the request is
    replayed.
D5  The entry update of a relocation is a read cycle and a write cycle on the
    metadata port in the entry-write class, and the update write goes ahead of
    every other port user. Two updates of one block therefore never interleave.
    The way lock is released by that write.
D6  For the same-line rule, a request with a pointer read outstanding has not
    issued all its commands. A read whose only command is accepted has.
D7  A new request that loses the metadata port is written into the queue as
    waiting and is replayed oldest first.
D8  A relocation entry update squashes no lookup, because it changes no tag
    and the same-line rule keeps its own line out.
==  ==========================================================================

In the RTL a fill install gets the metadata port ahead of a relocation's
entry update, and the way lock is released when the relocation finishes
rather than by the update write. This is safe because one relocation runs
at a time, so two updates of one block cannot interleave, and its way stays
locked until it finishes, so no fill can take that way. The models keep the
order of D5 as written and have not been run with the RTL's order.

5 Results
=========

Both models pass with decisions D1 to D8. The runs below were made with Rumur
v2025.02.02 on four threads, each with its own liveness proof.

===============  =========  ===========  ========  ==============
Model            States     Rules fired  Run time  Result
===============  =========  ===========  ========  ==============
cmc_messages     619,866    1,594,258    6 s       no error
cmc_pipeline     761,210    1,977,978    35 s      no error
===============  =========  ===========  ========  ==============

Each rule of the design can be removed with ``make -C model FAULT=NAME``,
which sets that switch to false. Every such run fails, as listed below.

==================  ==========  ==================================================
FAULT               Model       Property that fails
==================  ==========  ==================================================
WAY_LOCK            both        relocation entry update found its block evicted
WRITE_THROUGH       both        DRAM holds the latest write of every line when idle
INFLIGHT_COMPARE    pipeline    read returned a pointer sector as line data
LINE_ORDER          messages    read did not return the latest write accepted
                                before it
MISS_RECHECK        pipeline    no block in two ways
INSTALL_SQUASH      pipeline    relocation entry update found its block evicted
QUEUED_UNDEFINED    messages    DRAM holds the latest write of every line when idle
==================  ==========  ==================================================

The liveness check was also run once with firmware pushes removed, and it
reports that the requests cannot complete.

6 Counterexamples
=================

The cases use three blocks of slice 0 that share set 0, with every line's size
code preloaded as one sector and not relocated. Cycles are slice cycles from the
first request's arrival at the slice. The testbench controls when read data
returns through the latency of its DRAM model.

========  ===========  ==============
Line      Block        host_req_addr
========  ===========  ==============
A.0       0x000        0x000000000
A.1       0x000        0x000000001
B.0       0x100        0x000002000
C.0       0x200        0x000004000
========  ===========  ==============

6.1 Answered write lost in a core reset
---------------------------------------

An outgrowing write to A.0 and a one-sector write to A.1 are sent. After the
fill, the write to A.1 is accepted by the DRAM model and answered. The core
reset is asserted before the DRAM model executes it, and the DRAM model drops
its queue. A read of A.1 after the reset returns the old data. The slice cannot
prevent this, because the DRAM port reports no write completion. The rule for a
core reset alone is therefore that a line is undefined afterwards when it has
an unanswered write, or when the DRAM model dropped a write command (slot,
chunk or metadata entry) of a write to that line.

6.2 Two fills of one block
--------------------------

A one-sector write to A.0 arrives in cycle 1, with block A uncached, and a read
of A.1 in cycle 3. The read's lookup is issued in the cycle in which the
write's miss is registered, so no fill is pending yet and both miss. Both fills
install block A, in way 0 and way 1. Decision D2 removes the case.

6.3 Fill evicts the way of a locking lookup
-------------------------------------------

A read of A.0 arrives in cycle 1, an outgrowing write to C.0 in cycle 4 and a
read of B.0 in cycle 5, with read data returning in cycles 6, 9 and 12 and one
chunk pushed. Block A fills way 0 and block C way 1, and the write to C.0 is
replayed, reading way 1 in cycle 11. Block B's fill is installed in cycle 12
and takes way 1, because the write's lock is only set at the end of that cycle.
The relocation of C.0 then updates block B's entry. A way lock taken only by
entries that have found an outgrowing write leaves this window, which decision
D3 closes.

7 Tests
=======

Each counterexample and each rule shown by a FAULT run becomes a testbench case.
The cases are listed below by what they drive and check.

=======================================  ===========================================
Source                                   Case
=======================================  ===========================================
Section 6.1                              Core reset while answered writes are still
                                         queued in the DRAM model, then reads of
                                         those lines after the port reopens
Section 6.2, MISS_RECHECK                Misses to A.0 and A.1 with gaps of 0, 1
                                         and 2 cycles, then relocation of A.0 and
                                         reads of both lines. RTL assertion that
                                         at most one way hits
Section 6.3, INSTALL_SQUASH, WAY_LOCK    Outgrowing write to C.0 waiting for a
                                         chunk and replayed behind fills of A and
                                         B, then reads of B.0 and C.0 and a refill
                                         of C
INFLIGHT_COMPARE                         Outgrowing write then read of the same
                                         line, one cycle apart, hit and miss
WRITE_THROUGH                            Relocation, eviction by two other blocks of
                                         the set, then a read of the relocated line
LINE_ORDER                               Write, write, read of one line across a
                                         relocation
Liveness                                 Outgrowing writes with the free-chunk
                                         buffer empty, refilled later over APB
=======================================  ===========================================

8 Limits
========

The models leave out the items below, which the testbench covers.

* Sector counts other than one per line, so slots never straddle two bursts.
* Write data beats, the write buffer, byte strobes and sector extraction.
* Error responses (capacity, reserved opcode, invalid size code).
* The response link, its credits and the top's response slots.
* DRAM handshake stalls and the two-cycle burst spacing. The pipeline model's
  DRAM accepts one command in every cycle.
* More than one bank and more than one set. Per-bank scheduling is reduced to
  oldest-first on one bank.
* Queue entry reuse. Each request has its own entry.
* A core reset in the pipeline model, and APB reset in both.
* Ways beyond two, and in the message model the choice of victim (one way,
  reserved at the miss).
