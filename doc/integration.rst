=============================
fairway-cmc integration notes
=============================

1 Block
=======

``fairway_cmc`` is delivered as a hard block for the expander chip. It
contains four placed instances of the partition ``cmc_slice`` and the spine
logic between them, and it has one supply domain (VDD, VSS). Signals are
routed on M1 to M7, the slices using M1 to M6 and the top crossing them on
M7 only. M8 and M9 carry the supply mesh.

The outline was fixed at RTL freeze and is held by the flow since then. The
block is 479.682 um wide and 342.900 um high (W/H 1.399), and the slices
are placed as listed below, in the block's own frame.

============  ==========  ===========  =================================  =========
Instance      Place       Orientation  Box (um)                           DRAM edge
============  ==========  ===========  =================================  =========
``u_slice0``  north-west  R0           6.432 176.544 179.988 342.324      west
``u_slice1``  south-west  MX           6.432 0.564 179.988 166.344        west
``u_slice2``  north-east  MY           299.700 176.544 473.256 342.324    east
``u_slice3``  south-east  R180         299.700 0.564 473.256 166.344      east
============  ==========  ===========  =================================  =========

The block is signed off at release 1.0 (record ``release_1_0``): both
levels give SIGNOFF PASS with the release bars on one build from a clean
checkout, and the project's own checks pass on the same layouts. Every
layout figure in these notes names the run it comes from. Figures of run
``frozen_rtl_signoff`` (the frozen RTL, commit 1d792a3, routed with the
ECO stage skipped) are kept where the release changed nothing that they
describe, such as pin positions; they are of that run and not of the
release.

2 Pins
======

The block has 3,649 signal pins and the two supply pins. Each signal pin is
a rectangle 0.2 um deep on a routing track, drawn on the outline edge or on
the top edge of the notch. The pins are grouped by side and layer as listed
below. The span is the range of pin centres along the edge in run
``frozen_rtl_signoff``.

========  ==================================  =====  ======  ======================
Side      Interface                           Pins   Layers  Span (um)
========  ==================================  =====  ======  ======================
North     Host request ``host_req_*``         563    M3, M5  x 181.020 to 241.569
North     Host response ``host_rsp_*``        530    M3, M5  x 241.641 to 298.620
West      DRAM port 0 ``dram0_*``             581    M4      y 178.188 to 298.572
West      DRAM port 1 ``dram1_*``             581    M4      y 44.316 to 164.700
East      DRAM port 2 ``dram2_*``             581    M4      y 178.188 to 298.572
East      DRAM port 3 ``dram3_*``             581    M4      y 44.316 to 164.700
Notch     APB ``apb_*``                       81     M3, M5  x 181.233 to 221.820
Notch     ``pclk``, ``presetn``, ``clk``,     4      M3      x 222.345 to 223.857
          ``rst_n``
Notch     Test ``test_mode``, ``scan_en``,    147    M3, M5  x 224.361 to 298.428
          ``mbist_mode``, ``scan_in``,
          ``scan_out``
Top       VDD, VSS                            2      M9      Straps over the block
========  ==================================  =====  ======  ======================

The host pins are spread evenly over the spine's width on every second
track of M3 and M5. Each DRAM pin continues the slice's own M4 pin straight
out through the 6 um strip between the slice and the die edge, on the
nearest free track, so that the top needs only a port buffer there. The
ports themselves are specified in the interface specification, section 2.
The LEF abstract gives every pin's shape, and the test pin order gives the
scan and MBIST pins one by one.

3 Notch
=======

The notch at the south centre is kept free for the management controller.
It spans x 179.988 to 299.694 um and y 0 to 114.480 um, 119.706 um wide
(the spine, W/4) and 114.480 um deep (H/3 rounded up to whole rows). The
floorplan removes the rows there, puts a placement blockage over it, and
puts a routing obstruction on every routing layer up to one row (0.27 um)
below its top edge, so that the rail on that row boundary keeps its vias.
The M8 and M9 mesh stops above it, the M9 straps starting at y = 115.210
um. The final database of run ``frozen_rtl_signoff`` holds no cell and no
supply shape inside the notch.

The APB, clock, reset and test pins sit on the top edge of the notch
(y 114.480 to 114.680 um) and face the controller. The die itself stays a
rectangle, so these pins lie inside the outline. The chip reaches them from
within the notch.

4 Clocks
========

The block has two clocks, both on the notch edge. Their pins are listed
below.

========  =====  =======  =============================  ==================================
Pin       Layer  x (um)   Period                         Relation
========  =====  =======  =============================  ==================================
``clk``   M3     223.353  1.25 ns in ``func`` and        Must run while ``rst_n`` is low
                          ``mbist``, 10 ns in ``shift``
``pclk``  M3     222.849  10 ns                          Asynchronous to ``clk``. Must run
                                                         while ``presetn`` is low. Not used
                                                         in ``test_mode``
========  =====  =======  =============================  ==================================

``clk`` enters at the hub, next to the clock pins of the four slices. The
top's register tree is built from the ``clk`` port with LVT clock buffers.
The slices' clock pins are taken off before the tree is built and each
group gets its own repeater chain from the port, delayed so that the slice
is clocked ahead of the top's registers by its own insertion delay. Its
flip-flops then line up with the top's. That advance is the mean clock
arrival at the slice's registers, which the slice's final views write
beside each timing view (``cmc_slice_<corner>.clock``), and the top's
tree, routing and final views are built against the routed slice's own
views. The chains hang on the port net, and the register tree and the
test clock mux's input sit behind one buffer beside the port, so that the
port's driver sees only the chain heads. After the tree, the top's root
delay is trimmed until the slices' mean register arrival meets the top's
own ``clk`` registers, and the ECO evens the slices out against them from
its own extraction in every round. Inside a slice the
SRAMs are clocked a planned 75 ps ahead of the register tree in the same
way, and the slice's ECO takes delay buffers off the head of an SRAM's
chain that routing left less than 50 ps ahead.

In ``test_mode`` the test clock mux ``u_apb_clock_mux`` (``cmc_clock_mux``)
hands the ``pclk`` flip-flops to ``clk``, so every flip-flop of the block
shifts on ``clk``. The mux is plain logic, because ASAP7 has no clock mux
cell. ``test_mode`` is static in every mode, and the constraints disable
the arc from the unselected clock. The mux's ``clk`` input is driven from
the port's buffer through a chain of delay buffers that puts the APB
flip-flops at the mean of the top's other registers in ``shift``.

The insertion delays and offsets below are those of the clock arrival
check (``make clock-skew``, late arrival of the rising edge, SPEF of both
levels) on the layouts of release 1.0 (record ``release_1_0``, the build
from a clean checkout), in ``func``.

=================================================  =================  ================
Figure                                             SS                 FF
=================================================  =================  ================
Top registers, mean arrival from ``clk``           533.8 ps           311.3 ps
Top registers, least to greatest arrival           525.8 to 543.9 ps  307.0 to 319.4 ps
Slice clock pins, arrival from ``clk``             175.5 to 187.2 ps  102.6 to 106.7 ps
Slice registers, mean arrival from the slice pin   349.1 ps           216.0 ps
Slice registers against the top's registers        -9.2 to +2.7 ps    +7.3 to +11.6 ps
SRAM clock pins ahead of the slice registers       65.9 to 84.9 ps    34.8 to 52.6 ps
=================================================  =================  ================

The targets of the design plan (section 11) are 550 ps at most for the
top's mean at SS, 25 ps either way between the slices' and the top's
registers, and 50 to 100 ps of SRAM lead at SS. All are met in every mode:
in ``shift``, where the ``pclk`` flip-flops join ``clk`` through the test
clock mux, the top's mean at SS is 534.0 ps and the slices stand -9.4 to
+13.0 ps from it. Flat timing on the same layouts reads +3.5 ps of setup
at SS in ``func`` and ``mbist``, and +8.7 ps of hold at FF in ``func``,
+2.4 ps at SS and +5.1 ps at FF in ``shift``.

5 Resets
========

Both resets are active low, asserted asynchronously and released through
synchronizers, so they may be released at any time. They may come alone or
together, in any order, and the clock of each must run while it is low. The
chip must provide them as listed below. The minimum lengths are the
interface specification's, section 12.1, where their terms are derived.

===========  =====  ============================  ============================================
Pin          Layer  Minimum low time              Clears
===========  =====  ============================  ============================================
``rst_n``    M3     32 ``clk`` cycles and 4       Top core logic and slices. The subchannel
                    ``pclk`` cycles, whichever    controllers must be reset by the same signal
                    is longer (40 ns)
``presetn``  M3     4 ``pclk`` cycles (40 ns)     APB registers, except the chunk push
                                                  handshake
===========  =====  ============================  ============================================

The ``rst_n`` minimum is set by the ``pclk`` side, which must see the core
reset and withdraw its requests to the core before the core leaves reset.
In ``test_mode`` the synchronizers pass ``rst_n`` and ``presetn`` straight
to the flip-flops' synchronous resets. Their paths have no hold check in
scan, so every pattern holds both at 1 (section 7.2). ``test_mode`` and ``mbist_mode`` change only while the
block is idle (section 7). Outside scan, ``test_mode`` and ``scan_en`` are
tied to 0.

6 Power
=======

6.1 Supply pins and grid
------------------------

The supply pins are the M9 straps of the block's mesh, vertical, 1.6 um
wide at a pitch of 12.5 um for each net, over the whole height except the
notch. The chip connects its own grid to them. The grid of each level is
listed below, from the bottom layer up.

===============  ======  ================================  ==========  =========  =================================
Level            Layer   Use                               Width (um)  Pitch      Notes
===============  ======  ================================  ==========  =========  =================================
``cmc_slice``    M1, M2  Row rails                         0.018       Every row  Rows cut at the macros' 2 um halo
``cmc_slice``    M5      Core straps                       0.120       5.4 um     VDD and VSS 0.072 um apart
``cmc_slice``    M5      Straps over the SRAMs             0.120       1.8 um     Joined to the macros' M4 bars
                                                                                  and to M6
``cmc_slice``    M6      Straps, the slice's pins          0.288       5.4 um     VDD and VSS 0.096 um apart
``fairway_cmc``  M1, M2  Row rails                         0.018       Every row  Rows cut at the slices' 2 um halo
``fairway_cmc``  M5      Core straps                       0.120       5.4 um     Outside the slices
``fairway_cmc``  M6      Core straps                       0.288       5.4 um     Outside the slices
``fairway_cmc``  M7      Straps, vertical                  0.544       10.8 um    Outside the slices
``fairway_cmc``  M7      Straps over the slices            0.544       5.4 um     The slices' macro grid; cross
                                                                                  the slices' M6 straps in every
                                                                                  orientation
``fairway_cmc``  M8      Mesh, horizontal                  1.6         12.5 um
``fairway_cmc``  M9      Mesh, vertical, the block's pins  1.6         12.5 um
===============  ======  ================================  ==========  =========  =================================

The rows are cut around the macros and the slices before the grid is
drawn, so that the M1 and M2 rails stop at the halo instead of crossing the
macros' and slices' M2 obstructions. Slice row pieces narrower than 6 um
(the pair channels of the metadata macros) are removed, since no M5 strap
crosses them. The M5 straps over the SRAMs at 1.8 um were added for the
free-chunk buffer, whose M4 bars reached a strap only every 5.4 um
before.

6.2 IR drop
-----------

The specification's 3% static drop on each rail is shared between the
levels, since their drops add. The analysis is static at the typical
corner (0.70 V), with every instance's power from the sign-off power check,
and takes the block's M9 straps as ideal sources over their whole length.
The shares and the latest figures are listed below.

===============  =====  =====  ================================  ==========================  ========================
Level            Share  Limit  Measured, VDD and VSS             Path                        Run
===============  =====  =====  ================================  ==========================  ========================
``cmc_slice``    1.0%   7 mV   0.70% (4.87 mV), 0.70% (4.87 mV)  Slice M6 pins to the cells  ``release_1_0``
``fairway_cmc``  2.0%   14 mV  1.01% (7.04 mV), 0.90% (6.27 mV)  M9 pins to the slice pins   ``release_1_0``
===============  =====  =====  ================================  ==========================  ========================

The slice meets its share, with its worst node at the free-chunk buffer.
The top meets its share since its M7 straps over the slices run at 5.4 um
and its mesh at 12.5 um (3.21% and 3.19% before; doc/plan.rst section
8.3). The analysis draws each slice's current at the middle of its M6
pin straps.

6.3 What the chip must deliver
------------------------------

The block's 3% starts at its M9 straps, so the chip must hold every M9
strap of each rail at the nominal supply. The drop in the chip's bumps,
package and grid ahead of the straps is the chip's own and is not part of
the 3%. The power of record ``closure_pass2`` from the sign-off power
check is 64.6 mW for each slice and 10.9 mW for the top's own logic, about
269 mW in all, or about 0.39 A on each rail at 0.70 V. The SRAM models have
a typical view only, so this figure is an estimate.

7 Test
======

7.1 Modes
---------

The test pins are static in each mode, as listed below. ``test_mode``,
``scan_en`` and ``mbist_mode`` are not timed as signals, since the
constraints set them by case analysis (``scan_en`` is left free in
``shift``, so that shift and capture are both timed).

==============  =============  ===========  ==============  ==================
Mode            ``test_mode``  ``scan_en``  ``mbist_mode``  ``clk``
==============  =============  ===========  ==============  ==================
Functional      0              0            0               1.25 ns
MBIST           0              0            1               1.25 ns
Scan shift      1              1            0               10 ns
Scan capture    1              0            0               10 ns
==============  =============  ===========  ==============  ==================

7.2 Scan
--------

The block has 72 chains, which the test pin order lists with their pins,
lengths, first and last flip-flops and inversion. Scan ports 0 to 7 serve
the top's chains and ports 8 + 16s to 23 + 16s the 16 chains of
``u_slice<s>``. On the final netlists of release 1.0 the slices' chains
hold 524 flip-flops and the top's 508 or 509 (limit 600). Every scan stage is an ``SDFH`` flip-flop, whose
only output is inverted. In ``test_mode`` every SRAM wrapper holds its
macro idle and returns a registered copy of the macro's inputs, so no SRAM
needs a scan model. The first stages of the synchronizers are on no chain.

A pattern is applied as follows:

1. Set ``test_mode`` = 1 and ``mbist_mode`` = 0, and hold ``rst_n`` and
   ``presetn`` at 1 through shift and capture.
2. With ``scan_en`` = 1, clock ``clk`` at 10 ns for as many cycles as the
   longest chain has flip-flops.
3. Set ``scan_en`` = 0 and give one capture clock.
4. Set ``scan_en`` = 1 and shift the result out while the next pattern is
   shifted in.

The project's scan check runs this sequence through every chain of the
final netlists. On those of release 1.0 every chain of both levels
shifts the flush pattern, and a capture and unload leave no unknown bit.
In run ``frozen_rtl_signoff`` a capture had loaded 4 unknown bits in the
slice and 60 at the top from the idle SRAM collars, whose flags now hold
in ``test_mode``.

Shift is timed at 10 ns, so its setup has ample margin, but its hold paths
(``scan_en`` into every scan flip-flop, scan data into ``SI`` and the SRAM
bypass) are timed in ``shift`` only. The flow of run
``frozen_rtl_signoff`` repaired hold in ``func`` alone and left shift hold
at -25.2 ps in the slice and -65.2 ps at the top. The flow now also
repairs hold with the ``shift`` constraints: in the slice after the clock
tree, after routing and in the ECO, at the top in a session of its own
after the clock tree. The ECO also times ``shift`` from its own
constraints at each corner in every round, which covers the top's APB
inputs that the test clock mux hands to ``clk``. In release 1.0 shift hold
is +11.3 ps at FF in the slice and +5.8 ps at SS and +5.1 ps at FF at the
top (sign-off), +2.4 ps at SS flat.

7.3 MBIST
---------

MBIST runs March C- on all 40 macros at once, from the top's controller,
with a run of 2,560 operation cycles plus its pipeline and the crossings.
On the final netlists of release 1.0 a run took 2,616 ``clk`` cycles from
the start write to the done read over APB, with no failure (limit 4,000),
and each of 8 planted SRAM defects set exactly its macro's fail bit. Each slice's ten fail bits are read from MBIST_FAIL
0 to 3, and the test pin order maps every macro instance to its bit. The
registers named below are those of the interface specification, section
9. MBIST destroys the contents of every SRAM, so it is entered only with
the block idle and left through a core reset.

1. Stop sending host requests, wait for every response, and write
   CTRL.host_enable = 0.
2. Wait until the subchannel controllers have carried out every queued
   write, because the core reset at exit drops queued commands.
3. Set ``mbist_mode`` = 1.
4. Write CTRL.mbist_start = 1 and wait for STATUS.mbist_done = 1.
5. Read STATUS.mbist_fail_any and MBIST_FAIL 0 to 3.
6. Set ``mbist_mode`` = 0 and hold ``rst_n`` low for at least 32 ``clk``
   cycles and 4 ``pclk`` cycles.
7. Continue as after a core reset (section 8.2), then set
   CTRL.host_enable = 1.

8 Firmware sequences
====================

The registers named below are those of the interface specification,
section 9.

8.1 Bring-up
------------

1. With both clocks running, hold ``rst_n`` low for at least 32 ``clk``
   cycles and 4 ``pclk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with
   ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0. Then release both.
2. Write the metadata entry of every block below the planned capacity
   into the metadata region of each subchannel, through the subchannel
   controllers.
3. Write RELOC_BASE and CAPACITY, even where the reset values are wanted,
   since each write starts a delivery to the core. Wait for
   STATUS.config_delivered = 1.
4. For each slice k, push chunk numbers through CHUNK_PUSH k. Wait for
   STATUS.push_busy = 0 before each push, and keep CHUNK_COUNT k at 64 or
   below. Each chunk number is pushed once in the life of the data.
5. Write 1 to STATUS.core_reset_seen to clear the flag of the power-up reset.
6. Set CTRL.host_enable = 1 and wait for STATUS.host_open = 1.

In operation, firmware keeps the buffers filled from CHUNK_COUNT k and
STATUS.chunk_empty, and STATUS.chunk_wait shows a relocation that waits.

8.2 After a core reset
----------------------

A core reset alone sets STATUS.core_reset_seen. Requests that had not been
answered were dropped with no response, and their tags must be retired by
the host. Lines written by them, or by writes still queued in a subchannel
controller, are undefined. The configuration is delivered again without
firmware, and the host port reopens by itself if CTRL.host_enable is still
1. Relocations wait until chunks are pushed.

1. For each slice k, refill the free-chunk buffer with chunk numbers never
   pushed before. Every chunk pushed before the reset counts as used.
2. Wait for STATUS.config_delivered = 1, then write 1 to
   STATUS.core_reset_seen. A write before that may be ignored.

8.3 After an APB reset
----------------------

An APB reset alone returns every register to its reset value, so
host_enable is 0 and the host port closes. Requests already taken complete
with the configuration they were taken under, and the free-chunk buffers
are kept.

1. Wait until the host has received a response to every request it sent.
2. Write RELOC_BASE and CAPACITY again, both of them, because each delivery
   carries both values. Wait for STATUS.config_delivered = 1.
3. Wait for STATUS.push_busy = 0, because a push whose APB write completed
   before the reset is still carried out. Then read CHUNK_COUNT k of each
   slice and resume pushing.
4. Set CTRL.host_enable = 1 and wait for STATUS.host_open = 1.

9 Port budgets
==============

The block's port timing assumes the external budgets listed below, with a
``BUFx2_ASAP7_75t_L`` driver on every input and a 5 fF load on every
output. Minimum delays are 0. Each delay is counted from the mean clock
arrival at the block's registers of its clock (the constraints take a
register at that arrival as the reference pin), so the chip's side of a
port ends at the clock pin plus that insertion delay (section 4).

=========================  ===========  ============  ================
Ports                      Input delay  Output delay  Clock
=========================  ===========  ============  ================
``host_*``                 0.56 ns      0.56 ns       ``clk``, 1.25 ns
``dramK_*``                0.50 ns      0.50 ns       ``clk``, 1.25 ns
``apb_*``                  5.0 ns       5.0 ns        ``pclk``, 10 ns
``scan_in``, ``scan_out``  0.56 ns      0.56 ns       ``clk``, 1.25 ns
All, in ``shift``          5.0 ns       5.0 ns        ``clk``, 10 ns
=========================  ===========  ============  ================

The scan ports carry data only in ``shift`` and take the host budget in
the other modes, so that no path is left unconstrained. ``rst_n`` and
``presetn`` are bounded by one period of the clock that they serve, with
no hold check. The slice's own port budgets, which the top and the slice
share inside the block, are given in the design plan, section 9.

In the sign-off run of ``frozen_rtl_signoff`` the top's output setup on
``host_rsp_data`` was -7.0 ps at SS and its input hold from
``host_req_addr`` into the ingress slots -6.7 ps at FF. Both are met in
release 1.0, whose port budgets are in ``doc/partition_budgets.rst``.

10 Views
========

10.1 Files
----------

Every view is built from a clean checkout by ``make views`` (a plain
``make`` takes both levels only through global placement). The slice is
built first, because the top is placed against the abstract and timing
views of the slice's clock tree, and its clock tree, routing and final
views against the routed slice's own views. The hand-off files under
``build/fairway_cmc/views/`` are listed below with what writes them and
from which database. ``flow/final.tcl`` runs one session for each kind of
view.

===============================  ====================================  ==================================  ================
File                             Contents                              Made by, from                       Target
===============================  ====================================  ==================================  ================
``fairway_cmc.gds``              Layout with the four slices merged.   KLayout ``def2stream`` (session     ``make gds``
                                 The kit's fakeram macros have no      ``gds``), from the top's
                                 layout and stay empty cells           ``final.def``, the slice's
                                                                       ``final.gds`` and the kit's GDS
``fairway_cmc.lef``              Abstract: outline, every signal pin,  ``write_abstract_lef`` (session     ``make lef``
                                 VDD and VSS on M8 and M9,             ``layout``), from the top's
                                 obstructions up to M7 with the notch  ``final.odb``
                                 left free (section 10.2)
``fairway_cmc_slow.lib``,        Timing models at SS, TT and FF in     ``write_timing_model``, one corner  ``make lib``
``_typical.lib``, ``_fast.lib``  ``func``, without the base derate,    a session (session ``liberty``),
                                 the SRAM arcs keeping their extra 5%  from ``final.odb`` with that
                                                                       corner's SPEF
``fairway_cmc_slow_shift.lib``,  Timing models of ``shift`` at SS and  As above, with the ``shift`` SDC    ``make lib``
``_fast_shift.lib``              FF
``fairway_cmc_<corner>.clock``   Mean register clock arrival of the    The Liberty session of the corner   ``make lib``
                                 corner, written since the last flow
                                 change
``fairway_cmc.v``,               Netlists of the top and the slice,    ``write_verilog`` (session          ``make netlist``
``cmc_slice.v``                  scan stitched, with fill, decap and   ``layout``), from each level's
                                 tap cells left out                    ``final.odb``
``fairway_cmc_slow.spef``,       Parasitics of both levels, one file   ``extract_parasitics`` (session     ``make spef``
``_typical.spef``,               for each corner                       ``layout``), from each level's
``_fast.spef``, with                                                   ``final.odb``
``cmc_slice_<corner>.spef``
``fairway_cmc_func.sdc``,        Constraints of each mode, expanded    ``write_sdc``, one mode and corner  ``make sdc``
``_mbist.sdc``, ``_shift.sdc``   on the final layout; input delays     a session (session ``timing``),
                                 count from the register at clk's      written from the slow session's
                                 mean arrival at SS                    ``final.odb`` with SPEF
===============================  ====================================  ==================================  ================

The slice's own set under ``build/cmc_slice/views/`` (``cmc_slice.gds``,
``cmc_slice.lef``, ``cmc_slice.v``, its Liberty models and ``.clock``
files of each corner and of ``shift`` at SS and FF, its SPEF of each
corner, and its SDC of each mode) is made the same way from the slice's
``final.odb`` and ``final.def``; ``make views`` builds it with the top's.

The test pin order (``doc/pin_order.rst``) is generated by ``make
pin-order`` from the final database and netlist of each level; the copy
in the repository was made from the databases of release 1.0 (record
``release_1_0``).

The Liberty and SPEF corners are those of the ASAP7 libraries, as listed
below.

==========  ===============  =======  ===========  ===========================
Corner      Library corner   Supply   Temperature  Use
==========  ===============  =======  ===========  ===========================
slow        SS               0.63 V   100 C        Setup
typical     TT               0.70 V   25 C         Power and IR drop
fast        FF               0.77 V   0 C          Hold
==========  ===============  =======  ===========  ===========================

10.2 Limits of the views
------------------------

The views differ from what the hand-off asks for in the ways listed below.
Each is also an open item.

- The kit has one set of extraction rules, so the three SPEF files of a
  level come from one extraction and are the same file under three names.
- The SRAM macros have a typical view only, which serves every corner with
  a derate, so the block's timing views are estimates until the SRAMs have
  views of their own at each corner.
- ``write_abstract_lef`` blocks every occupied layer over the whole die,
  notch included. The layout session rewrites the top's obstructions: none
  above M7, and on every layer up to M7 the die less the notch (three
  rectangles). In run ``frozen_rtl_signoff``, before that change, the
  abstract blocked M1 to M9 over the whole rectangle and had its supply
  pins on M9 only; the supply pins are now the mesh straps of M8 and M9.
  Neither change has yet been through a full top build; the obstruction
  rewrite was run on that run's abstract.
- The ``shift`` Liberty views were made from the final databases of
  release 1.0; the timing model check (``doc/timing_model_check.rst``)
  compares the ``func`` views with flat timing, not the ``shift`` views.

11 Open items
=============

The figures below are those of release 1.0 (record ``release_1_0``, both
levels built from a clean checkout, sign-off runs with ``--release``)
unless another run is named.

=====================  =========================================================================
Item                   State
=====================  =========================================================================
Sign-off               SIGNOFF PASS ``cmc_slice`` (29 passed) and SIGNOFF PASS ``fairway_cmc``
                       (30 passed), both with the release bars; ``signoff/pending`` is empty
Setup at SS            Slice +7.9 ps; top +6.1 ps; flat +3.5 ps; met
Hold                   Slice +11.3 ps at FF; top +7.8 ps at FF, +5.8 ps at SS and +5.1 ps at
                       FF in ``shift``; flat +8.7 ps at FF, +2.4 ps at SS in ``shift``; met
Clock balance          Met: slices -9.4 to +13.0 ps from the top's registers; top mean
                       533.8 ps at SS (534.0 ps in ``shift``); SRAMs 65.9 to 84.9 ps ahead
Static IR drop         Slice 0.70%, top 1.01%; met
Routing, LVS, DRC      Both levels' routing, LVS and DRC pass sign-off; DRC at the top reads
                       336 of its 1680 windows (sign-off samples them)
Electrical             Met at both levels; the top's SDC sets 320 ps on the whole design, so
                       the slices' input pins are held to it too
ECO stage              Runs in rounds in ``make signoff``, each from its own extraction,
                       until a round finds nothing to repair (at most five); shift mode is
                       timed from its own constraints at each corner in every round
Mutants                Release bars (the design's own bench): slice 28 of 30 and 18 of 20
                       (survivors 3, 10, 93, 102; the extra bench ``test=bist_bus``
                       catches 10 and 93); whole design 26 of 30 and 18 of 20 (survivors
                       5, 17, 19, 20, 92, 108); slice 3 and 102 and top 5, 19, 20, 92
                       and 108 proved equivalent under the interface rules, 92 and 108
                       with argued steps (``make mutant-proofs``); 17 a listed miss
Partition budgets      ``doc/partition_budgets.rst``, generated on the layouts of release 1.0
Views                  One extraction for all SPEF corners and typical SRAM views only (section
                       10.2)
Build and memory       One ``make signoff`` from an empty build folder at commit 5353855, on a
                       fresh machine of 15 cores and 47.2 GB with no swap, took 7 h 31 min
                       and gave both verdicts, every own check and the figures of release
                       1.0 (record
                       ``signoff_fresh_machine``). Its memory peaked at 44.1 GB, the top's
                       detailed route beside the slice's sign-off run; the top's sign-off
                       run, alone, reached 39.8 GB (43.4 GB in record
                       ``signoff_from_empty``). The repository needs no other set-up
=====================  =========================================================================
