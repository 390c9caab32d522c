=======================
fairway-cmc design plan
=======================

1 Design
========

fairway-cmc is built in ASAP7 at 800 MHz as two levels. The partition
``cmc_slice`` is hardened once and placed four times with mirroring, one
slice for each DDR5 subchannel of the expander's two channels. The top
``fairway_cmc`` holds the spine logic, the APB registers, the MBIST
controller and the ports.

A request enters at the north edge of the spine, crosses the spine to the
band of pins of its slice, and is queued there. The slice looks up the
block's metadata in its own cache and issues the DRAM accesses from its
outer edge. Responses return along the spine to slots at the north edge.
What is seen at the ports and registers is given in the interface
specification.

2 Units and pipeline
====================

2.1 Units
---------

The units are listed below. Each is one or more modules, one module per
file.

=====  ======================  ===============================================
Level  Unit                    Contents
=====  ======================  ===============================================
top    Host ingress            Two-entry request buffer at the north edge,
                               registered ``host_req_ready``, queue and
                               write-buffer credit counters per slice
top    Slice interleave        Slice select from A[4:3], 256-bit request
                               beats
top    Response slots          Ten 256-bit slots at the north edge, grant
                               by demand, host response selection
top    APB block               Registers in the ``pclk`` domain, the
                               configuration and chunk-push crossings, the
                               ``cfg_`` bus of each slice
top    MBIST controller        March C- sequencer, one ``bist_`` bus to all
                               four slices, fail bit capture
top    Wrappers                ``cmc_reset_sync``, ``cmc_sync_2ff``,
                               ``cmc_clock_mux``
slice  Slice ingress           Input registers. Every request gets its queue
                               entry on arrival
slice  Metadata cache          Four 256x64 data and four 256x32 tag macros,
                               tag compare, way select, pseudo-LRU with way
                               lock, fill, write-through entry update, tag
                               sweep
slice  Request queue           ``QUEUE_DEPTH`` entries with all-entry line,
                               block and bank/row compares
slice  Scheduler               Batching per bank over 32 banks, oldest first
                               within a bank
slice  Write buffer            32 lines in one 64x256 macro, two rows a line
slice  Free-chunk buffer       One 64x28 macro used as a FIFO
slice  Read path               Sector extraction from one or two bursts,
                               response beats
slice  DRAM port               Command, write-data and read-data registers
slice  SRAM wrappers           ``cmc_sram``: BIST mux, collar compare and
                               scan bypass at each macro
=====  ======================  ===============================================

The metadata macros have one port, which serves entry writes, replays and
new lookups in that order of priority.

2.2 Links across the spine
--------------------------

Every slice port is driven from a flip-flop or goes straight into one, with
two exceptions. ``dram_cmd_ready`` clears ``dram_cmd_valid`` and
``dram_wready`` drives the load enable of the write-data output register,
because a registered ready would learn of a handshake a cycle late and the
port could not hold its valid steady without repeating a command or a beat.
These paths also end at a slice flip-flop, so no combinational path crosses
the partition boundary. The links carry 256-bit
beats in both directions, which matches the write buffer and the DRAM port.
Flow control uses credits, never a combinational ready. The longest link
runs about 200 um, from the north edge to the band of a southern slice, and
takes one cycle.

2.3 Pipeline
------------

On a metadata hit without contention, the request reaches the DRAM command
register six edges after it is taken at the host port (edge 0), as listed
below.

====  ====================================================  ==================
Edge  Register loaded                                       Place
====  ====================================================  ==================
0     Host ingress                                          Top, north edge
1     Slice ingress                                         Slice, spine band
2     Queue entry written, metadata macros capture the set  Slice
      index, line and block compares against every entry
      and the two lookups in flight
3     Hit, way and entry after tag compare and way select   Slice
4     Sector address, bank, row and column written into     Slice
      the entry, which becomes ready
5     Scheduler grant                                       Slice
6     DRAM command register, ``dram_cmd_valid`` = 1         Slice, outer edge
====  ====================================================  ==================

The specification's limit is ten edges. Of the four spare edges, one is
kept for a pipeline station on the spine and the rest for the queue and the
scheduler. Section 10 shows that a station on both links of the southern
pair does not fit in the top's scan chains, so the links are planned to meet
timing without one. The bench measures two edges more than planned
(section 12).

2.4 Response slots
------------------

A slot is granted to a slice, filled by one response beat and freed by the
host handshake, which can grant it again on the same edge. The loop of a
one-beat response is listed below, counted from the grant (edge g), with the
host port taking every response at once.

=====  ==============================================================  =====
Edge   Event                                                           Place
=====  ==============================================================  =====
g      Slot reserved, ``rsp_credit`` = 1                               Top
g+1    Credit input register                                           Slice
g+2    Beat loaded onto ``rsp_valid``                                  Slice
g+3    Beat written into the slot, response offered on the host port   Top
g+4    Host handshake, slot granted again                              Top
=====  ==============================================================  =====

A one-beat response therefore holds its slot for 4 edges. A two-beat
response holds its first slot for 5 edges and the second, granted one edge
later, for 4, so 9 slot-edges in all. In the mixed workload a third of the
responses have two beats (reads of three or four sectors), and a response
needs 2/3 x 4 + 1/3 x 9 = 5.67 slot-edges on average. N slots thus carry at
most N / 5.67 responses a cycle, and the specification's 95% needs 0.95
responses a cycle, or N of at least 5.4.

The loop stretches in practice, because the host port takes one response a
cycle and the grants are limited to two a cycle and one for each slice.
The case that sizes the slots is a pair of ports backlogged with reads of
three or four sectors in one burst, which needs one two-beat response a
cycle. The two slices fall into step, so that the response the host takes
first holds its slots for 9 slot-edges and the one it takes second for 11,
or 10 on average. Ten slots therefore carry that case with no margin. Eight
held it to 80% of its two-cycle slots in the bench, and ten carry it at
100% (run record ``response_repairs``). A slice holds at most eight slots, the size of its part
of the grant order. Three or four ports backlogged with reads offer 1.5 or
2 responses a cycle to a host port that takes one, so each of them moves a
burst in at most 67% or 50% of its slots, whatever the slot count. The two
extra slots cost about 600 flip-flops, which the budget of section 10
takes.

The beat's own edge (g+3) is also the edge of the offer, because the
response select takes ``rsp_valid`` and ``rsp_last`` from the link when the
arriving beat completes the oldest response of its slice. Offered a cycle
later from the slot, the loops were 5 and 11 edges, the ceiling 8 / 7.0 =
1.14 responses a cycle, and the bench measured 92.55%.

3 Clocks and modes
==================

``clk`` runs at 1.25 ns and ``pclk`` at 10 ns, asynchronous to each other.
The only crossings are in the APB block. Control crosses by two-flop
synchronizers and two request and acknowledge handshakes, one for the
configuration and the MBIST start and one for chunk pushes. Data is held
stable and qualified by a synchronized signal. The slices see only ``clk``.

Every flip-flop except those in the reset synchronizers has a synchronous
reset or none, because no ASAP7 scan flip-flop has an asynchronous one.

The modes are fixed by static inputs under case analysis, with one SDC for
each mode and level, as listed below.

=========  =============  ===========  ==============  =======================
Mode       ``test_mode``  ``scan_en``  ``mbist_mode``  Clocks
=========  =============  ===========  ==============  =======================
``func``   0              0            0               ``clk`` 1.25 ns,
                                                       ``pclk`` 10 ns
``mbist``  0              0            1               ``clk`` 1.25 ns,
                                                       ``pclk`` 10 ns
``shift``  1              no case      0               ``clk`` 10 ns, also on
                                                       the ``pclk`` flip-flops
=========  =============  ===========  ==============  =======================

In ``shift`` the constraints leave ``scan_en`` without case analysis, so the
shift paths and the capture paths (``test_mode`` = 1, ``scan_en`` = 0) are
both timed at 10 ns. In ``test_mode`` the ``cmc_clock_mux`` wrapper gives the
``pclk`` flip-flops ``clk``, so the eight top chains run on one clock and
need no lockup latches.

4 Resets
========

``rst_n`` is synchronized in the top by ``cmc_reset_sync`` (asserted at once,
released after two ``clk`` edges), resets the top's core logic directly, and
reaches each slice through one top flip-flop and the slice's entry
flip-flop. ``presetn`` is synchronized on ``pclk`` by its own
``cmc_reset_sync`` and resets only the APB block. The chunk-push handshake in
that block is the exception. Only a core reset seen on the ``pclk`` side
clears it, so a push whose APB write has completed reaches its slice exactly
once, whatever ``presetn`` does, and a push cut off by a core reset leaves no
busy flag behind. ``apb_pready`` is a flip-flop loaded from the ``presetn``
synchronizer, so it changes only on ``pclk`` edges.

A reset must last until every clock, pipeline and handshake that it clears
has seen it. For ``rst_n`` the binding term is the ``pclk`` side, which must
see the core reset and withdraw any request it has outstanding to the core
before the core leaves reset. The terms are listed below.

==========================================================  ==================
Term of the ``rst_n`` minimum                               Time
==========================================================  ==================
Core flip-flops: synchronizer, two registers, one edge      3 ``clk`` cycles
``pclk`` side sees the core reset (edge wait, two stages)   3 ``pclk`` cycles
``pclk`` side withdraws its two requests to the core        1 ``pclk`` cycle
Minimum low time                                            4 ``pclk`` cycles,
                                                            40 ns, 32 ``clk``
                                                            cycles
==========================================================  ==================

The core term runs alongside the ``pclk`` terms, so the ``pclk`` side sets
the minimum. The core's two release edges cover the two stages in which the
core synchronizes the withdrawn requests. The core side's two edge
detectors are held set while in reset, so a request still high when the
reset ends is never taken as a new one.

For ``presetn`` the binding term is the configuration handshake, which must
be idle when the APB block leaves reset. The chunk-push handshake runs on
through ``presetn`` and sets no term. The terms are listed below.

==========================================================  ==================
Term of the ``presetn`` minimum                             Time
==========================================================  ==================
APB flip-flops reset, request to the core withdrawn         1 ``pclk`` cycle
Core side drops its acknowledge (two stages, one register)  3 ``clk`` cycles
``pclk`` side sees the acknowledge low (two stages)         2 ``pclk`` cycles
Minimum low time, rounded up                                4 ``pclk`` cycles,
                                                            40 ns
==========================================================  ==================

After a core reset each slice writes invalid tags into all 256 sets of its
tag macros (256 cycles), because the macros keep their contents through a
reset. The host port opens only after that sweep has ended in every slice.

5 Test
======

5.1 MBIST
---------

March C- performs 10 operations at each address. The controller broadcasts
one 8-bit address to all 40 collars and the 64-word macros stay idle above
address 63, so a run takes 256 x 10 = 2,560 operation cycles. The pipeline
and the crossings add to that, as estimated below.

===========================================================  ===================
Term                                                         ``clk`` cycles
===========================================================  ===================
Operations, 256 addresses x 10                               2,560
Start through the ``pclk`` to ``clk`` synchronizer           3
Controller to slice, macro read, collar, fail bit, capture   6
Done through the ``clk`` to ``pclk`` synchronizer            up to 32 (4 ``pclk``)
Total, estimate                                              about 2,601
===========================================================  ===================

This leaves about 1,400 cycles to the specification's 4,000. The bench's
figure ``mbist_cycles`` on the RTL is given in section 12. The gate-level
run is still to come.

5.2 Scan
--------

Every flip-flop except the first stages of the synchronizers becomes a scan
flip-flop. The swap is made by an OpenDB script, because the flow's own scan
replacement fails on ASAP7, and the chains are stitched by location. The
chain limits and a planning margin of 90% give the slice's flip-flop
ceiling. The top's budget takes 99% of its chain capacity, because its ten
response slots need about 3,000 flip-flops (section 2.4), and its chains are
stitched to within one flip-flop of each other. The ceilings are listed
below.

=====  ======  =========  ========  ===========  ================
Level  Chains  Per chain  Capacity  90% of it    Flip-flop budget
=====  ======  =========  ========  ===========  ================
Slice  16      600        9,600     8,640        8,600
Top    8       600        4,800     4,320        4,750
=====  ======  =========  ========  ===========  ================

The slice's scan ports lie in its spine-side band, and the top's eight
chains are balanced on ``clk``.

6 Floorplan
===========

6.1 Outline
-----------

The die is W wide and H high with W = 1.4 H, notched at the south centre
W/4 wide and H/3 deep for the management controller. Each slice takes a
region 3W/8 wide and H/2 high, which holds the slice, a 6 um strip along the
die edge for the DRAM port buffers and half of the 10 um channel between the
north and the south slice of one side. The spine is W/4 wide and runs from
the north edge down to the notch.

The host port is on the north edge of the spine. Each slice's DRAM port is on
the die's west edge (slices 0 and 1) or east edge (slices 2 and 3), beside the
slice. ``clk``, ``rst_n``, APB and test pins are on the notch edge.

6.2 Slice orientation
---------------------

The slices are placed as listed below. In the slice's own frame (that of
slice 0) the DRAM port lies along the west edge and the spine-side band at
the south end of the east edge.

============  ==========  ===========  =========  ============================
Instance      Place       Orientation  DRAM edge  Spine-side band
============  ==========  ===========  =========  ============================
``u_slice0``  north-west  R0           west       South end of the east edge
``u_slice1``  south-west  MX           west       North end of the east edge
``u_slice2``  north-east  MY           east       South end of the west edge
``u_slice3``  south-east  R180         east       North end of the west edge
============  ==========  ===========  =========  ============================

All four bands therefore face the lower spine, between the notch and the
middle of the north slices. The APB block, the MBIST controller and the clock
root sit there (the hub). The host ingress buffer and the response slots sit
at the north edge of the spine.

6.3 Pin bands
-------------

For the southern slices the band is the part of the inner edge above the
notch, H/2 - 5 um - H/3 = H/6 - 5 um, which is 42 um at H = 284 um. The band
holds the pins listed below.

==========================================  =====
Pins in the spine-side band                 Count
==========================================  =====
Request link and credit returns             307
Response link, demand and slot grant        278
``scan_in`` and ``scan_out``                32
``clk``, ``rst_n`` and three test inputs    5
Total                                       622
==========================================  =====

The pins are placed on M4 alone, on every track. A copy mirrored about x
cannot put pins of both M4 and M6 on the top's tracks, because the two
layers' tracks differ by 8 nm modulo their common 16 nm step. Over 42 um
M4 has 872 tracks (48 nm pitch), so the band is about 71% full.

The 68 ``cfg_`` and ``bist_`` pins sit on the south edge, in the slice's own
frame, within 25 um of the east corner. They are reached through the mouth
of the channel. The 581 DRAM pins take the outer edge.

6.4 Inside the slice
--------------------

The eight metadata macros lie in a row along the north edge, one pair for
each way. In each pair the data macro (MY) and the tag macro (R0) face each
other across a 6 um channel that holds the way's compare and collar logic.
The write buffer sits in the south-west corner with its pins facing east,
between the band and the DRAM port, and the free-chunk buffer sits above
it. The request queue and the scheduler take the centre. Every macro is
flush with a core edge or keeps a channel of at least 6 um for pin access
and hold buffers, because all ASAP7 fakeram pins are on the left edge on
M4.

7 Sizes
=======

The sizes below are estimates from the planned cell counts and the macro
LEF outlines. The figures measured on the trial netlist are given in
section 12.

The macro area of one slice follows from the kit's LEF sizes, as listed
below.

=====================  =====  =============  ============
Macro                  Count  Size (um)      Area (um2)
=====================  =====  =============  ============
``fakeram_256x64``     4      16.72 x 42.0   2,808.96
``fakeram7_256x32``    4      8.36 x 42.0    1,404.48
``fakeram7_64x256``    1      33.25 x 46.8   1,556.10
``fakeram7_64x28``     1      14.63 x 6.0    87.78
Total                  10                    5,857.32
=====================  =====  =============  ============

The slice and die sizes follow from that, as listed below.

==============================================  ==============================
Item                                            Estimate
==============================================  ==============================
Slice standard cells after scan, tree, repair   about 4,500 um2
Slice macros                                    5,857 um2
Slice core at 53% utilization                   10,357 / 0.53 = 19,542 um2
Slice outline                                   143 x 137 um (19,591 um2,
                                                52.9%)
Die height H                                    2 x 137 + 10 = 284 um
Die width W                                     1.4 x 284 = about 398 um
Check across the die                            6 + 143 + 99.5 + 143 + 6
                                                = 397.5 um
Notch                                           about 99.5 x 94.7 um
Spine-side band                                 42 um
==============================================  ==============================

8 Power grid
============

The slice grid has M1 and M2 rails along the rows, M5 straps at a 5.4 um
pitch, M6 straps across the whole slice at the same pitch, and denser M5
straps over the SRAMs. The M6 straps are the slice's power pins. The slice
routes signals on M1 to M6. The rows are cut around every macro before the
grid is drawn, so that no rail enters a macro's M1 or M2 obstruction, and
row pieces narrower than 6 um are removed.

The top connects the slices' M6 straps with vertical M7 straps, which cross
the horizontal M6 straps in all four orientations, and feeds M7 from a mesh
on M8 and M9, whose straps are the block's supply pins. Over the slices the
M7 straps run at the slices' own 5.4 um pitch, elsewhere at 10.8 um, and
the mesh runs at 12.5 um (section 8.3). Over its own cells
the top has the slice's M5 and M6 straps, through which the rails reach M7. Its rows are cut
around the slices before the grid is drawn as well, so that the top draws
no rail or via stack inside a slice below M7. The top routes signals up to
M7 and crosses the slices only on M7. The kit's LEF gives M8 and M9 no
resistance, which stops the flow's own analysis; the sign-off analysis uses
0.401 ohm a square on M7 to M9 and sees the mesh's drop.

The specification's 3% static IR drop is divided between the levels, since
their drops add. The shares are listed below.

=============================  =====  =================  =====================
Level                          Share  At 0.70 V typical  Path
=============================  =====  =================  =====================
``cmc_slice``                  1.0%   7 mV               Slice M6 pins to cells
``fairway_cmc``                2.0%   14 mV              Mesh pins to slice M6
                                                         pins and top cells
=============================  =====  =================  =====================

8.1 Currents
------------

The SRAMs count the specification's figures at 800 MHz (3 mW for each
256x64 and 64x256, 2 mW for each 256x32, 1 mW for each 64x28), which are
estimates, so 24 mW a slice. The logic's power is measured from the
workload run. The slice's sign-off run of the frozen RTL measured 64.6 mW,
of which the clock tree took 7.6 mW, so each slice draws about 92 mA from
each rail. The currents by region are listed below.

========================  ========  ========  ==================================
Region                    Power     Current   Spread over
========================  ========  ========  ==================================
Logic and clock tree      40.6 mW   58 mA     28,400 um2 of core, 2.0 uA/um2
256x64 macro (each)       3 mW      4.3 mA    56 M4 bars, 16.7 um long
64x256 macro              3 mW      4.3 mA    62 M4 bars, 33.3 um long
256x32 macro (each)       2 mW      2.9 mA    56 M4 bars, 8.4 um long
64x28 macro               1 mW      1.4 mA    8 M4 bars, 14.6 um long
========================  ========  ========  ==================================

8.2 Straps
----------

The platform's resistances are 70 ohm/um on an 18 nm M1 rail, 46 ohm/um on
an M2 rail, 0.49 ohm a square on M4, 0.46 on M5 and 0.38 on M6. Between two
M5 straps 5.4 um apart a row's M1 and M2 rails in parallel (28 ohm/um) carry
0.54 uA/um of cell current and drop 0.54 uA/um x 28 ohm/um x 5.4^2/8 um2 =
0.06 mV. A 0.12 um M5 strap (3.8 ohm/um) collects 10.8 uA/um from its
5.4 um column and drops 0.15 mV between M6 straps 5.4 um apart. The core's
own drop is therefore small, and the M6 straps, which are the pins, are the
sources of the slice's analysis.

The analysis draws a macro's whole current at one node of its supply pin,
so the drop at a macro is its current through the M4 bar from that node to
the nearest M5 strap. With straps 5.4 um apart the free-chunk buffer's
1.4 mA crossed up to 2.7 um of a 0.096 um bar (5.1 ohm/um) in each
direction and read 9.3 mV. With straps every 1.8 um over the macros the
path is at most 0.9 um, which gives about a third of that.

The 20 supply shorts of the frozen slice and its worst drop (18 mV) had one
cause: the rails were drawn over full rows before the macros cut them. They
ran through every macro's M1 and M2 obstruction, and the 2 um row pieces in
the pair channels of the north macro row, which no M5 strap crosses, fed
their macro clock buffers from the far ends of their rails. The rows are
now cut and those pieces removed before the grid is drawn.

The top's rails crossed the slices for the same reason. In the merged GDS
they ran over the slices' own cells, which gave 1.9 million V1 markers, the
VSS drop of 8.7% and the short that joined VDD, VSS and two ``bist_fail``
nets. The top's rails first reached M7 through via stacks straight from M2,
whose V6 cuts stood 66 nm apart by default (34 nm of space where the deck
wants 45). Each such stack also put a pad as wide as the 0.544 um M7 strap
on M3 to M6 at every rail, so that no M3 track under a strap was free, and
the top's detailed route stopped with 50 signal wires against those pads in
the spine. The rails now reach M7 through 0.12 um M5 straps and 0.288 um
M6 straps at 5.4 um, as in the slice, and the M6-M7 vias use a 78 nm cut
pitch.

The measured drops before and after are given in section 12.

8.3 The top's grid over the slices
----------------------------------

The sign-off analysis draws each of a slice's 64.6 mW at its supply pins,
which are its M6 straps, and puts each pin's share at the middle of the
strap, so that each slice's 92 mA enters at the middle column of its M6
straps (x = 93.2 um for the west slices). With the grid of record
``closure_pass2`` (M7 0.544 um straps every 10.8 um, M8 and M9 1.6 um
straps every 25 um) the worst drop was 22.5 mV (3.21%) at slice 0's pins.
The largest currents were 4.6 mA in the M8 straps next to the M9 straps at
x = 79.8 and 104.8 um, and 2.0 mA along the 0.288 um M6 straps (1.3 ohm/um)
from the nearest M7 straps, 4.4 um away, to that middle column.

The variants below were analysed by ``make ir-study`` (``flow/ir_study.tcl``):
the grid of the top's final database of record ``closure_pass2`` is drawn
again with each variant, and analysed with the instance powers and layer
resistances of that record's sign-off run, fed over the M9 pins as the
sign-off run feeds the block. The first row reproduces the sign-off run's
3.21% and 3.19%.

==========================================  ==========  ==========
Top grid                                    VDD drop    VSS drop
==========================================  ==========  ==========
M7 every 10.8 um, mesh every 25 um          3.21%       3.19%
M7 every 10.8 um, mesh every 12.5 um        2.12%       2.04%
M7 every 5.4 um, mesh every 25 um           2.30%       2.33%
M7 every 5.4 um, mesh every 12.5 um         1.06%       1.16%
Mesh 12.5 um, M7 5.4 um over the slices,    1.32%       1.20%
first strap 2.7 um into the slice
Mesh 12.5 um, M7 5.4 um over the slices,    1.01%       0.90%
first strap at the slice's edge
==========================================  ==========  ==========

The last row is the grid now built: the M7 straps over the slices belong
to the slices' macro grid and replace the core's there, so that the spine
keeps its M7 tracks at the 10.8 um pitch; the mesh layers carry no signal
at the top. Halving only one of the two pitches leaves more than the 2%
share, since the current has to cross both the M7 span between mesh straps
and the M8 span between M9 straps. The drop of the last row is within the
top's 2.0% share with 0.99 points to spare. The top built with this grid
measured 1.01% on VDD (7.04 mV) and 0.90% on VSS (6.27 mV) in its sign-off
run (record ``closure_pass3``), as the study gave.

9 Partition budgets of cmc_slice
================================

The slice is timed alone against port budgets, counted from the mean clock
arrival at its registers. The top's flip-flop and up to 200 um of spine wire
take 0.85 ns of the 1.25 ns cycle, which leaves the slice 0.40 ns less the
35 ps uncertainty for its port buffer and capture flip-flop. On the DRAM port
the specification's 0.50 ns at the top's pins grows by 0.05 ns through the
top's port buffer and the 6 um strip. ``rsp_valid`` and ``rsp_last`` feed the
top's response slots and pickers, so the top takes 0.95 ns behind those two pins
and the slice 0.30 ns. The budgets in ``func`` and ``mbist`` are listed
below.

==================  ==============  ==============  ===========================
Group               Input max/min   Output max/min  Slice ports
==================  ==============  ==============  ===========================
Link inputs         0.85 / 0.00 ns                  ``req_*``, ``rsp_credit``,
                                                    ``cfg_*`` and ``bist_*``
                                                    inputs
Link outputs                        0.85 / 0.00 ns  ``req_credit``,
                                                    ``req_wcredit``, other
                                                    ``rsp_*``,
                                                    ``cfg_ready``,
                                                    ``cfg_chunk_*``,
                                                    ``bist_fail``
Response enables                    0.95 / 0.00 ns  ``rsp_valid``,
                                                    ``rsp_last``
DRAM inputs         0.55 / 0.00 ns                  ``dram_*`` inputs
DRAM outputs                        0.55 / 0.00 ns  ``dram_*`` outputs
Reset               0.60 / 0.00 ns                  ``rst_n``
Scan, ``shift``     5.0 / 0.0 ns    5.0 / 0.0 ns    ``scan_in``, ``scan_out``
Test                Static                          ``test_mode``, ``scan_en``,
                                                    ``mbist_mode``, case
                                                    analysis in each mode
==================  ==============  ==============  ===========================

Seen from the top, a path from a top flip-flop to a slice pin, or from a
slice pin to a top flip-flop, must fit in 1.25 - 0.40 = 0.85 ns less the
35 ps uncertainty, and one from ``rsp_valid`` or ``rsp_last`` in 0.95 ns less
the uncertainty. Because every slice port path starts or ends at a
flip-flop next to the port, the 0.40 ns allowance is the budget that the
slice must meet. ``dram_wready`` is the exception inside the DRAM input
budget, since it fans out to the load enables of the whole write-data
register. ``dram_cmd_ready`` reaches only two flip-flops, because beat 0 of
a write is loaded without waiting for its command to be taken. Flat timing
across both levels checks the two budgets together.

9.1 Shares as routed
--------------------

The shares are measured by ``make budgets`` on the final databases of both
levels (doc/partition_budgets.rst), flat with SPEF, from the mean register
clock arrival of each level. The figures below are of the frozen RTL's
build, the last one with both levels final.

====================  ==========  ==========  =====================================
Interface             Top share   Slice       Main delays of the side that overran
                      (budget)    (budget)
====================  ==========  ==========  =====================================
Request link          1032 (815)  304 (365)   Launch clock 83, slot address
                                              clock-to-output 135, slot compare
                                              186, six select buffers 292, mux
                                              122, wire 214 (307 um)
Response link         891 (815)   194 (365)   Valid fanout to the slot enables
                                              (AND2 and five buffers) 514, slot
                                              input mux 111, wire 213 (275 um)
DRAM write ready      23 (50)     713 (665)   Three fanout buffers 173, OR3x1
                                              into 14 fF 141, wire 162, clock 72
DRAM read data        54 (50)     256 (665)   Top port and hold buffers 51
====================  ==========  ==========  =====================================

The same shares on the build of record ``closure_pass2``, with the
registered link selects, are listed below (SS, ``func``).

====================  ==========  ==========  ==========
Interface             Top share   Slice       Slack
                      (budget)    (budget)
====================  ==========  ==========  ==========
Request link          837 (815)   374 (365)   +4.6
Response link         972 (815)   245 (365)   -1.9
DRAM write ready      24 (50)     680 (665)   +11.1
DRAM read data        30 (50)     305 (665)   +379.8
====================  ==========  ==========  ==========

The request link's overrun lay in the top's select decode, not in its wire.
The one-hot selects of the link's data muxes are now registered from the
next slot state, which takes the slot compare and the blocking term off
the path and leaves the select flip-flop, its buffer tree, the mux and the
wire, about 600 ps by the delays above. With the selects registered the
top's share fell from 1032 to 837 ps, 22 ps over its budget, and the
slice's share grew past its own by 9 ps. The response link overruns the
top's share through the valid's fanout to 273 slot enables by 157 ps and
now misses its total by 1.9 ps flat, so it stays open. The slice's write-ready share was the final
views' cloned buffer in the frozen build (199.8 ps). Without cloning it
fell to 680 ps, 15 ps over the slice's budget, while the path meets its
total by 11.1 ps.

10 Budgets
==========

The plan's budgets are listed below. The project's own scripts measure those
that the sign-off command does not. The throughput figures hold with the
subchannel controllers always ready and returning read data 24 cycles after
each command, the host response port always ready, and lines of every size
and slot position; a write backlog, like a read backlog, is of one port alone
or of one pair of ports.

=======================  =====================================================
Item                     Budget
=======================  =====================================================
Cells                    Top about 16,000, slice about 25,000, about 116,000
                         in all
Flip-flops               Top 4,750 or fewer, slice 8,600 or fewer
Hit latency              6 edges planned, 10 required
Setup at SS              Met in every mode (0.63 V, 100 C, 5% OCV, 35 ps
                         uncertainty)
SRAM paths               40 ps of setup slack on every path into or out of
                         an SRAM in ``func``
Hold at SS and FF        Met with 8 ps uncertainty
Hold buffers             Under 10% of cell area
SLVT                     At most 28% of cells. LVT for flip-flops and clock
                         buffers
Utilization              53% in the slice (cells, taps and macros over the
                         core)
Channels                 12 um at most between partitions
IR drop                  1.0% in the slice, 2.0% at the top
Power                    SRAMs 24 mW a slice (estimate). Logic measured
MBIST                    4,000 cycles or fewer in gate-level simulation
Host throughput          The host port takes 95% of offered requests in the
                         mixed workload: two thirds reads, sectors 1 to 4
                         evenly, all slices, metadata hit rate 90% or more
DRAM throughput          Each DRAM port moves a burst in 95% of two-cycle
                         slots when backlogged with reads, alone or as one
                         of a pair (section 2.4)
Write bandwidth          A write backlog moves one burst every two cycles for
                         lines of one or two sectors and one every four
                         cycles for three or four, because the write
                         buffer's one 256-bit port carries each beat in and
                         again out. The bench measures it, and a stream of
                         same-block writes, under figures of their own
=======================  =====================================================

The top's flip-flops are estimated as listed below, from the unit counts of
section 12 with the slots scaled to ten. Synthesis of the ten-slot RTL gave
4,725 (run record ``response_repairs``), and 4,765 once each copy of the
response select was kept (run record ``repaired_layout``, section 5).

==========================================  ===========
Top flip-flops                              Estimate
==========================================  ===========
Host ingress, two entries                   1,176
Response slots, ten, with their control     3,015
APB block, MBIST controller, crossings      510
Total                                       4,701
Room below the budget of 4,750              49
==========================================  ===========

A spine station on both links of the two southern slices would hold about
2 x (307 + 278) = 1,170 flip-flops. That is more than the room left and
would take the top past its 4,800-flip-flop chain capacity, so the spine
links must meet the 0.85 ns budget without a station.

The sign-off figures ``bench_host_accept_pct``, ``bench_dram_burst_pct`` and
``bench_mbist_cycles`` come from the bench's lines ``FIGURE host_accept_pct``,
``FIGURE dram_burst_pct`` and ``FIGURE mbist_cycles``. Figures that rest on the
fakeram models, which have only a typical view, are estimates.

11 Clock plan
=============

``clk`` enters on the notch edge at the hub, next to the clock pins of the
four slices, so the top's tree reaches them with little skew. The top's tree
is balanced against the slices' own insertion delay, which each slice's
timing view carries beside it as the mean clock latency of its registers.

Inside a slice the SRAMs are clocked 50 to 100 ps ahead of the register
tree. Their clock pins are taken off before the tree is built and joined to
an early point of it afterwards. The early clock gives the tag compare path
time after the read, and gives the macros' 50 ps input hold time margin
without many hold buffers. The paths into the macros lose the same amount
and must still keep their 40 ps of slack. The tree stage sets the lead with
delay buffers at the head of each SRAM group's repeater chain, beside the
clock port; routing moves it by up to 25 ps, so the ECO takes head delay
buffers off a chain whose SRAM leads by less than 50 ps, measured on its own
extraction (``flow/eco.tcl``, SRAM clock lead).

``pclk`` has a small tree of its own in the APB block at the hub. In
``test_mode`` it is replaced by ``clk`` through ``cmc_clock_mux``. The
mux's ``clk`` input is tapped from the clock port behind delay buffers, so
that in ``shift`` the APB flip-flops meet the mean of the top's other
registers (``flow/test_clock.tcl``); hung on a branch of the register tree,
as the tree builder left it, they came about 150 ps after the others.

The top's register tree and the chains to the slices part at the clock
port, so a path between the levels gets no reconvergence credit. The 5%
derate then applies to the whole latency on both sides, which at 550 ps
costs such a path about 2 x 5% x 550 = 55 ps at SS even when the two means
agree.

The balance is measured across both levels with SPEF by the clock skew
check (``make clock-skew``), on the late arrival of the rising edge of
``clk``. Registers are the flip-flops on ``clk``, and the SRAMs are counted
apart. The check fails on any of the targets listed below, and on a
register that no clock reaches.

==========================================  ========  =====  =============
Target                                      Corners   Modes  Limit
==========================================  ========  =====  =============
Mean register arrival of each slice less    SS, FF    All    -25 to +25 ps
the mean register arrival of the top
Mean register arrival of the top            SS        All    550 ps at most
Clock arrival of each SRAM before the       SS        All    50 to 100 ps
mean register arrival of its slice
==========================================  ========  =====  =============

12 Results at RTL freeze
========================

The figures below come from the frozen RTL of section 13. They replace none
of the plan's budgets. Synthesis and floorplan figures come from the build
of that commit (run record ``review_fixes_placement``), and the bench
figures from its lock, design and bench run.

============================  ==============  =============  ======================
Item                          Plan            Measured       Run
============================  ==============  =============  ======================
Hit latency, host to command  6 edges         8 edges        ``test=review_cases``
Write backlog, 1-2 sectors    100% of slots   100.0%         ``test=workload``
Write backlog, 3-4 sectors    50% of slots    50.0%          ``test=workload``
Host acceptance               95%             98.09%         ``test=workload``
MBIST run                     about 2,601     2,616 cycles   ``test=mbist``
Slice cells                   25,000          62,848         synthesis
Slice flip-flops              8,600 or fewer  8,328          synthesis
Slice SLVT share              28% or less     12.9%          synthesis
QUEUE_DEPTH                   24 to 40        24             nearest 25,000 cells
Slice die                     143 x 137 um    173.6 x 165.8  floorplan
Top cells (slices excluded)   16,000          27,797         synthesis
Top flip-flops                4,300 or fewer  4,096          synthesis
Top SLVT share                28% or less     13.8%          synthesis
Die                           398 x 284 um    479.7 x 342.9  floorplan
Width over height             1.4             1.399          floorplan
Spine and notch width         W/4             119.7 um       floorplan
Notch depth                   H/3             114.5 um       floorplan
Channel, north to south       10 um           10 um          floorplan
============================  ==============  =============  ======================

The hit latency is the bench's figure ``hit_command_edges``. The bench
counts from the edge at which the host port takes the request (edge 0 of
section 2.3) to the first edge at which the subchannel controller can take
the command, less one. The DRAM command register is therefore loaded at
edge 8 and the command is taken at edge 9, within the specification's ten.
MBIST is the figure ``mbist_cycles`` of the RTL run.

The slice holds about 2.5 times its planned cells. The queue depth is the
smallest accepted, since that is nearest the planned size, and the plan's
size is corrected to the measured one. The die is larger than planned
because it follows the measured slice outline. The top holds about 1.7
times its planned cells and, with eight slots, stayed 204 flip-flops below
the budget of 4,300 that the plan then set, so a spine station (section 10)
did not fit.

The cells of each unit at both levels are listed below. The table is
generated by ``make unit-cells`` (``flow/unit_cells.tcl``), here on the
frozen RTL. The script runs the synthesis steps of the flow with the ASAP7
libraries at the slow corner, but keeps the hierarchy, so that every module
is mapped alone and counted with its submodules. Cells are standard cells,
the macros left out, and the SRAM wrappers are counted as a unit of their
own, as in section 2.1. No logic is optimized across module boundaries, so
the slice comes out at 73,482 cells and 8,659 flip-flops, where its flat
netlist has 62,848 and 8,328, and the top at 27,854 cells, where its flat
netlist has 27,797.

The plan estimated whole levels only: 25,000 cells for a budget of 8,600
flip-flops in the slice (2.9 cells a flip-flop), and 16,000 cells for the
3,740 flip-flops it estimated at the top (4.3). The column "At the plan's
ratio" shares each level's estimate out over its units by their
flip-flops, and "Above it" is what each unit holds beyond that share.

===============  ===========================  ======  ==========  =================  ===================  ========
Level            Unit                         Cells   Flip-flops  Cells a flip-flop  At the plan's ratio  Above it
===============  ===========================  ======  ==========  =================  ===================  ========
``cmc_slice``    Slice ingress                613     305         2.0                887                  -274
``cmc_slice``    Metadata cache               12,906  1,116       11.6               3,244                9,662
``cmc_slice``    Request queue                21,649  2,774       7.8                8,064                13,585
``cmc_slice``    Scheduler                    5,992   17          352.5              49                   5,943
``cmc_slice``    Write buffer                 16      0           none               0                    16
``cmc_slice``    Free-chunk buffer            139     19          7.3                55                   84
``cmc_slice``    Relocation                   4,202   138         30.4               401                  3,801
``cmc_slice``    Read path                    13,849  2,412       5.7                7,012                6,837
``cmc_slice``    DRAM port                    7,486   1,028       7.3                2,988                4,498
``cmc_slice``    Configuration registers      389     91          4.3                265                  124
``cmc_slice``    Credit returns               155     15          10.3               44                   111
``cmc_slice``    SRAM wrappers                5,946   718         8.3                2,087                3,859
``cmc_slice``    Logic of cmc_slice itself    140     26          5.4                76                   64
``cmc_slice``    Total                        73,482  8,659       8.5                25,172               48,310
``fairway_cmc``  Host ingress and interleave  7,349   1,176       6.2                5,031                2,318
``fairway_cmc``  Response slots               18,075  2,412       7.5                10,319               7,756
``fairway_cmc``  APB block                    2,002   425         4.7                1,818                184
``fairway_cmc``  MBIST controller             394     75          5.3                321                  73
``fairway_cmc``  Wrappers                     17      4           4.2                17                   0
``fairway_cmc``  Logic of fairway_cmc itself  17      4           4.2                17                   0
``fairway_cmc``  Total                        27,854  4,096       6.8                17,523               10,331
===============  ===========================  ======  ==========  =================  ===================  ========

The slice's storage came out as planned, since its flat netlist stays
within the budget of 8,600 flip-flops. What grew is the logic around the
flip-flops, at 8.5 cells a flip-flop where the plan assumed 2.9. Seven units
hold nearly all of the excess, for the reasons below.

- The request queue compares each arrival's line with all 24 entries,
  keeps the full 24 by 24 age matrix, matches lookups against the fills in
  flight and the sets locked by relocations, and locates a line's slot from
  the eight size codes of its entry with two address adders.
- The metadata cache selects a 64-bit entry from four ways after the tag
  compare, writes entries through, keeps a pseudo-LRU with way locks, and
  shares its one macro port among entry writes, replays and new lookups.
- The read path extracts one to four sectors from one or two bursts at any
  sector position, and assembles lines in three line buffers, so that a
  line can wait for response credits while the next one fills.
- The scheduler had few flip-flops but a 24-way multiplexer behind every
  job field, since it selected an entry by a binary index. The one-hot
  selection that replaced it after the freeze (section 13) brings it to
  3,869 cells when the same script runs on the current RTL.
- The DRAM port aligns sectors and byte strobes over two write beats and
  computes burst addresses.
- The SRAM wrappers put a BIST mux on every macro input and a scan bypass
  register behind every macro, 256 bits wide at the write buffer.
- The relocation engine, which the plan did not list as a unit, computes
  chunk and slot addresses and sequences each relocation.

The top's units hold about their planned flip-flops: 1,176 in the host
ingress against 1,130, 2,412 in the response slots against 2,210, and 500
in the APB block and MBIST controller against 400. The growth there is
logic too, at 6.8 cells a flip-flop where the plan assumed 4.3, and most of
it lies in the response slots, which assemble 512-bit host responses from
eight slots, and in the host ingress, which splits 512-bit writes into
beats for four slices. The planned slice size of 25,000 cells is therefore
corrected to about 62,000, the flat figure, and the top's to about 28,000.

13 RTL freeze
=============

The RTL is frozen at commit 1d792a3. From then on an RTL change needs a
reason from a report, a review or a failing test, and the change names it.
The outline that the partitions at 53% utilization give is listed below.

===============  ============  ============  ============
Level            Width (um)    Height (um)   Area (um2)
===============  ============  ============  ============
``cmc_slice``    173.556       165.780       28,772
``fairway_cmc``  479.682       342.900       164,483
===============  ============  ============  ============

The floorplan holds the slice's core width at this outline (172.692 um,
the setting ``frozen_slice_core_width``), so that a later RTL change keeps
it. The changes made after the freeze are listed below with their reasons.

=====================  ====================================================
Change                 Reason
=====================  ====================================================
One-hot job selection  The slice's worst setup path after routing, -69.6
in the scheduler       ps at SS (design review, finding F2)
Collar flags held in   Unknown bits in the scan capture of the final
``test_mode``          netlists (design review, finding F1)
=====================  ====================================================
