=============================
fairway-cmc integration notes
=============================

1 Block
=======

``fairway_cmc`` is delivered as a hard block for the expander chip. It
contains four placed instances of the partition ``cmc_slice`` and the spine
logic between them. The outline has a notch at the south centre for the
management controller. Its size follows the slice outline, and the figures
of the trial floorplan are given in the design plan, section 12. They are
not final before RTL freeze.
The block routes signals on M1 to M7 and uses M8 and M9 for power. It has
one supply domain (VDD, VSS).

2 Views
=======

Every view is built from a clean checkout by ``make views``. A plain
``make`` takes both levels only through global placement. The slice's views
(``make cmc_slice-views``) are built first, because the top is implemented
against them, and every view target depends on the slice stages that it
needs. The hand-off views are listed below with the targets that build them.

=========  ==============================================  ===================
View       Files under ``build/fairway_cmc/views/``        Target
=========  ==============================================  ===================
GDS        ``fairway_cmc.gds``, slices merged              ``make gds``
LEF        ``fairway_cmc.lef``, abstract of the outline,   ``make lef``
           pins and obstructions
Liberty    ``fairway_cmc_slow.lib``, ``_typical.lib``,     ``make lib``
           ``_fast.lib``
Netlist    ``fairway_cmc.v`` with ``cmc_slice.v``, scan    ``make netlist``
           stitched
SPEF       ``fairway_cmc_slow.spef``, ``_typical.spef``,   ``make spef``
           ``_fast.spef``, with ``cmc_slice_slow.spef``,
           ``_typical.spef`` and ``_fast.spef``
SDC        ``fairway_cmc_func.sdc``, ``_mbist.sdc``,       ``make sdc``
           ``_shift.sdc``
All        All of the above                                ``make views``
=========  ==============================================  ===================

The Liberty and SPEF corners are those of the ASAP7 libraries, as listed
below. Each Liberty view is written with one corner loaded, and the SRAM
macros inside have a typical view only, so the block's timing views are
estimates until the SRAMs have views of their own at each corner.

==========  ===============  =======  ===========  ===========================
Corner      Library corner   Supply   Temperature  Use
==========  ===============  =======  ===========  ===========================
slow        SS               0.63 V   100 C        Setup, max RC
typical     TT               0.70 V   25 C         Power and IR drop
fast        FF               0.77 V   0 C          Hold, min RC
==========  ===============  =======  ===========  ===========================

3 Ports and edges
=================

The interfaces are placed on the outline edges listed below. The ports
themselves are specified in the interface specification, section 2.

==========================  =====  ===========================================
Interface                   Pins   Edge
==========================  =====  ===========================================
Host request                563    North, over the spine
Host response               530    North, over the spine
DRAM ports 0 and 1, each    581    West, beside ``u_slice0`` and ``u_slice1``
DRAM ports 2 and 3, each    581    East, beside ``u_slice2`` and ``u_slice3``
APB, ``pclk``, ``presetn``  83     Notch
``clk``, ``rst_n``          2      Notch, at the clock root
Test                        147    Notch
Total                       3,649
==========================  =====  ===========================================

The block's port timing assumes the external budgets listed below, with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load at every port. Minimum delays
are 0.

==================  ===========  ============  ====================
Ports               Input delay  Output delay  Clock
==================  ===========  ============  ====================
``host_*``          0.56 ns      0.56 ns       ``clk``, 1.25 ns
``dramK_*``         0.50 ns      0.50 ns       ``clk``, 1.25 ns
``apb_*``           5.0 ns       5.0 ns        ``pclk``, 10 ns
All, ``shift``      5.0 ns       5.0 ns        ``clk``, 10 ns
==================  ===========  ============  ====================

``test_mode``, ``scan_en`` and ``mbist_mode`` are static in each mode and
are not timed.

4 Power
=======

The static IR drop of the block is held to 3% of the supply on each rail,
2.0% from the bumps to the slice pins and 1.0% inside the slices. For this
analysis each rail, VDD and VSS, is fed at bumps on a 50 um pitch with
16 um pads over the block's M9 mesh, at the nominal supply. The drop in the
chip's package and grid ahead of the bumps is not part of the 3%. The chip
must provide bumps at that pitch or closer over the whole outline except the
notch.

The SRAMs are counted at the specification's figures (3 mW for each 256x64
and 64x256, 2 mW for each 256x32, 1 mW for each 64x28 at 800 MHz), which
are estimates: 24 mW a slice and 96 mW for the block. The logic's power is
measured on the final netlist from the workload run.

5 Clocks, resets and test pins
==============================

The chip must provide the clocks and resets listed below.

=============  ================================================================
Pin            Requirement
=============  ================================================================
``clk``        1.25 ns in functional and MBIST use, 10 ns in scan. It must run
               while ``rst_n`` is low
``pclk``       10 ns, asynchronous to ``clk``. It must run while ``presetn`` is
               low. It is not used in ``test_mode``
``rst_n``      Active low, asserted asynchronously, released at any time (it
               is synchronized inside). Low for at least 32 ``clk`` cycles
               (40 ns). The subchannel controllers must be reset by the same
               signal
``presetn``    Active low, asserted asynchronously, released at any time. Low
               for at least 4 ``pclk`` cycles
=============  ================================================================

The resets may come alone or together, in any order. ``test_mode`` and
``mbist_mode`` change only while the block is idle (section 7). Outside
scan, ``test_mode`` and ``scan_en`` are tied to 0.

6 Scan and BIST order
=====================

6.1 Scan ports
--------------

The 72 scan ports are assigned to chains as listed below. No chain holds
more than 600 flip-flops. The chain lengths are known after scan stitching
in the first full pass.

==============  =========================  ===========
Scan ports      Chains                     Level
==============  =========================  ===========
0 to 7          Chains 0 to 7              Top
8 to 23         Chains 0 to 15             ``u_slice0``
24 to 39        Chains 0 to 15             ``u_slice1``
40 to 55        Chains 0 to 15             ``u_slice2``
56 to 71        Chains 0 to 15             ``u_slice3``
==============  =========================  ===========

Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1 at 10 ns, and capture
with ``scan_en`` = 0. Every flip-flop is on ``clk`` in ``test_mode``, and the
SRAMs are bypassed, so no SRAM needs a scan model.

6.2 BIST fail bits
------------------

The MBIST result of slice k is read from MBIST_FAIL k at APB address
0x040 + 4k, one sticky bit for each macro, in the order listed below.

===  =================================  ===================
Bit  Macro of slice k                   Kit macro
===  =================================  ===================
0    Metadata data, way 0               ``fakeram_256x64``
1    Metadata data, way 1               ``fakeram_256x64``
2    Metadata data, way 2               ``fakeram_256x64``
3    Metadata data, way 3               ``fakeram_256x64``
4    Metadata tag, way 0                ``fakeram7_256x32``
5    Metadata tag, way 1                ``fakeram7_256x32``
6    Metadata tag, way 2                ``fakeram7_256x32``
7    Metadata tag, way 3                ``fakeram7_256x32``
8    Write buffer                       ``fakeram7_64x256``
9    Free-chunk buffer                  ``fakeram7_64x28``
===  =================================  ===================

7 Firmware sequences
====================

The registers named below are those of the interface specification,
section 9.

7.1 Bring-up
------------

1. With both clocks running, hold ``rst_n`` low for at least 32 ``clk``
   cycles and ``presetn`` for at least 4 ``pclk`` cycles, with
   ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0. Then release both.
2. Write a valid metadata entry for every block below the planned capacity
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

7.2 After a core reset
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
   STATUS.core_reset_seen. A write before that has no effect.

7.3 After an APB reset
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

7.4 MBIST
---------

MBIST destroys the contents of every SRAM, so it is entered only with the
block idle and left through a core reset.

1. Stop sending host requests, wait for every response, and write
   CTRL.host_enable = 0.
2. Wait until the subchannel controllers have carried out every queued
   write, because the core reset at exit drops queued commands.
3. Set ``mbist_mode`` = 1.
4. Write CTRL.mbist_start = 1 and wait for STATUS.mbist_done = 1, about
   2,600 ``clk`` cycles (the design plan, section 12).
5. Read STATUS.mbist_fail_any and MBIST_FAIL 0 to 3.
6. Set ``mbist_mode`` = 0 and hold ``rst_n`` low for at least 32 ``clk``
   cycles.
7. Continue as after a core reset (section 7.2), then set
   CTRL.host_enable = 1.
