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
ran with ``-o build/cmc_slice/final.odb``. The top's ECO then ended in
three rounds (round 1 18 minutes, setup -16.4 to +6.4 ps, hold +4.4 ps
at the last), and its fill, final layout and views took 20 minutes.

The top's sign-off run (commit 7c93827, ``-j 4``, 1 h 29 min) passed every
check but one::

    FAIL  record       33 of 34 items passed, 0 s
            fail excepted_endpoints: 1644, recorded as 1628 (within 0.02)
    SIGNOFF FAIL fairway_cmc (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt

``record`` compares the run's figures with the recorded run of
``runs/signoff.csv`` (record ``closure_pass4``), and the count of
endpoints under a timing exception moved by 16 with the new clock tree;
a run with ``--record`` on this build writes the new figure. The other
figures: setup +5.2 ps at SS, hold +4.4 ps at FF in ``func`` and +4.1 ps
in ``shift``, clock-pin slew 56.6 ps at TT (60), IR drop 1.01%, power
269.2 mW, DRC and routing clean, mutants 86.7% and 85.0%. The machine's
used memory peaked at 44.4 GB of 47 GB in that run, with two Yosys proofs
of 12.6 and 12.5 GB at once; no other run of this build was active then.

The project's own checks ran on the same layouts with the commands of
``make signoff``'s list (15 steps, 75 minutes, beside the sign-off run).
They are listed below.

=======================  ===================================================  ======
Check                    Figures                                              Result
=======================  ===================================================  ======
Flat timing              setup -29.7 ps at SS in ``func`` and ``mbist``; hold  fails
                         +4.4 ps at FF, +3.7 ps in ``shift``
Clock arrival            top mean 534.8 ps at SS (534.7 in ``shift``); slices  pass
                         -14.4 to +11.3 ps; SRAMs 65.9 to 84.9 ps ahead
Timing model             ``doc/timing_model_check.rst``, generated             pass
Scan flush, slice        16 chains, longest 524, no unknown capture            pass
Scan flush, top          72 chains with the slices', no unknown bit            pass
Four-state reset         no control output unknown                             pass
MBIST at gate level      2,616 cycles, 8 planted defects each on its own bit   pass
Utilization              slice 51.3%                                           pass
Floorplans               both levels                                           pass
SLVT share               slice 10.3%, top 4.0%                                 pass
Hold buffers             slice 2.79% (3,293), top 0.60% (381)                  pass
SRAM path slack          186.3 ps in, 254.1 ps out                             pass
=======================  ===================================================  ======

The flat timing step of that commit wrote its figures without failing on
negative slack; it now fails on them (commit 93033b4), and run by hand on
these layouts it ends ``FAIL flat timing in func: setup -29.7 ps at slow``
and ``CHECK FAIL``. The missing path is the top's link select
``u_ingress.g_link[3].half_select[0]_reg`` into slice 3's
``beat_data[111]`` (top port ``req_data[111]`` of the slice)::

    188.9 1255.9 ^ _41316_/Y (NAND2x1_ASAP7_75t_R)
    291.6 1547.6 ^ u_slice3/hold9199/Y (BUFx2_ASAP7_75t_R)
          -29.7   slack (VIOLATED)

The NAND2x1 stands about 150 um from the slice's pin, on 32 fF of wire,
and the pin sees 737 ps of transition at SS. The cells' Liberty limits
transition only at their own input pins, so neither that driver's output
(548 ps) nor the slice's pin was held to any limit, and 1,187 of the
2,544 slice inputs stood over 150 ps, while the slice was closed with a
BUFx2 driving each input. The top alone (with the slice's view) and the
slice alone both pass, because the view's setup and hold values are
scalars, written at the drive of the slice's own SDC, so the top times the
pin as if that drive were there. A BUFx4 beside each far slice input, tried on the tree
stage's database, left the worst pin at 619 ps by the placement estimate,
which is not yet understood, and was not kept. The top's SDC now sets the
specification's 320 ps on the whole design (commit 6c95543), which on
that database flags 995 pins (555 slice inputs) for the repairs to hold.
The top is being rebuilt from its placement with it (commit 6c95543, the
slice as before). Its placement repaired 1,205 slew violations (2,076
buffers in 1,438 nets), and by the global route stage's own parasitics no
slice input stands over 320 ps (worst 273.0 ps, 418 over 150 ps;
slice 3's ``req_data[111]`` at 202.5 ps), with setup +15.2 ps and hold
+9.7 ps after the stage's repair. Its detailed route was running at the
end of this pass; flat timing is to be judged on its final layout.

CI (``.ci/run`` in a fresh clone with an empty HOME, on three cores
beside the top's route) passed at commit e125f41 (44 minutes) and at
commit ee63e71, with the new bench case and the top's transition limit
(46 minutes): 7 passed, 0 failed.

6 Open
------

- Flat timing: setup -29.7 ps at SS on one path into slice 3 (section 5),
  in ``signoff/pending``. The top's rebuild with the transition limit is
  to close it; the slice's own SDC also leaves its drivers' outputs
  without a limit.
- A ``--record`` run of the top on the clean build, and a whole ``make
  signoff`` of the last commit from a clean checkout, timed, with release
  1.0 from it.
- The top's sign-off run peaked at 44.4 GB of the machine's 47 GB.
- The tree stage's first pass over-counts the SRAM chains' delay
  buffers; the ECO corrects the lead after route.
- The ECO's clock-pin repair sizes a driver up to BUFx12f before it
  splits the net, which costs a round where the slew comes from the wire.
- The whole design's mutant survivors 5, 17, 19, 20, 92 and 108 stay
  listed misses without a proof (record ``top_mutants``); the mutants
  check has not been run with the new case for 91.
