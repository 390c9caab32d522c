===================================
fairway-cmc interface specification
===================================

1 Design
========

fairway-cmc is the compressed-line memory controller of a CXL memory
expander. It takes one host request a cycle, finds the metadata of the
request's 512-byte block, and reads or writes the line's one to four
16-byte sectors in DRAM. The top level ``fairway_cmc`` holds the host port,
the APB registers and the MBIST controller. Four instances of the partition
``cmc_slice`` (``u_slice0`` to ``u_slice3``) each serve one DDR5 subchannel
through a DRAM port of their own.

All host, DRAM, slice and test ports belong to ``clk`` (1.25 ns). The APB
ports belong to ``pclk`` (10 ns), which is asynchronous to ``clk``. Every
transfer takes place on a rising clock edge at which the valid and the
ready (or ``apb_pready``) of its channel are both 1. Each clock stays within
1% of its nominal period, at any phase and drift to the other.

2 Ports of fairway_cmc
======================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
``clk``         in   1      Core clock, 800 MHz
``rst_n``       in   1      Core reset, active low, asserted asynchronously
``pclk``        in   1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``     in   1      APB reset, active low, asserted asynchronously
``test_mode``   in   1      Scan test, static in each mode
``scan_en``     in   1      Scan shift enable
``mbist_mode``  in   1      MBIST mode, static in each mode
``scan_in``     in   72     Scan chain inputs (section 11)
``scan_out``    out  72     Scan chain outputs, 0 in the RTL
==============  ===  =====  ==================================================

2.2 Host request
----------------

The host request port carries one request a cycle.

====================  ===  =====  ============================================
Port                  Dir  Width  Description
====================  ===  =====  ============================================
``host_req_valid``    in   1      Request present
``host_req_ready``    out  1      Request taken, from a flip-flop
``host_req_addr``     in   33     Line address of a 64-byte line
``host_req_tag``      in   12     Returned with the response
``host_req_op``       in   2      0 read, 1 write, 2 and 3 reserved
``host_req_sectors``  in   2      Write: sectors carried minus one.
                                  Read: ignored
``host_req_data``     in   512    Write data, sector i in bits
                                  [128i+127:128i]. Read: ignored
====================  ===  =====  ============================================

2.3 Host response
-----------------

The host response port returns one response a cycle.

=====================  ===  =====  ===========================================
Port                   Dir  Width  Description
=====================  ===  =====  ===========================================
``host_rsp_valid``     out  1      Response present, from a flip-flop
``host_rsp_ready``     in   1      Response taken
``host_rsp_tag``       out  12     Tag of the request
``host_rsp_status``    out  2      Status code (section 3.3)
``host_rsp_sectors``   out  2      Read: sectors returned minus one.
                                   Write and error: 0
``host_rsp_data``      out  512    Read data, sector i in bits
                                   [128i+127:128i], sectors beyond the count
                                   zero. Write and error: zero
=====================  ===  =====  ===========================================

2.4 DRAM ports
--------------

There are four DRAM ports, one for each subchannel. Port K (``dramK_``, K = 0
to 3) is driven by ``u_sliceK`` through buffers only, and the top adds no
flip-flop on it. The ports of one subchannel are listed below.

===================  ===  =====  =============================================
Port                 Dir  Width  Description
===================  ===  =====  =============================================
``dramK_cmd_valid``  out  1      Command present
``dramK_cmd_ready``  in   1      Command taken
``dramK_cmd_write``  out  1      1 write, 0 read
``dramK_cmd_bank``   out  5      Bank of the burst
``dramK_cmd_row``    out  20     Row of the burst
``dramK_cmd_col``    out  5      Column of the burst (64-byte units)
``dramK_wdata``      out  256    Write data beat, byte b in bits [8b+7:8b]
``dramK_wstrb``      out  32     Byte strobes, bit b for byte b
``dramK_wvalid``     out  1      Write beat present
``dramK_wready``     in   1      Write beat taken
``dramK_rdata``      in   256    Read data beat, byte b in bits [8b+7:8b]
``dramK_rvalid``     in   1      Read beat present
``dramK_rready``     out  1      Read beat taken
===================  ===  =====  =============================================

2.5 APB
-------

The APB port is an APB3 completer on ``pclk``.

================  ===  =====  ================================================
Port              Dir  Width  Description
================  ===  =====  ================================================
``apb_psel``      in   1      Select
``apb_penable``   in   1      Access phase
``apb_pwrite``    in   1      1 write, 0 read
``apb_paddr``     in   12     Byte address (section 9)
``apb_pwdata``    in   32     Write data
``apb_prdata``    out  32     Read data
``apb_pready``    out  1      From a flip-flop. 0 during APB reset
                              (section 12.3), otherwise 1
``apb_pslverr``   out  1      Error response (section 9)
================  ===  =====  ================================================

3 Host protocol
===============

3.1 Transfers
-------------

``host_req_ready`` comes from a flip-flop and never depends on
``host_req_valid`` in the same cycle. It is 1 only while the host port is
open (section 3.4) and the top's two-entry request buffer has room. A request
is taken at every edge at which both are 1, so one request can be taken each
cycle. The host may change or withdraw a request that has not been taken.

Once ``host_rsp_valid`` is 1, it and the response fields hold their values
until the edge at which ``host_rsp_ready`` is 1. A core reset is the only
exception (section 12.2). The host may hold ``host_rsp_ready`` low for any
number of cycles, and new requests are still taken while buffer space and
credits last.

3.2 Requests
------------

Every request gets exactly one response, which carries the request's tag.
Responses return in any order. The block does not check tags, so a host that
reuses the tag of an outstanding request gets two responses with that tag,
in any order. The request kinds are listed below, where c is the sector count
of a write (``host_req_sectors`` plus one).

==========  ==========================  ======================================
Opcode      Request                     Response, status 0
==========  ==========================  ======================================
0 read      Address only                The line, ``host_rsp_sectors`` = its
                                        stored size minus one (3 for a
                                        relocated line)
1 write     Sectors 0 to c-1 of         Sectors 0, data zero
            ``host_req_data``; higher
            sectors are ignored
2, 3        Reserved                    Status 2
==========  ==========================  ======================================

3.3 Status codes
----------------

The status codes are listed below. The checks are made in the order of the
table, and the first that fails gives the status.

======  ========================  ============================================
Status  Name                      Condition
======  ========================  ============================================
2       Reserved opcode           ``host_req_op`` is 2 or 3
1       Above capacity            Block B >= CAPACITY (section 4.1)
3       Invalid size code         The sector count of the requested line,
                                  or of any line before it in its block, is
                                  outside 1 to 4 (section 4.3)
0       OK                        None of the above
======  ========================  ============================================

Statuses 1 and 2 touch neither DRAM nor the metadata cache. Status 3 is found
at lookup, so it can follow a metadata fill, but no line data is read or
written. Every error response has ``host_rsp_sectors`` = 0 and zero data.

3.4 Opening the host port
-------------------------

The host port is open (STATUS.host_open = 1) while all of the following
hold:

- ``rst_n`` has been released and every slice has finished its tag sweep
  (``cfg_ready`` = 1, 256 cycles after its reset ends);
- the configuration has been delivered to the core side since the last core
  reset (section 9.3);
- CTRL.host_enable is 1, as seen through its synchronizer on ``clk``;
- ``mbist_mode`` is 0.

When the port closes, requests already taken are carried out and answered.
A closed port keeps ``host_req_ready`` at 0.

4 Address map and storage format
================================

4.1 Host address
----------------

The host port decodes 512 GiB through the 33-bit line address A. Each 512-byte
block stays in one slice, and consecutive blocks rotate over the four
slices. The fields are listed below.

=====================  ====================  =================================
Field                  Bits                  Use
=====================  ====================  =================================
Slice                  A[4:3]                Selects ``u_slice0`` to 3
Slice line address L   {A[32:5], A[2:0]}     31 bits, ``req_addr`` of a slice
Block B                A[32:5] = L[30:3]     28 bits, one metadata entry
Line in block i        A[2:0] = L[2:0]       Size code and slot in the entry
Set                    B[7:0]                Metadata cache set
Cache tag              B[27:8]               20 bits
=====================  ====================  =================================

CAPACITY counts 512-byte blocks per slice, and a request with B >= CAPACITY
gets status 1. Its register value after ``presetn`` is 0x0B800000, which is
368 GiB over the four slices.

4.2 DRAM addresses
------------------

A burst is 64 bytes, that is four 16-byte sectors, and is moved as two
256-bit beats. Beat 0 holds bytes 0 to 31 (sectors 0 and 1) and beat 1
bytes 32 to 63 (sectors 2 and 3). Sector k of a burst occupies bytes 16k to
16k+15, and its bit j is bit 128(k mod 2)+j of its beat. The address fields
are listed below.

=================  =====================  ====================================
Address            Bits                   Fields
=================  =====================  ====================================
Burst D            30                     col = D[4:0], bank = D[9:5],
                                          row = D[29:10]
Sector pointer P   32                     burst D = P[31:2],
                                          sector in burst = P[1:0]
Chunk number       28                     burst D = RELOC_BASE + chunk,
                                          30-bit sum that wraps
=================  =====================  ====================================

Each subchannel holds 64 GiB (2^30 bursts) in three regions, listed below.
The block does not check that a pointer stays inside the packed-line region.

=============  ===============================  ======  ======================
Region         Bursts                           Size    Placed by
=============  ===============================  ======  ======================
Packed lines   0x00000000 to 0x2DFFFFFF         46 GiB  Metadata entries
Relocation     RELOC_BASE to RELOC_BASE +       16 GiB  RELOC_BASE, reset
               0x0FFFFFFF                               value 0x2E000000
Metadata       0x3E000000 to 0x3FFFFFFF         2 GiB   Fixed
=============  ===============================  ======  ======================

4.3 Metadata entries
--------------------

The entry of block B is 64 bits wide. It lies at burst 0x3E000000 + B[27:3],
bytes ``8*B[2:0]`` to ``8*B[2:0]+7``, so it is in beat B[2] at bits
``[64*B[1:0]+63 : 64*B[1:0]]``, under strobe bits
``[8*B[1:0]+7 : 8*B[1:0]]``. Its fields are listed below.

===================  =======================  ================================
Bits                 Field                    Values
===================  =======================  ================================
E[31:0]              Base sector pointer      Slot of line 0 starts here
E[32+4i+2 : 32+4i]   count_i, line i          1 to 4 valid, 0 and 5 to 7
                                              invalid
E[32+4i+3]           relocated_i, line i      1 once line i has moved to a
                                              chunk
===================  =======================  ================================

The metadata region must hold an entry for every block below CAPACITY before
the host port is opened. A line whose size code, or that of an earlier line in
its block, is outside 1 to 4 gets status 3 (section 3.3). The block never
writes an entry except to set a relocated flag, and it never changes a size
code. The region is therefore written outside the block, through the
subchannel controllers.

The metadata cache holds 1,024 entries a slice (4 ways of 256 sets) and is
written through, so no cached entry is ever dirty and an evicted entry is
dropped.

4.4 Line slots
--------------

A block's lines are packed in line order. Line i's slot starts at sector::

    S_i = E[31:0] + count_0 + ... + count_(i-1)   (32-bit sum that wraps)

and has count_i sectors, which may straddle two bursts. A relocated line
keeps its slot. Its first sector then holds the chunk number in bits [27:0]
and zero in bits [127:28], and the line itself fills the whole chunk burst
(four sectors).

5 Operations
============

5.1 Lookup
----------

A request reads its block's entry from the metadata cache (lookup) only
when every older request to its line has issued all of its DRAM commands
(section 6) and no fill of its block is pending. The relocated flag, whether
a write fits, and every DRAM address of the request are taken from the entry
as it stands at lookup. Requests that wait are looked up again once the change they wait
for has been made. A request to a relocated line has issued all of its DRAM
commands only when its chunk access has been issued, since the chunk number
comes from its pointer read, and it is issued once the beat that holds the
pointer sector is in.

A lookup that misses reads the entry's metadata burst (a fill) and installs
the entry in a way of its set chosen by a 3-bit tree pseudo-LRU. Ways locked
by a pending relocation are skipped. A way is locked from the lookup that
finds an outgrowing write in it until the command of that write's entry write
has been taken at the DRAM port, which is also when the write is answered.
Every fill read of the block is therefore sent after that entry write. When
all four ways of the set are locked, the miss waits without a fill and is
looked up again. The way is chosen when the fill data is installed, so fill
data that arrives after every way has become locked is dropped, and the miss
reads the metadata burst again. After the fill, the request and the other
waiting requests to the block are looked up again. A block is never held in
two ways.

5.2 DRAM accesses of each request
---------------------------------

Let s = count_i and r = relocated_i from the entry at lookup, and let c be
the sector count of a write. The DRAM commands of each case are listed below
in the order in which they are issued. A fill, where needed, comes first.

=============================  =============================================  ========================
Case                           DRAM commands                                  Response
=============================  =============================================  ========================
Read, r = 0                    Read the 1 or 2 bursts that hold the slot      s sectors of the slot
Read, r = 1                    Read the burst that holds the slot's first     The 4 chunk sectors
                               sector, then read the chunk burst it names
Write in place, r = 0, c <= s  Write the 1 or 2 bursts that hold the slot.    OK
                               Slot sectors 0 to c-1 get the data, sectors
                               c to s-1 get zero, and the strobes cover
                               exactly the s slot sectors
Relocation, r = 0, c > s       Pop chunk c0 (section 5.3). Write burst        OK, after the entry
                               RELOC_BASE + c0 with the data padded with      write command has
                               zero sectors to four, all strobes set. Write   been taken
                               the pointer sector (c0) into the slot's first
                               sector, 16 strobes. Write the entry with
                               relocated_i set, 8 strobes
Write, r = 1                   Read the burst that holds the slot's first     OK
                               sector, then write the chunk burst it names
                               with the data padded to four sectors, all
                               strobes set
=============================  =============================================  ========================

Every write command is followed by two data beats. A beat with no strobe set
is still sent, with ``dramK_wstrb`` = 0.

The entry written by a relocation is the cached entry at the time of the write
with relocated_i set, so flags set by earlier relocations in the block are
kept. The slice carries out one relocation at a time. Its read of the cached
entry and its write of the changed entry are four clock edges apart at the
least, and more when a fill install takes the metadata port first. No other
write of that way falls between them, because the way is locked and the next
relocation reads the entry only after this one has finished. A relocation is
permanent. Later writes of the line go to its chunk, whatever their sector
count.

5.3 Free-chunk buffer
---------------------

Each slice holds up to 64 chunk numbers in a FIFO, which firmware fills
through CHUNK_PUSH k (section 9). Every relocation pops one chunk, and no
chunk ever returns to the buffer. Firmware must push each chunk number at
most once, and only while CHUNK_COUNT k is below 64. A push into a full
buffer is dropped.

When a relocation finds the buffer empty, it waits with STATUS.chunk_wait
set for its slice until a chunk is pushed. Requests to other lines go on
meanwhile, and later requests to the same line wait behind it.

6 Requests that meet
====================

Requests are taken in one order at the host port, and the order of taking
is the arrival order. The table below gives the outcome wherever requests can
meet on one line, block, set, bank or resource, or states that the order is
free. The rules of sections 5 and 6 are model-checked by the protocol models
in ``model/``.

================================  ============================================
Place                             Outcome
================================  ============================================
One line                          Carried out in arrival order. A read
                                  returns the data of the latest write to the
                                  line taken before it, including a write
                                  that relocated the line. Their responses
                                  may leave in any order
One line, older request issued    A read has issued its command when the
                                  slice's DRAM port takes it from the
                                  scheduler, which can be before
                                  ``dramK_cmd_valid`` rises. A write has
                                  issued only when its last DRAM command has
                                  been taken at the DRAM port. Inside the
                                  DRAM port a write never overtakes an older
                                  read, so the controller receives commands
                                  to one line in arrival order
One line, write response          A write is answered when its last DRAM
                                  command has been taken at the DRAM port
                                  (for a relocation, the metadata entry
                                  write), and not later, because the port has
                                  no write completion
One line, relocation pending      Requests behind an outgrowing write are
                                  looked up only after its entry write has
                                  been issued, so they see the relocated line
One block, other lines            Order free. A relocation leaves the other
                                  lines' slots and flags as they were, and
                                  reads of other lines do not wait for it
One block, two relocations        Order free. The second entry write holds
                                  both flags
One block, miss                   One fill at a time. Every request to the
                                  block waits for it and is looked up after it
One block, fill after relocation  The fill reads the entry written by the
                                  relocation, because the way lock holds
                                  until the entry write command has been
                                  taken at the DRAM port
One set, other blocks             Order free. A fill never evicts a way that a
                                  pending relocation has locked, and waits
                                  while all four are locked
One metadata burst                Entries of the 8 blocks in a burst are
                                  written with 8-byte strobes and do not
                                  disturb one another
One data burst, one block         In-place writes set strobes only over their
                                  own slot, so neighbouring slots are kept
One burst, read and write         Inside the slice's DRAM port a read never
                                  passes a write to the same burst that the
                                  port took before it, and a write never
                                  passes an older read. A read of another
                                  burst may pass a waiting write
One bank, other lines             Order free
One write-buffer line             A write is sent to a slice only with a write
                                  credit, and the line is reused only after
                                  its credit returns. Order free
One free chunk                    Chunks leave the buffer in push order, each
                                  to exactly one relocation. Which relocation
                                  gets which chunk is free
Response slots                    Order free across slices. Responses of one
                                  slice leave in that slice's order
Error requests                    Order free. They change no state
================================  ============================================

7 DRAM port protocol
====================

The DRAM port of each slice connects to one subchannel controller, which
must behave as follows:

- commands are carried out in the order taken, and read data returns in
  command order, two beats a read (beat 0 first);
- ``dramK_rvalid`` and ``dramK_rdata`` hold until ``dramK_rready`` is 1,
  which the slice can hold low for any number of cycles;
- write data beats belong to write commands in command order, two beats
  each (beat 0 first);
- the controller is reset by ``rst_n`` together with the slices.

The slice keeps these rules:

- ``dramK_cmd_valid`` and ``dramK_wvalid``, once 1, hold with their fields
  until taken;
- a write command is issued only when both of its data beats can follow at
  once. Beat 0 is presented no earlier than the cycle after its command first
  appears, which can be before the command is taken, and at the latest in the
  cycle after the command is taken. While the beats of an earlier write wait
  for ``dramK_wready``, beat 0 follows at the latest in the cycle after that
  write's beat 1 is taken. Beat 1 follows in the cycle after beat 0 is
  taken;
- every write command has two beats, even where one carries no strobe;
- the two read commands of a slot that straddles two bursts are sent with no
  other read command between them. Write commands may come between;
- a read's response is offered on the response link only once all of its
  DRAM read data is in the slice, so a response beat never waits for DRAM.

The port moves one 64-byte burst every two cycles, which matches a DDR5-6400
subchannel. A read issued after a write to the same burst on one port
returns the written bytes, because commands are carried out in order.

8 Slice ports and links
=======================

8.1 Ports of cmc_slice
----------------------

Every input of ``cmc_slice`` goes straight into a flip-flop and every output
comes straight from one, except ``clk``, ``rst_n`` and the static test
inputs. ``dram_cmd_ready`` and ``dram_wready`` are also excepted.
``dram_cmd_ready`` clears ``dram_cmd_valid`` and ``dram_wready`` drives the
load enable of the write-data output register, because a registered ready
would learn of a handshake a cycle late, and the port could then hold
``dram_cmd_valid`` or ``dram_wvalid`` steady only by repeating a command or
a beat. Their paths still end at a
slice flip-flop, so no combinational path crosses the slice boundary.

The slice has the parameter ``QUEUE_DEPTH`` (default 24, legal 24 to 32),
which the top does not override. The plan accepts 24 to 40, but a
write-buffer line is the line of its queue entry, so the 32 lines of the
write buffer bound the depth at 32. Its ports are listed below.

===================  ===  =====  =============================================
Port                 Dir  Width  Description
===================  ===  =====  =============================================
``clk``              in   1      Core clock
``rst_n``            in   1      Reset from a top flip-flop, synchronous to
                                 ``clk``, registered once more on entry.
                                 Low for at least 32 cycles.
``req_valid``        in   1      Request beat present
``req_addr``         in   31     Slice line address L
``req_tag``          in   12     Tag
``req_op``           in   2      Opcode
``req_sectors``      in   2      Sector count minus one
``req_data``         in   256    Beat 0: sectors 0 and 1. Beat 1: sectors 2
                                 and 3
``req_last``         in   1      Last beat of the request
``req_credit``       out  1      One queue entry freed
``req_wcredit``      out  1      One write-buffer line freed
``rsp_credit``       in   1      One response slot granted
``rsp_demand``       out  3      Response beats waiting, at most 4
``rsp_valid``        out  1      Response beat present
``rsp_tag``          out  12     Tag
``rsp_status``       out  2      Status
``rsp_sectors``      out  2      Sectors minus one
``rsp_data``         out  256    Beat 0: sectors 0 and 1. Beat 1: sectors 2
                                 and 3
``rsp_last``         out  1      Last beat of the response
``cfg_valid``        in   1      Configuration write strobe
``cfg_addr``         in   2      0 capacity, 1 relocation base, 2 chunk push
``cfg_data``         in   30     Value
``cfg_ready``        out  1      Tag sweep finished
``cfg_chunk_empty``  out  1      Free-chunk buffer empty
``cfg_chunk_count``  out  7      Free chunks held, 0 to 64
``cfg_chunk_wait``   out  1      A relocation waits for a chunk
``bist_enable``      in   1      MBIST owns the macros
``bist_write``       in   1      Write operation
``bist_read``        in   1      Read operation
``bist_addr``        in   8      Word address
``bist_data``        in   1      Background bit for a write
``bist_compare``     in   1      Compare the read issued two cycles earlier
``bist_expect``      in   1      Expected background bit of that read
``bist_clear``       in   1      Clear the fail bits
``bist_fail``        out  10     Sticky fail bit per macro (section 10)
``test_mode``        in   1      Scan test, static
``scan_en``          in   1      Scan shift enable
``mbist_mode``       in   1      MBIST mode, static
``scan_in``          in   16     Chain inputs
``scan_out``         out  16     Chain outputs, 0 in the RTL
``dram_*``                       The DRAM port of section 2.4 under the
                                 prefix ``dram_``
===================  ===  =====  =============================================

A pulse on a credit or strobe signal is one cycle at 1, and each cycle at 1
counts once.

8.2 Request link
----------------

The top sends request beats to a slice without a ready, against credits.
It keeps two 6-bit counters per slice, queue credits and write-buffer
credits, both 0 after a core reset. After its reset the slice pulses
``req_credit`` ``QUEUE_DEPTH`` times and ``req_wcredit`` 32 times, during
its tag sweep. After that it pulses ``req_credit`` once for each queue entry
freed and ``req_wcredit`` once for each write whose queue entry is freed,
since a write-buffer line is freed with its entry.

A request costs one queue credit, and a write one write-buffer credit as
well. A read, a request with a reserved opcode, and a write of one or two
sectors are one beat with ``req_last`` = 1. A write of three or four sectors is two beats in
consecutive cycles: beat 0 (sectors 0 and 1, ``req_last`` = 0) and beat 1
(sectors 2 and 3, ``req_last`` = 1). Both beats carry the same header
fields. The slice takes every beat.

A queue entry is freed when the last beat of its response has left the
slice. A write-buffer line is freed when its data has been read out for the
last DRAM write that needs it, or when an error response is sent.

8.3 Response link
-----------------

The top holds ten response slots, each {tag, status, sectors, last,
data[255:0]}. For each slice it keeps h_k, the slots granted minus the beats
received. Each cycle it grants up to two free slots, to two different
slices and at most one to each slice, by a pulse on ``rsp_credit``,
round-robin among the slices whose ``rsp_demand`` exceeds h_k and that hold
fewer than eight slots (granted, or filled and not yet taken by the host). The top
compares ``rsp_demand`` as it arrives, without a register of its own. With
one grant a cycle the mixed workload would be held to 0.75 responses a
cycle.

``rsp_demand`` counts the response beats that the slice has still to send,
up to 4. A read line is counted from the first beat of the first DRAM burst
that carries its data, so slots are requested while the rest of the line is
still coming in. The pointer burst of a relocated line is never counted,
only its chunk burst. A beat leaves the count on the edge after it is loaded
onto ``rsp_valid``, at which the top writes it into its slot and drops it
from h_k, so a slice can take a credit in every cycle.

A slice sends each beat against one credit it holds, and sends its responses
in its own order. A two-beat response (a read of three or four sectors)
sends beat 0 (sectors 0 and 1, ``rsp_last`` = 0) and then beat 1 (sectors 2
and 3, ``rsp_last`` = 1) on the next credits. Both beats carry the same tag,
status and sectors. Every other response is one beat with ``rsp_last`` = 1.
Write and error beats carry ``rsp_sectors`` = 0 and zero data.

A response can be offered on the host port from the edge at which its last
beat is written into its slot, so ``host_rsp_valid`` can rise on that edge.
Responses of one slice are offered in that slice's order. The low half of
``host_rsp_data`` is beat 0 and the high half is beat 1, or zero for a
one-beat response. Slots are freed by the host handshake, and a slot freed
on an edge can be granted again on the same edge. A slice has at most one
response in the slots that is still missing a beat, so at most four slots
wait for a second beat and the rest drain.

8.4 Configuration bus
---------------------

The ``cfg_`` bus is a core-domain write bus from the top's APB bridge to
each slice. A ``cfg_valid`` pulse writes ``cfg_data`` to the target chosen by
``cfg_addr``, as listed below.

==========  =================  ===============================================
cfg_addr    Target             Value
==========  =================  ===============================================
0           Capacity           ``cfg_data[27:0]``, blocks per slice. 0 after
                               a core reset
1           Relocation base    ``cfg_data[29:0]``, burst of chunk 0
2           Chunk push         ``cfg_data[27:0]``, pushed into the free-chunk
                               buffer
3           None               Ignored
==========  =================  ===============================================

The outputs ``cfg_ready``, ``cfg_chunk_empty``, ``cfg_chunk_count`` and
``cfg_chunk_wait`` are levels from flip-flops.

8.5 BIST bus
------------

The ``bist_`` bus is the same for all four slices and is registered once on
entry to the slice. A cycle with ``bist_write`` or ``bist_read`` at 1 is one
operation on word ``bist_addr`` of all ten macros of the slice. A write
stores ``bist_data`` in every bit of the word. The 64-word macros ignore
operations with ``bist_addr[7:6]`` not 0.

The read presented at the slice ports in cycle t is checked when
``bist_compare`` is 1 in cycle t+2, against ``bist_expect`` in every bit.
A mismatch sets the macro's bit of ``bist_fail`` until a ``bist_clear``
pulse or a core reset. Reads that a 64-word macro ignored are never checked in that macro.

9 Registers
===========

9.1 Register map
----------------

The APB registers are 32 bits wide, in the ``pclk`` domain, and are reset by
``presetn`` only, except mbist_done (section 9.2). A register is selected by
``apb_paddr[11:2]``. An access with ``apb_paddr[1:0]`` not 0 writes nothing
and completes with ``apb_pslverr`` = 1, and its read data is not defined.
The map is listed below.

=======  ================  ======  ===========  ==============================
Address  Name              Access  Reset        Fields
=======  ================  ======  ===========  ==============================
0x000    ID                RO      0x434D4301   Identification
0x004    CTRL              RW      0x00000000   Section 9.2
0x008    STATUS            RO,     Section 9.2  Section 9.2
                           W1C
0x00C    CAPACITY          RW      0x0B800000   [27:0] blocks per slice
0x010    RELOC_BASE        RW      0x2E000000   [29:0] burst of chunk 0
0x020    CHUNK_PUSH 0      WO      none         [27:0] chunk number to push
0x024    CHUNK_PUSH 1      WO      none         As CHUNK_PUSH 0, slice 1
0x028    CHUNK_PUSH 2      WO      none         As CHUNK_PUSH 0, slice 2
0x02C    CHUNK_PUSH 3      WO      none         As CHUNK_PUSH 0, slice 3
0x030    CHUNK_COUNT 0     RO      live         [6:0] free chunks of slice 0
0x034    CHUNK_COUNT 1     RO      live         [6:0] free chunks of slice 1
0x038    CHUNK_COUNT 2     RO      live         [6:0] free chunks of slice 2
0x03C    CHUNK_COUNT 3     RO      live         [6:0] free chunks of slice 3
0x040    MBIST_FAIL 0      RO      0x00000000   [9:0] fail bits of slice 0
0x044    MBIST_FAIL 1      RO      0x00000000   [9:0] fail bits of slice 1
0x048    MBIST_FAIL 2      RO      0x00000000   [9:0] fail bits of slice 2
0x04C    MBIST_FAIL 3      RO      0x00000000   [9:0] fail bits of slice 3
=======  ================  ======  ===========  ==============================

Unlisted bits read 0. An access to an unlisted address reads 0, writes
nothing and completes with ``apb_pslverr`` = 1. A write to a read-only
register does nothing, a read of CHUNK_PUSH reads 0, and both complete
without error.
Outside the APB reset (section 12.3) every access completes without a wait
state.

"Live" values follow the core side through synchronizers and may lag it by up
to four ``pclk`` cycles.

9.2 CTRL and STATUS
-------------------

The fields of CTRL and STATUS are listed below.

=========  =======  ===================  ======  =============================
Register   Bits     Field                Reset   Meaning
=========  =======  ===================  ======  =============================
CTRL       [0]      host_enable          0       Open the host port (section
                                                 3.4)
CTRL       [1]      mbist_start          0       Write 1 to start an MBIST
                                                 run. Reads 0
STATUS     [0]      core_reset_seen      0       A core reset has been seen.
                                                 Write 1 to clear (below)
STATUS     [1]      config_delivered     0       The values in CAPACITY and
                                                 RELOC_BASE have reached the
                                                 core side
STATUS     [2]      host_open            live    The host port is open
STATUS     [3]      mbist_done           0       The last MBIST run has
                                                 ended. A core reset
                                                 clears it
STATUS     [4]      mbist_fail_any       0       Some fail bit of that run is
                                                 set
STATUS     [11:8]   chunk_empty          live    Per slice, free-chunk buffer
                                                 empty
STATUS     [15:12]  chunk_wait           live    Per slice, a relocation
                                                 waits for a chunk
STATUS     [16]     push_busy            kept    A chunk push is in flight
                                                 (section 9.4)
=========  =======  ===================  ======  =============================

STATUS.core_reset_seen is set in every ``pclk`` cycle from the cycle in
which the ``pclk`` side sees a core reset until the core side has its
configuration again, and a write of 1 has no effect in that time. The core
side has its configuration up to four ``pclk`` cycles before
STATUS.config_delivered reads 1, and a write of 1 in those cycles may clear
the flag. Once
STATUS.config_delivered reads 1 after the reset, a write of 1 clears the
flag. ``presetn`` clears it. A core reset that overlaps ``presetn`` still
sets it after ``presetn``, until the delivery that follows has been
captured by the core side.

9.3 Configuration delivery
--------------------------

CAPACITY and RELOC_BASE reach the core side together, by a request and
acknowledge handshake. The ``pclk`` side holds both values and raises its
request, and the core side captures them on the rising edge of its
synchronized request, writes them to every slice over the ``cfg_`` bus, and
acknowledges. A delivery is started by every write to CAPACITY or
RELOC_BASE and, automatically, after every core reset.
STATUS.config_delivered is cleared by such a write, by a core reset and by
``presetn``, and is set when the delivery has been acknowledged.

The core side keeps its copy through ``presetn``. Firmware may change
CAPACITY or RELOC_BASE only while CTRL.host_enable is 0 and no request is
outstanding. Because a delivery carries both values, both must be written
again after ``presetn``.

9.4 Chunk pushes
----------------

A write to CHUNK_PUSH k sends the chunk number to slice k over a request
and acknowledge handshake of its own, apart from the configuration
delivery, and sets STATUS.push_busy until that handshake has ended. The
slice has then taken the chunk. A write to any CHUNK_PUSH while push_busy is
1, or while the core is in reset, completes with ``apb_pslverr`` = 1 and
pushes nothing.

``presetn`` does not reset the push handshake or push_busy. A push whose APB
transfer has completed, including one that completes on the edge at which
``apb_pready`` falls, is therefore sent to the slice exactly once, and
push_busy reads 1 after ``presetn`` until the slice has taken the chunk. A
push that has not reached the slice when a core reset begins is dropped. A
core reset seen on the ``pclk`` side clears the handshake, so push_busy
reads 0 no later than the first cycle in which STATUS.core_reset_seen reads
1 for that reset.

10 MBIST
========

10.1 Operation
--------------

MBIST runs March C- on all 40 macros at once, from a controller in the top
that drives the same ``bist_`` bus to the four slices. It is used as
follows:

1. With the host port idle, set ``mbist_mode`` to 1. This closes the host
   port.
2. Write CTRL.mbist_start = 1. A start clears the fail bits, mbist_done and
   mbist_fail_any. A start while a run is in progress is ignored. A start
   while ``mbist_mode`` is 0 starts no run, and the results read 0 for up to
   three ``pclk`` cycles after it.
3. Poll STATUS.mbist_done. The run takes 2,560 operation cycles plus its
   pipeline and the synchronizers, within 4,000 ``clk`` cycles.
4. Read STATUS.mbist_fail_any and MBIST_FAIL 0 to 3. They hold until the
   next start or ``presetn``.
5. Set ``mbist_mode`` to 0 and apply a core reset (section 12.2), since the
   macros' contents are lost.

A core reset during a run ends it, mbist_done stays 0 and the fail bits are
not updated.

The run is the six March C- elements below over addresses 0 to 255, one
operation a cycle, 10 operations for each address.

=======  =========  ===========================
Element  Direction  Operations at each address
=======  =========  ===========================
1        up         write 0
2        up         read 0, write 1
3        up         read 1, write 0
4        down       read 0, write 1
5        down       read 1, write 0
6        up         read 0
=======  =========  ===========================

10.2 Fail bits
--------------

Each slice has one sticky fail bit for each of its ten macros, in the order
listed below. MBIST_FAIL k holds the bits of slice k.

=====  ======================  ===================
Bit    Macro                   Kit macro
=====  ======================  ===================
0-3    Metadata data, ways 0   ``fakeram_256x64``
       to 3
4-7    Metadata tag, ways 0    ``fakeram7_256x32``
       to 3
8      Write buffer            ``fakeram7_64x256``
9      Free-chunk buffer       ``fakeram7_64x28``
=====  ======================  ===================

11 Scan
=======

The modes are set by the static test inputs, as listed below.

==============  =============  ===========  ==============  ==================
Mode            ``test_mode``  ``scan_en``  ``mbist_mode``  ``clk``
==============  =============  ===========  ==============  ==================
Functional      0              0            0               1.25 ns
MBIST           0              0            1               1.25 ns
Scan shift      1              1            0               10 ns
Scan capture    1              0            0               10 ns
==============  =============  ===========  ==============  ==================

In ``test_mode`` every flip-flop runs on ``clk``, the ``pclk`` flip-flops
included, and the reset synchronizers pass ``rst_n`` and ``presetn``
straight through. Both resets have no hold check in scan, so every pattern
holds them at 1 in shift and capture. In ``test_mode`` only scan patterns are
applied, and host, DRAM and APB transfers are not defined. Each SRAM wrapper then holds its macro idle and returns a
registered copy of the macro's inputs as read data, so the flip-flops ahead
of a macro are observed and those behind it are controlled. The first
stages of the synchronizers are not on a chain.

There are 72 chains of at most 600 flip-flops. Scan ports 0 to 7 serve the
top's chains, and ports 8+16k to 23+16k serve chains 0 to 15 of slice k.
``scan_out`` is 0 in the RTL, and the chains exist only in the netlist after
scan stitching.

12 Resets
=========

12.1 Minimum lengths
--------------------

The two resets may be asserted alone or together, in any order. Both are
asserted asynchronously and released through synchronizers, and their
clocks must run while they are low. The minimum lengths are listed below.

===========  ==============================  =================================
Reset        Minimum low time                Clears
===========  ==============================  =================================
``rst_n``    32 ``clk`` cycles and 4         Top core logic, slices, the
             ``pclk`` cycles, whichever is   subchannel controllers
             longer (40 ns)
``presetn``  4 ``pclk`` cycles (40 ns)       APB registers, except the chunk
                                             push handshake (section 9.4)
===========  ==============================  =================================

No port takes a transfer while the logic behind it is in reset. During a
core reset ``host_req_ready``, ``host_rsp_valid``, ``dramK_cmd_valid``,
``dramK_wvalid`` and ``dramK_rready`` are 0, and the slices get no request
beats because the top holds no credits. During an APB reset ``apb_pready``
is 0 (section 12.3). The host port outputs reach 0 by the second ``clk``
edge after ``rst_n`` falls, and the DRAM port outputs by the fourth. The
first edge can miss a reset that falls just before it, and the slice's
reset passes a top flip-flop and the slice's entry flip-flop.

12.2 Core reset alone
---------------------

A core reset leaves the APB registers and the ``pclk`` side running. Its
effects are:

- every request taken and not yet answered is dropped with no response, and
  a response offered on the host port is withdrawn;
- the subchannel controllers drop their queued commands and read data. A
  line is undefined afterwards when a write to it was not answered, or when
  the controller dropped one of the write's commands (to the slot, the chunk
  or the metadata entry), even if the write was answered;
- the free-chunk buffers are empty, and every chunk pushed before the reset
  counts as used. Firmware refills them only with chunk numbers never pushed
  before;
- metadata in DRAM is current for every entry write that has been carried
  out, because the metadata cache is written through;
- after release each slice writes invalid tags into all 256 sets (256
  cycles) and then raises ``cfg_ready``, and hands out its credits during
  that sweep;
- STATUS.core_reset_seen is set (section 9.2), and the ``pclk`` side
  delivers the configuration again without firmware;
- a chunk push that has not reached its slice is dropped, and push_busy
  falls (section 9.4);
- the host port reopens when CTRL.host_enable is still 1, every sweep has
  ended and the configuration has been delivered. A request in the first
  cycle with ``host_req_ready`` = 1 is taken normally.

12.3 APB reset alone
--------------------

``presetn`` resets the APB block through a reset synchronizer on ``pclk``.
``apb_pready`` comes from a flip-flop that is loaded from that synchronizer
on every ``pclk`` edge, so the requester and the registers see the same
value at each edge. It is 0 from the first ``pclk`` edge after ``presetn``
falls and 1 again from the third edge after ``presetn`` rises, one edge
after the synchronizer releases the registers. Each of those edges can be
one later when ``presetn`` changes just before an edge.

An access whose setup phase falls while ``apb_pready`` is 0 waits and then
completes normally. ``apb_prdata`` and ``apb_pslverr`` are captured in every
access phase that waits, so a read returns the value that its register holds
in the last wait cycle, and a write is performed on the edge at which
``apb_pready`` is 1. The ``apb_prdata`` flip-flops have no reset. A write
that completes on the edge at which ``apb_pready`` falls is taken, but the
registers are reset on that same edge, so only a chunk push (section 9.4)
outlasts it.

After ``presetn`` alone every register reads its reset value, so
host_enable is 0 and the host port closes once that has been synchronized.
Requests already taken are carried out with the configuration they were
taken under, because the core side keeps its copy and nothing is delivered
until firmware writes CAPACITY or RELOC_BASE. The free-chunk buffers and
everything else in the core domain are unchanged. An MBIST run that is in
progress at ``presetn`` goes on, but its results are not shown, and a start
is ignored until it has ended.
