Clock balance: the SRAM lead, the top's tree root and the test clock tap, in a build from a clean checkout
========================================================================================================

The clock arrival check of record ``closure_pass4`` failed on two targets
of the design plan (section 11): the write buffer's SRAM led its slice's
registers by 29.4 to 29.6 ps at SS (50 to 100), and in ``shift`` the
top's register mean stood at 561.4 ps (550). This pass found the cause of
each, fixed it in the flow stage where it arises, and built both levels
with those stages in a clone of the repository (``/var/cache``, outside
it). Times are at SS in ``func`` unless named.

1 The SRAM lead
---------------

The clock tree stage (``flow/cts.tcl``) clocks each group of SRAMs from
its own chain of repeaters from the clock port and sets the lead with
BUFx4 delay buffers at the chain's head, beside the port. Its first pass
counts 25 ps a buffer, and its second pass can only add buffers. In the
clean build's slice the write buffer's chain took six, which came 25 ps
late at the tree's estimate::

    macro clock pass 1: group 5, 1 pins, 6 delay buffers, 399.5 ps, target 374.7
    macro clock pass 2: group 5, 1 pins, 0 delay buffers, 399.5 ps, target 374.7

and the chunk buffer's and way 1's chains came 12 and 8 ps late. Routed,
the write buffer's SRAM led by 24.1 ps, way 1's by 43.9 to 46.3 ps and the
chunk buffer's by 48.6 ps. The ECO step of record ``closure_pass4`` that
took off a chain's last repeater gained nothing (the stage before it then
drives the long wire); the head buffers, on the other hand, stand together
beside the port (within 3 um of each other), so taking one off gains its
own delay.

The ECO (``flow/eco.tcl``, SRAM clock lead, commit e8c611f) now measures
every SRAM's lead from its round's extraction and takes head delay
buffers off a chain whose earliest SRAM leads by less than 50 ps, the
fewest that bring it to 55 ps, none that would take the chain's latest
past 95 ps. On the clean build's slice (commit e125f41 content for the
slice's stages), round 1::

    SRAM lead: u_chunk_buffer.u_sram.g_64x28.u_macro 48.6 to 48.6 ps ahead (5 head delay buffers)
      head delay buffer macro_clock_delay_86879 taken off (26.9 ps)
    SRAM lead: u_meta_cache.g_way\[1\]... 43.9 to 46.3 ps ahead (2 head delay buffers)
      head delay buffer macro_clock_delay_116882 taken off (28.9 ps)
    SRAM lead: u_write_buffer.u_sram.g_64x256.u_macro 24.1 to 24.1 ps ahead (6 head delay buffers)
      head delay buffer macro_clock_delay_246895 taken off (26.6 ps)
      head delay buffer macro_clock_delay_236894 taken off (26.6 ps)

=====================  ==================  ===============================
SRAMs                  Round 1 extraction  Round 2 and 3 extraction
=====================  ==================  ===============================
chunk buffer           48.6 ps             73.5 ps
way 0, data and tag    73.9 to 76.3 ps     74.2 to 76.6 ps
way 1, data and tag    43.9 to 46.3 ps     69.5 to 71.9 ps
way 2, data and tag    60.6 to 63.0 ps     60.6 to 63.0 ps
way 3, data and tag    75.7 to 79.1 ps     76.0 to 79.3 ps
write buffer           24.1 ps             75.6 ps
=====================  ==================  ===============================

The slice's ECO then ended in three rounds (setup -24.1, -7.1, +2.8 ps;
hold +11.3 ps from round 1 on, where the build without the step needed
four rounds and ended at +2.2 and +10.8 ps). The tree stage's first pass
still overshoots; the ECO corrects it after route, where the lead is
measured on the wires.

2 The top's tree root against the slices
----------------------------------------

The tree stage delays the top's register tree at its root until the
latest slice chain plus the slice's insertion delay (346.4 ps, from the
slice's view) meets the mean register arrival. That mean counts every
flip-flop of the level, and in ``func`` the 317 APB flip-flops sit on
``pclk`` at about 200 ps, so the root came about 30 ps too long for
``clk``'s own registers (11 buffers, 267.2 ps). Measured on ``clk``'s
registers, the slices stood -39.1 to -18.2 ps against the top's.

The top's shift stage after the tree (``flow/tree_balance.tcl``, commit
e125f41, top only) measures the slices against the top's registers on
``clk`` with the APB flip-flops left out, and takes root delay buffers off
from the root's end while that brings the latest slice nearer. The first
buffer at the port shows 48.7 ps, since it takes the port's slow edge; its
removal would only hand that edge on, so the buffers are taken from the
root's end, whose delay (26.8 ps) is what one buffer gains::

    tree balance: slices against the top's registers (ps): -39.1 -23.0 -25.7 -18.2
    tree balance: root delay buffer clock_root_delay_117692 taken off (26.8 ps); slices now -13.4 2.8 0.1 7.6

The counting of the ``pclk`` flip-flops in the tree stage's mean is the
cause; it is corrected in the top's own stage, since a change of
``flow/cts.tcl`` would rebuild the slice from its tree.

3 The test clock tap
--------------------

In ``test_mode`` the APB flip-flops take ``clk`` through the test clock
mux, plain gates (an AND2 and an AO21), and the APB tree. The tree
builder gave the mux's ``clk`` input a branch of its own (14 buffers from
``delaybuf_0_clk``), which reached it at 424.7 ps, after which the gates
(about 115 ps) and the APB tree (about 130 ps) put the APB flip-flops at
686.6 ps. The shift stage (``flow/test_clock.tcl``, commits 70727fc and
e125f41) moves that input to the clock port's net, takes out the branch
that then drives nothing, and puts BUFx4 delay buffers ahead of the input
until the APB flip-flops' mean meets the other registers': one buffer
first to learn its delay, then one short of the count, then the count
rounded::

    test clock: 317 APB flip-flops at 686.6 ps, 3803 other registers at 555.9 ps; mux input _50935_/B at 424.7 ps, 262.0 ps ahead of the APB flip-flops
    test clock: 14 buffers of the mux input's old branch taken out
    test clock pass 1: 1 delay buffers, APB flip-flops at 355.4 ps (23.8 ps a buffer)
    test clock pass 2: 7 delay buffers, APB flip-flops at 537.6 ps (26.0 ps a buffer)
    test clock pass 3: 1 delay buffers, APB flip-flops at 563.5 ps (25.9 ps a buffer)

The shift-mode hold repair that follows put in 283 hold buffers (worst
-51.5 ps before), where the main build's, with the APB flip-flops 150 ps
late, put in 1,037 (worst -188.6 ps before).

4 The top's ECO in the clean build
----------------------------------

Routed, the top read +19.1 ps of setup and +5.1 ps of hold by the route
stage's own extraction, and the ECO's round 1 extraction -16.4 ps of
setup, +5.6 ps of hold and 149 pins over the slew limit, with the slices
-12.7, +1.6, -3.9 and 0.0 ps against the top's registers. Round 1 stopped
at first on the route guard (commit 398cb0d): the router had moved two
leaf clock nets that the round had not touched by a few segments beside
new cells (0.08 and 0.16 um of wire). Such a local detour within 5 um of
wire now passes and is written to ``eco_timing.rpt``; a copy of the first
net with half its wiring gone (41 um shorter) is still refused. The
guard's lengths first overwrote the ECO's list of the cells as they came,
so that round 1 listed every hold buffer again in ``hold_buffers.txt``
(fixed in commit 45a36bf; the hold-buffer check reads the list as a set).
The round repaired 124 cells; round 2 read +6.4 ps of setup, +6.7 ps of
hold and no slew violation.

Each later round sized up the driver of one APB clock pin that stood
64 um from it (``u_apb.chunk_count_sync[16]_reg/CLK``): 65.9 ps at TT
with BUFx12, 57.5 ps with BUFx12f, 57.0 ps with BUFx16f (the ECO's
threshold is 57 ps, sign-off's limit 60 ps), and with BUFx24 81.7 ps,
since the larger input loaded the net ahead of it; round 4 then found
nothing more to size and kept that database. The pin's slew comes from
its wire, which a larger driver does not shorten. Sizing now stops at
BUFx12f, and past it the far half of the net's loads go behind a new
BUFx12 at their centroid (commit 7c93827); on round 4's database the step
put the 3 farthest of the 7 loads behind a buffer at (282.7, 165.3). The
top's ECO was started again from round 1 with it.

5 Build and sign-off
--------------------

The clone's slice stages up to its route are those of record
``closure_pass4``, section 8 (commit a86fa40; its reports matched the main
build's). Its ECO ran again with the SRAM step (commit e8c611f) in three
rounds, 37 minutes in all, and its fill, final layout and views took 8
minutes. The slice's sign-off run on that database (commit 70727fc, whose
slice stages equal those of every later commit of this pass) gave::

    SIGNOFF PASS cmc_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

in 42 min 43 s on four jobs, peaking at 15.1 GB in one process: setup
+7.9 ps at SS, hold +11.3 ps at FF, IR drop 0.70%, power 64.6 mW,
clock-pin slew 17.1 ps. ``lock`` reads N/A there because the clone has no
lock folder beside it.

The top's synthesis, floorplan, grid, placement and scan took 11 minutes,
its tree and shift stage 8, its global route 3 and its detailed route 35
(8 threads, 25.9 GB at most). Its ECO's first run stopped on the route guard
(section 4), its second on the disk: the machine's build disk had filled
with earlier scratch builds, and writing round 1's database failed
(``close for .../eco/round1.odb failed: basic_ios::clear: iostream
error``). 45 GB of old scratch outside the repository was removed and the
ECO was started again from round 1. The clean build itself holds 8.3 GB
at that point.

To finish the top without rebuilding the slice's ECO, whose stamp the
ECO's later commits changed (they alter nothing the slice's rounds ran
through, since a slice has no block clock pins and its rounds met neither
the route guard's detour nor a clock pin to split), this build's ``make``
runs with ``-o build/cmc_slice/final.odb``. A whole ``make signoff`` from a
clean checkout of the last commit, which reruns the slice's ECO, is still
to be run.

CI (``.ci/run`` in a fresh clone of commit e125f41 with an empty HOME, on
three cores beside the top's route) passed: 7 passed, 0 failed, in 44
minutes.

6 Open
------

- The top's ECO, final views and sign-off run on the clean build, the
  project's own checks on it (the clock-arrival check above all), and a
  whole ``make signoff`` of the last commit, timed, with release 1.0 from
  it.
- The tree stage's first pass over-counts the SRAM chains' delay
  buffers; the ECO corrects the lead after route.
- The ECO's clock-pin repair sizes a driver up to BUFx12f before it
  splits the net, which costs a round where the slew comes from the wire.
