ECO in rounds: the top's clock pins, hold and slew from the ECO's own extraction
==============================================================================

The top of record ``closure_pass3`` missed hold at slice 2's DRAM inputs,
the slew limit on 22 to 27 pins of the spine and one clock pin's slew at
TT, and its slices came 25.7 to 66.2 ps after its registers. This pass
found the cause of the clock misses, made the ECO a stage of rounds that
each start from the previous round's extraction, and ran rounds 2 to 5 of
it on that top's ECO result. Times are at SS in ``func`` unless named.

1 Why the ECO misplaced the slices' clock pins
----------------------------------------------

The ECO of ``closure_pass3`` read its extraction with 648 warnings
``STA-1652 ... pin macro_clock_2_2:14 not found``. The clock tree stage
names the chains to the slices by ``insert_buffer``, whose nets take the
names of their instances (``macro_clock_0_1`` to ``macro_clock_3_3``). In
SPEF an inner node ``NAME:N`` of net ``NAME`` reads as pin ``N`` of
instance ``NAME`` once such an instance exists, so the reader dropped
those nodes, and the chains to the four slices were timed with part of
their wiring missing. The ECO's measurement put the slices' registers
3.9, 6.3, -23.4 and 5.1 ps against the top's, gave slice 2 a delay buffer
for the -23.4 ps, and timed hold at slice 2's inputs with that clock pin
too early. The nets were renamed only at the end of the ECO, so the
sign-off run and flat timing read the chains whole. Record
``closure_pass3`` put the difference down to the slice view's latency,
written with an ideal edge at the slice's clock port; that was wrong: the
view's figure (346.4 ps) and flat timing's insertion (349.1 ps) differ by
2.7 ps.

The ECO now renames such nets right after reading the database, in the
extraction session and in the repair session alike. On the same database
(``closure_pass3``'s ECO result, extracted afresh) the ECO then measured
the slices at +41.5, +26.3, +63.8 and +26.7 ps, against +41.0, +25.7,
+66.2 and +26.9 ps in flat timing, and hold at -17.0 ps at FF where
sign-off had read -18.1 ps.

2 The ECO in rounds
-------------------

A round's new buffers and nets have no wires until the round's own
detailed route, so their delay is estimated: the delay buffer that round
1 put at slice 2's clock pin was worth 46.7 ps once routed (below), and
the 82 buffers of its slew repair left 22 to 27 pins over the limit.
``flow/eco.tcl`` is now run in rounds (``make``: ``ECO_ROUNDS`` = 5).
Round 1 repairs the routed database; round N repairs round N-1's result
from its own extraction. From round 2 on, a round that finds no miss in
its own timing (setup and hold in ``func`` at SS, FF and TT, hold in
``shift``, slew and capacitance, a block's clock offset of more than half
a delay step, a clock pin over 57 ps at TT) keeps the database and ends
the ECO. Each round's detailed route runs with the clock nets' rule off
and fails if a clock net that the round did not touch changes, as before.

The clock step now works in both directions: a slice whose registers come
late first loses the delay buffers of earlier rounds at its pin (through
the timer's netlist commands), and when every slice comes late the roots
of the top's trees (the register tree and the tree of the port's other
sinks) get a ``BUFx4`` each. The typical corner is loaded, and the driver
of a clock pin over 57 ps at TT is sized up.

3 Slew on routed wires
----------------------

``repair_design`` times the nets that it builds without wires (warning
EST-0027) and, by that estimate, met the slew limit in every round, while
the same 30 pins of the spine stayed over it in the next round's
extraction. The worst, ``_27381_/B2`` (355 ps at FF), is one of 36 loads
of ``net3441``, driven by a ``BUFx10`` whose own output slew is 19 ps; in
the extraction the net has 252 resistors and 9.7 kOhm in all, and its
farthest pin lies 4.3 kOhm from the driver on M2 and M3. The ECO now
repairs each pin over the limit in its extraction from where the net's
pins lie, before ``repair_design``: a load pin gets the far half of its
net's loads (by distance from the driver) behind a ``BUFx6f`` at their
centre, or, alone on its net, a buffer halfway; a driver pin is sized up
if it is a buffer, and gets a buffer beside it otherwise.

4 Rounds on the top
-------------------

Rounds 2 to 5 ran on ``closure_pass3``'s ECO result (its round 1) in the
main build, each round's two sessions started by hand with the commands of
the ``make`` recipe (``STEP=extract`` and ``STEP=repair`` with ``ROUND``).
Rounds 2 and 3 ran the ECO script of commit ba65b7c without its slew step
(written during round 3), rounds 4 and 5 that of commit ba65b7c (the
SRAM step that commit 783441a added and commit a86fa40 took out again does
nothing at the top, which has no SRAM). The
figures are the ECO's own timing at the start of each round (SS, FF and TT
loaded, the slice's views, each round's extraction).

=====  ============  ==========  ========  ===========================  ==============================
Round  Setup (ps)    Hold (ps)   Slew      Slices against the top (ps)  Changes
=====  ============  ==========  ========  ===========================  ==============================
2      +0.4          -17.0       30 pins   +41.5, +26.3, +63.8, +26.7   slice 2's delay buffer off;
                                                                        one BUFx4 at each tree root;
                                                                        one APB leaf driver sized up;
                                                                        33 hold buffers; 43 cells,
                                                                        85 nets
3      +4.2          +3.7        30 pins   +11.3, -3.9, -13.0, -3.2     1 hold buffer
4      +4.2          +8.2        30 pins   as round 3                   2 nets split (36 and 32
                                                                        loads), 1 buffer at a driver,
                                                                        2 drivers sized up; 5 cells
5      +4.9          +8.2        0         as round 3                   none: the ECO ends
=====  ============  ==========  ========  ===========================  ==============================

Each round's detailed route ended with no marker and left all the clock
nets that it did not touch as they were (693 to 699). A round took 9 to
16 minutes (extraction 20 s, the repair session's reading 2 min, the
detailed route 6 to 12 min at 8 threads), and its route peaked at 24.2 GB.
Slice 2's delay buffer was worth 46.7 ps: with it off and the roots
delayed, slice 2 went from +63.8 to -13.0 ps where the others moved by
30.1 ps, the routed delay of a root ``BUFx4`` (the ECO counts 35 ps).

5 DRC at the top
----------------

DRC had not been run on the top since its grid changed in
``closure_pass3``. ``signoff run --only drc`` on that top (round 1,
folder ``build/signoff/fairway_cmc_drc7``, 104 minutes beside the rounds)
found one rule beyond a stock block's::

    FAIL  drc          3 of 4 items passed, 6258 s
        fail rule/V7.AUX.1: 21 of 'V7 must be inside M7 and M8' at (178.96, 64.26) in fairway_cmc, ...; stock blocks have none
        note: the deck ran on 336 of the die's 1680 windows; --seed draws others
        note: 244119 markers lie in 17 rules that stock blocks break too, and are not judged

The 21 markers are the cuts of one via array at x 178.96 um. The core
grid's M7 strap at x 179.232 um (0.544 um wide) overlaps by 28 nm the ends
of the M8 straps over slice 0, which stop at x 178.988 um, and pdngen put a
via ``via7_8_28_1600_21_1_78_78`` (one column of 21 cuts of 32 nm in
28 nm of M7) at each of the ten crossings. ``repair_pdn_vias -all`` removes
none of them, since each via's metal lies inside both straps. The grid
stage now removes every supply via whose cuts leave its own metal
(``flow/pdn_vias.tcl``, commit 9caef8c); on the top's final database it
removes those ten and no other. The M7 strap keeps its four full vias to
the M8 straps above y 127 um. On this build the procedure was run by hand
on the final database (``build/fairway_cmc/final.odb``), and the layout
and GDS sessions of ``flow/final.tcl`` were run again; the grid stage of
the next build removes the vias before placement.

6 The top's sign-off run
------------------------

With the top's slack, electrical, clocks and record rows taken off
``signoff/pending`` (commit 58ac1f4), ``signoff run
signoff/fairway_cmc.toml -j 4 --record`` at commit 9caef8c, on the top
of section 4 with the ten vias of section 5 removed, gave::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5404 s
        note: the deck ran on 336 of the die's 1680 windows; --seed draws others
        note: 244121 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4442 s
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fairway_cmc: 30 passed; not applicable: frozen, antenna, rebuilt, record

It wrote the top's rows of ``runs/signoff.csv``. The run took 1 h 33 min
on four jobs, its DRC 90 minutes of it, beside the project's own checks
and the clean clone's build. Its figures:

==========================================  ==============================================
Figure                                      Top, this run
==========================================  ==============================================
Setup, SS                                   +4.2 ps (output ``host_rsp_data[56]``);
                                            +23.1 ps between registers
Hold, FF                                    +7.0 ps in ``func`` and ``mbist``
                                            (``scan_in[5]`` into ``bist_addr[5]_reg/SI``),
                                            +3.9 ps in ``shift``
Slew, worst                                 0.3123 ns at SS (``_26658_/Y``), 0 pins over
Clock-pin slew at TT                        49.4 ps (60)
Port skew, ``clk``                          13.6 ps at SS (62.5)
Static IR drop                              1.006% on VDD, 0.896% on VSS (2.0%)
Power                                       269.3 mW
DRC                                         no rule beyond a stock block's, in the 336
                                            windows drawn
==========================================  ==============================================

The ``levels`` check read the slice's passing run of record
``closure_pass3`` (commit bc4e523), whose database the top uses.

7 The project's own checks
--------------------------

The checks of ``make signoff``'s list ran on the same final databases
(the top of section 4 before its via removal, whose change is to supply
vias alone, and the slice of record ``closure_pass3``), with the commands
of their ``make`` recipes run directly (flat timing, clock arrival and
the model check; ``make`` would have rebuilt the top from its stamps,
since its rounds were run by hand). 14 passed and 1 failed::

    FIGURE flat_setup_slack_func_slow_ps      2.2   top alone      4.9
    FIGURE flat_hold_slack_func_fast_ps       8.6   top alone      8.2
    FIGURE flat_setup_slack_shift_slow_ps  1219.4   top alone   3179.7
    FIGURE flat_hold_slack_shift_fast_ps      3.9   top alone      3.9
    FIGURE clock_top_mean_func_slow_ps                          549.9
    FIGURE clock_u_slice2_offset_func_slow_ps                   -12.8
    FIGURE clock_u_slice0_offset_func_fast_ps                    15.3
    FAIL clock_u_slice2_sram_ahead_min_func_slow_ps            29.4, limit 50 ps at least
    FIGURE clock_top_mean_shift_slow_ps                          561.4

``mbist`` reads as ``func``. The clock-arrival check fails at SS in every
mode on the write buffer's SRAM, 29.4 to 29.6 ps ahead of its slice's
registers (50 to 100 ps), a property of the slice's database of record
``closure_pass3``; and in ``shift``, where the ``pclk`` flip-flops join
``clk`` through the test clock mux, on the top's mean of 561.4 ps (550).
The slices' registers lie -24.2 to +15.3 ps from the top's in every mode
at SS and FF (25 either way).

An ECO step for the SRAM lead (commit 783441a) took off the last buffer of
the chain before an SRAM that led by less than 50 ps, where the lead it
gained (the buffer's arrival from input to output) kept every SRAM on that
buffer within 100 ps. In the clean build of section 8, its round 1 took
off the buffers before the write buffer's SRAM (24.1 ps ahead, the buffer
counted 47.1 ps) and the chunk buffer's (48.6 ps, 49.0 ps), and kept way
1's (43.9 and 46.3 ps, whose buffer of 57.8 ps would take it past
100 ps). Routed, round 2 measured the two SRAMs 25.8 and 44.6 ps ahead:
the stage before now drives the removed buffer's wire as well, so the
lead hardly moved, and the round started at -7.1 ps of setup and -12.0 ps
of hold. The step was taken out again (commit a86fa40) and that build's
ECO was started afresh; the lead needs an earlier tap of the tree at the
clock tree stage.

The other checks pass: the model check (``doc/timing_model_check.rst``,
generated), scan flush with capture on both levels (72 chains, at most 524
flip-flops), the four-state reset check, MBIST at gate level (2,616
cycles, each of the 8 planted defects sets its own macro's fail bit and no
other), slice utilization 51.3%, both floorplans, SLVT 10.3% (slice) and
3.9% (top), hold buffers 2.79% (slice, 3,293) and 1.84% (top, 1,183) of
cell area, and SRAM path slack 231.9 ps in and 254.5 ps out. The scan and
MBIST pin order (``doc/pin_order.rst``) and the partition budgets
(``doc/partition_budgets.rst``) were generated again from these
databases.

8 A build from a clean checkout
-------------------------------

A clone of commit 49981c4 (``/var/cache``, outside the repository) ran
``make cmc_slice-views`` on five cores beside this work. Its synthesis,
floorplan, placement and scan reports were identical to the main build's.
Its detailed route was paused for 74 minutes while the top's rounds
routed (both together need more than the machine's memory), and the clone
was brought to commit 9caef8c before it reached the ECO, so that its ECO
runs in rounds. Its detailed route ended after 3 h 0 min (64 min in the main
build's first route on a quiet machine) with the same routed timing as the
main build's slice. Its ECO ran rounds 1 and 2 with the SRAM step of
section 7, was stopped, and was started again at commit a86fa40; it was
running at the end of this pass. A whole ``make signoff`` from a clean
checkout has not yet been run or timed; on one machine the slice and the
top run one after the other (the top's stages take the routed slice's
views), so it takes longer than one working session.

CI (``.ci/run`` in a fresh clone with an empty HOME, on two cores beside
these runs) passed at commit 9caef8c (53 min) and at commit cb130cb: 7
passed, 0 failed.

9 Open
------

- A whole ``make signoff`` from a clean checkout, timed, and release 1.0
  from it. On this machine the two levels run one after the other, since
  the top's stages take the routed slice's views.
- The write buffer's SRAM leads its slice's registers by 29.4 to 29.6 ps
  (50 to 100); shortening its chain in the ECO did not help (section 7),
  and the clock tree stage's tap for it is to be moved earlier.
- In ``shift`` the top's register mean is 561.4 ps at SS (550), with the
  ``pclk`` flip-flops on ``clk`` through the test clock mux.
- The top of this pass was made by hand from ``closure_pass3``'s round 1
  (rounds 2 to 5 and the via removal), so ``make`` would rebuild it from
  its grid stage; the committed flow makes the same changes in its own
  stages.
- DRC reads 336 of the top's 1680 windows; the other windows were not
  checked in this run.
- Whole-design mutant survivors 5, 17, 19, 20 (all) and 91, 92, 108
  (control), as in record ``slice_mutants``.
