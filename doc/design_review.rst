=========================
fairway-cmc design review
=========================

1 Findings on the plan
======================

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below is a
fault shown by a concrete case, and the plan was fixed for each. No target
was eased. A cover marked "planned" is a test or run that is not yet
written or has not yet been run. Every bench run named in the tables passes
on the current RTL, ``test=workload`` included (``host_accept_pct`` 98.09
where the specification asks 95).

The findings of the first review are listed below. Bench runs are named by
their plusargs, and the protocol models by their files.

====  ======================================  ========  ========================================  ==============================
ID    Failing case                            Severity  Fix, or reason for none                   Covered by
====  ======================================  ========  ========================================  ==============================
R1    Reads of lines 0 and 1 of an uncached   Serious   The queue entry is written on arrival     ``test=review_cases``,
      block arrive on consecutive cycles.               (edge 2), and the compares cover every    ``model/cmc_pipeline.m``
      The compares ran before the queue held            entry and the two lookups in flight.
      either request, so neither saw the
      other. Two fills of one block
      followed, possibly into two ways, and
      a read could pass an outgrowing write
      to its line.
R2    Line L has two sectors. A four-sector   Serious   Fit, relocation and every DRAM address    ``test=review_cases`` and
      write W1 and a one-sector write W2                are taken from the entry at lookup. A     ``test=relocation``,
      both read the entry. W1 relocates L               request is looked up only when no older   ``model/cmc_messages.m``,
      and writes the pointer into the slot,             request to its line and no fill of its    ``model/cmc_pipeline.m``
      then W2 writes in place over the                  block is still to change the entry, and
      pointer, and later reads of L follow              waiting requests are replayed. The macro
      garbage. Fills and flag writes also               port serves entry writes, replays and
      had no macro cycle.                               lookups in that order of priority.
R3    Beat 0 of a four-sector read reaches    Serious   A slice sends a beat only against a slot  ``test=review_cases``, with
      the hub, then ``host_rsp_ready`` falls            granted at the north edge. The slots are  ``host_rsp_ready`` toggled at
      or another slice is granted, and beat             now eight of 256 bits (S4).               random, ``test=backpressure``
      1 has nowhere to go. Per-beat credits
      across the spine would halve the rate.
R4    The read-data channel had no ready, so  Serious   The DRAM port has ``dram_rready``, and    ``test=review_cases``, with
      space had to be reserved for every                the subchannel controller holds read      ``rready`` stalls and a read
      read. At a DDR5-6400 read latency                 data until it is taken.                   latency of 30 cycles,
      above 11 cycles about two bursts in                                                         ``test=backpressure``
      flight reach a third of the port's
      rate, and a landing buffer of eight
      bursts (4,096 flip-flops) breaks the
      slice's chain limit.
R5    A three- or four-sector write passes    Serious   None. The limit is the required macro's.  ``test=review_cases``
      the single-port 64x256 write buffer in            It is stated in the plan with its cause,  (same-block write stream),
      two beats each way, so a write backlog            measured under figures of its own, and    ``test=workload``
      moves one burst every four cycles, and            the host-rate target is defined on a
      full-line writes to one block reach               stated mixed workload.
      half the host rate.
R6    Reads queued in the subchannel          Serious   The subchannel controllers are reset by   ``test=reset_core``,
      controller before a core reset return             ``rst_n`` with the slices, and a write    ``test=review_cases``,
      after it and are matched, by command              command is issued only when both its      ``model/cmc_messages.m``
      order, to the first new reads. A write            data beats can follow at once.
      command taken without its data takes
      the next data sent.
R7    After power-up, scan or a random        Serious   After every core reset each slice writes  ``test=reset_core``,
      start, tag words read valid, and the              invalid tags into all 256 sets before     ``test=mbist``,
      first miss in a set acts on a garbage             the host port opens. ``mbist_mode``       ``test=review_cases`` (all-ones
      entry.                                            closes the host port, and leaving MBIST   tags left by MBIST) on RTL.
                                                        is followed by a core reset.              Random starts and netlists
                                                                                                  (planned)
R8    Capacity and relocation base lived in   Serious   Configuration and host_enable live in     ``test=reset_core``,
      the slices, so a core reset alone                 the ``pclk`` domain, reset by             ``test=review_cases``, with
      restored their defaults while firmware            ``presetn`` only, and are delivered       relocations after a core
      went on, and the next relocation wrote            again after every core reset.             reset in mid-traffic
      at the default base over packed data.             STATUS.core_reset_seen records the
                                                        reset.
R9    5,857 um2 of macros and 4,500 um2 of    Serious   Slice about 143 x 137 um, die about 398   Floorplan check in CI
      cells need 19,540 um2 at 53%. The                 x 284 um, band 42 um (about 86% of the    (passes, 51.3% after the
      first outline of 140 x 132 um gave                sites). The measured outline is in the    clock tree). Utilization
      56%, and its 38 um band was 95% full.             specification, section 13.                after routing (planned)
M1    A separate ``pclk`` scan chain left     Minor     In ``test_mode`` ``cmc_clock_mux`` puts   Floorplan check of the chains
      seven chains for the core flip-flops,             the ``pclk`` flip-flops on ``clk``, so    on the top's stitched database
      too few for the top's registers.                  eight balanced chains run on one clock.   (8 chains, longest 506)
M2    The address map claimed 512 GiB at      Minor     512 GiB is the decoded range, and         ``test=review_cases``,
      2:1, but 2 GiB of metadata and 16 GiB             CAPACITY bounds it (368 GiB after         ``test=errors``, a request
      of relocation area in each subchannel             reset).                                   above capacity
      leave about 368 GiB.
M3    1,024 entries cover 512 KiB a slice,    Minor     The mixed workload is defined with a      ``test=workload``
      so a 95% host rate holds only for a               metadata hit rate of 90% or more.
      stated metadata hit rate.
====  ======================================  ========  ========================================  ==============================

2 Findings of the second review
===============================

The findings of a second review of the fixed plan are listed below.

====  ======================================  ========  ========================================  ==============================
ID    Failing case                            Severity  Fix, or reason for none                   Covered by
====  ======================================  ========  ========================================  ==============================
S1    An outgrowing write waits on an empty   Serious   A way is locked from the lookup that      ``model/cmc_messages.m``,
      free-chunk buffer while other blocks              finds an outgrowing write until that      ``model/cmc_pipeline.m``,
      of its set miss. Pseudo-LRU reaches               write's entry update. Fills skip locked   ``test=relocation``
      its way and evicts the entry while the            ways and wait while all four are locked.
      line is being relocated.
S2    After a core reset, relocated lines     Serious   The entry is written through to DRAM      ``model/cmc_messages.m``,
      that had been answered read back                  before the response, so no dirty state    ``test=reset_core``
      wrong, because their relocated flag               remains, and a core reset follows the
      existed only in a dirty cached entry.             rules of the interface specification,
                                                        section 12.2.
S3    After a core reset firmware cannot      Serious   Every chunk pushed before a core reset    ``model/cmc_messages.m``,
      tell which chunks are still free,                 counts as used, and firmware refills      ``test=reset_core``
      since the emptied buffer and the                  only with chunk numbers never pushed
      relocations cut short leave no record.            before.
S4    Four common 512-bit response entries    Serious   Eight 256-bit slots, granted by demand.   ``test=workload``
      cannot return one response a cycle. In            A write response uses one slot.
      the stated mix an entry is held 4.33
      cycles on average.
S5    An APB reset alone could change the     Serious   The core side captures configuration      ``test=reset_apb``
      relocation base on the core side under            only on the rising edge of its
      running traffic.                                  synchronized request, and keeps its copy
                                                        through ``presetn``.
S6    No timing mode covers the scan capture  Minor     The shift mode's constraints leave        Timing of the ``shift`` mode,
      cycle (``test_mode`` = 1, ``scan_en``             ``scan_en`` without case analysis, so     scan simulation with a capture
      = 0).                                             shift and capture paths are both timed    cycle (planned, with scan
                                                        at 10 ns, and the scan simulation gets a  stitching in the first full
                                                        capture cycle.                            pass)
====  ======================================  ========  ========================================  ==============================


3 Findings on the changed architecture
======================================

The response slots, the write-through entry update, the DRAM ready inputs,
the APB ready and the core-reset rules were added after the second review.
They were reviewed in the same way, from the requirements and the current
plan and interface specification only. Rows A1 to A4, B1, B2, D1 to D4, E1
and E2 have since been fixed or found to hold, and each row states how. A6
is fixed on the request links and stays open on the response link.

====  ======================================  ========  ========================================  ==============================
ID    Failing case                            Severity  Fix, or reason for none                   Covered by
====  ======================================  ========  ========================================  ==============================
A1    A one-beat response holds a slot for    Serious   Fixed. A slot freed by the host           ``test=workload``,
      6 grant edges and a two-beat response             handshake is granted again on that edge,  ``test=review_cases`` case A1
      for 13, so eight slots carry at most              and a response is offered on the edge at
      0.96 responses a cycle in the stated              which its last beat is written into its
      mix, and fewer as relocated lines                 slot. The loops are 4 and 9 edges, and
      raise the two-beat share.                         eight slots carry at most 1.41 responses
                                                        a cycle in the stated mix (plan, section
                                                        2.4).
A2    ``rsp_demand`` counts a read from its   Serious   Fixed. A read line is counted from the    ``test=review_cases`` case A2
      first DRAM beat, so a relocated read              first beat of the first burst that
      reserves slots from its pointer beat              carries its data, never from a pointer
      through a whole DRAM round trip, and              burst (interface specification, section
      two slices can hold all eight slots               8.3).
      empty.
A3    With ``rsp_demand`` registered at the   Serious   Fixed. ``rsp_demand`` drops a beat on     ``test=review_cases`` case A3
      top and allowed to drop only at                   the edge at which the top writes it into
      capture, the top grants a spare slot              its slot and drops it from h_k, and the
      each time a slice's demand drains.                top compares it without a register.
A4    A two-beat read whose second burst      Serious   Both fixes of the row hold in the RTL,    ``test=review_cases`` case A4
      lies in the next bank can be answered             which needed no change. The port sends
      with beat 0 while up to 31 other reads            the two read commands of a straddling
      sit between its two bursts in DRAM                slot with no read between them, and the
      order. The read path cannot hold                  read path offers a response only when
      their data, ``dram_rready`` stays low             all its DRAM data is in the slice. The
      and the port deadlocks.                           interface specification, section 7, now
                                                        states both rules.
A5    With more than one port backlogged      Minor     The bench backlogs one port and one pair  ``test=workload``
      with reads the host port limits each              of ports at a time, on every line size
      port to 50 percent.                               and slot layout.
A6    The longest link is about 307 um at     Minor     The budgets of the frozen build put the   ``make budgets``
      the measured outline, over the plan's             longest request link's top share at       (doc/partition_budgets.rst),
      200 um, and the slots add a 4:1 mux               1032 ps against 815, of which about 700   flat timing
      after that wire.                                  ps were the link select's decode and
                                                        buffers before the wire. The selects
                                                        are now registered from the next slot
                                                        state (plan, section 9). The response
                                                        link's top share (891 ps against 815,
                                                        slot input mux 111 ps) stays open.
B1    A fill read can pass the entry write    Serious   The way lock holds until the entry write  ``test=review_cases`` case B1
      of a relocation inside the DRAM port,             command has been taken at the DRAM port,
      install the entry without the                     as the RTL already did, and the
      relocated flag after an eviction, and             interface specification states it
      a later read returns the pointer as               (sections 5.1 and 6). The DRAM port now
      data.                                             holds a read back while an older write
                                                        line may hold its burst, so no read
                                                        passes an older write to its burst.
B2    Two relocations in one block two        Minor     No forwarding is needed. One relocation   ``test=review_cases`` case B2
      cycles apart lose the first flag if               runs at a time, its entry read and write
      the read-modify-write window is three             are at least four edges apart, and the
      edges.                                            locked way takes no other write between
                                                        them. The interface specification,
                                                        section 5.2, states the window.
C1    The DRAM ready inputs that drive        None      The case was worked and holds, with the   --
      register enables were worked with                 reset ahead of the load enable.
      their fanout and the 0.55 ns budget.
D1    A chunk push that survives ``presetn``  Serious   Fixed. Chunk pushes have a handshake of   ``test=review_cases`` case D1
      shares a crossing whose request and               their own. ``presetn`` does not reset
      acknowledge ``presetn`` resets, so it             it, and only a core reset seen on the
      can be sent twice.                                ``pclk`` side clears it.
D2    ``apb_pready`` falls asynchronously     Serious   Fixed. ``apb_pready`` is a ``pclk``       ``test=review_cases`` case D2
      with ``presetn``, so a write ending               flip-flop loaded from the ``presetn``
      just after it can be taken by one side            synchronizer, and writes are taken only
      and not the other.                                when it is 1.
D3    ``push_busy`` has reset value 0 but     Minor     Fixed. ``presetn`` leaves ``push_busy``   ``test=review_cases`` case D3
      reads 1 after ``presetn`` while a push            as it is, and its reset value is stated
      is pending.                                       as kept.
D4    A read that waits through the reset     Minor     Fixed. The ``apb_prdata`` flip-flops      ``test=review_cases`` case D4
      release returns 0 if the read-data                have no reset.
      capture flops are in reset.
E1    A push dropped by a core reset keeps    Serious   Fixed. A core reset seen on the ``pclk``  ``test=review_cases`` case E1
      ``push_busy`` at 1, so every later                side clears the push handshake, so
      push fails and the buffers are never              ``push_busy`` is 0 by the time
      refilled.                                         STATUS.core_reset_seen is set.
E2    The host outputs reach 0 one edge       Minor     Fixed in the specification. The host      planned (four-state check on
      later than stated when ``rst_n`` falls            outputs reach 0 by the second edge and    the final netlists)
      just before an edge.                              the DRAM outputs by the fourth.
====  ======================================  ========  ========================================  ==============================

The cases for A2, A4, B1, B2 and E1 were written after the RTL already held
the promised behaviour. Each now fails on a faulty copy of the RTL, kept as
a patch under ``tests/cases/`` and planted by the sign-off's faults check on
every whole run: a demand counted from the command (A2), a read let in
between the two reads of a straddling slot (A4), the way lock released
before the entry write command is taken (B1), a stale entry written back
(B2) and the push handshake kept through a core reset (E1). A2 backlogs
the other ports with reads of full lines while relocated reads wait 600
cycles for their chunk data, a pair beside two such slices and one port
beside three, and holds each port to the read backlog rate of 95% that the
plan states. B1 now checks that every relocating write is answered only
after its metadata write command is taken, A4 has the DRAM model fail any
read between the two reads of a straddling slot, and E1 sweeps the core
reset over 17 points around the push. Case D2 caught a copy that took
writes without ``apb_pready``, and cases A1 and A3 failed on the eight-slot
loop of the earlier arbiter (93.2 and 92.8 responses in 100 cycles).

4 Findings of the project's own runs
====================================

The runs on the final layouts of the frozen RTL (commit 1d792a3) found the
following. Each has its own fix on the RTL after the freeze, with the run
that called for it as its reason.

====  ======================================  ========  ========================================  ==============================
ID    Failing case                            Severity  Fix, or reason for none                   Covered by
====  ======================================  ========  ========================================  ==============================
F1    A scan capture with ``read_issued``     Serious   The collar's compare flags hold in        Scan-flush check: 4 unknown
      of an SRAM collar shifted in as 1       (test)    ``test_mode``. Bench 15 of 15 pass with   captures in the slice and 60
      loads the idle macro's unknown output             the change.                               at the top before the fix, 0
      into the collar flags, and the next                                                         on the stitched slice after it
      unload carries unknown bits.
F2    The scheduler drove every job field     Timing    A registered one-hot copy of each grant   The slice's global placement
      bit through a 24-way multiplexer on               drives an AND-OR selection, the take      (+18.8 ps alone, +10.8 ps
      the binary grant index, the slice's               exclusion and the bank pick. The age      with F1, was -55.5 ps) and
      worst setup path (-69.6 ps at SS                  matrix allows at most one oldest entry.   its clock tree (+4.3 ps with
      after routing).                                   Bench 15 of 15 pass.                      F1); the bench, 15 of 15
F3    The collars' registered BIST enable     Timing    The collars take the BIST side only       Own SRAM slack check: 19.9 ps
      selected the BIST side of all 256       (SRAM)    while ``bist_enable_q & mbist_mode``.     before the fix; the bench, 15
      write-data bits of the write buffer,              ``mbist_mode`` is a static mode pin,      of 15
      so its fan-out tree sat on every                  under case analysis in ``func``, and the
      functional path into that macro                   top's sequencer holds ``bist_enable``
      (19.9 ps of SRAM input slack at SS,               low while ``mbist_mode`` is low.
      40 ps required).
====  ======================================  ========  ========================================  ==============================
