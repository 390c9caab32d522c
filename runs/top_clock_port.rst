=====================================================
Top clock port buffer and sign-off of both levels
=====================================================

1 Build
=======

The checkout was laid fresh with an empty build folder. ``make
cmc_slice-views fairway_cmc-synth`` at commit 98d4d16 built the slice from
synthesis to its hand-off views and the top's synthesis. Commit 497a6c0
then changed two files of the top's clock tree stage only
(``flow/tree_balance.tcl`` and ``flow/test_clock.tcl``, section 2), so no
input of a slice stage changed, and one ``make signoff
SIGNOFF_FLAGS=--record`` at commit 497a6c0 took the slice's results as
they were and built the top from its floorplan. Times are at SS in
``func`` unless named, hold at FF.

==============================================  ===============
Part                                            End (UTC)
==============================================  ===============
Slice synthesis to global route                 13:52
Slice detailed route (8 threads, 1 h 0 min)     14:54
Slice ECO (two rounds), final layout and views  15:30
Top floorplan to global route                   15:46
Slice sign-off run                              16:20
Slice own checks (6 steps)                      16:25
Top detailed route (8 threads, 42 min)          16:29
Top ECO, four rounds                            17:30
Top fill, final layout, GDS and views           17:33
==============================================  ===============

2 Clock port
============

On the top's clock tree (a scratch top placed with the slice's views from
its clock tree), the chains to the slices' clock pins took 204 to 217 ps,
though the pins lie 74 to 154 um from the clock port. The port's driving
cell of the constraints, a BUFx2, drove the wires to the register tree's
root (90 um away) and to the test clock branch (52 um) as well as the four
chain heads beside the port, so the heads saw 130 ps of slew and 50 ps of
port delay, and each first stage took 53 ps:

::

  macro_clock_2_1/A    arr  50.3 slew 130.4
  macro_clock_2_1/Y    arr 103.6 slew  27.9
  u_slice2/clk         arr 215.1 slew  41.7

The register tree's root is delayed until the latest slice lines up, so
that delay went into every register of the top, whose mean at SS read
561.0 ps against the design plan's 550 ps (record ``rebuilt_signoff``).
Commit 497a6c0 moves every load of the port net other than the chain
heads behind one BUFx12 placed at the port, and the test clock tap joins
the tree behind it. The root then loses the delay buffers that bring the
slices' mean register arrival nearest to the top's registers, and the
last one left is sized among BUFx2 to BUFx6f for the mean nearest zero.
The mean replaces the latest slice because the port delays of flat timing
count from a register near the mean of both levels, which the slices'
registers dominate: with the slices 8 ps ahead of the top's registers on
average, the top's outputs had read 5.3 ps worse in flat timing than in
the top's own.

The table gives the tree stage's estimates on the scratch top and in this
build, in ``shift`` at SS:

==================================  ===============  ==================  ============
Figure                              Scratch, before  Scratch, port buf.  This build
==================================  ===============  ==================  ============
Port net slew                       130.4 ps         30.5 ps             27.5 ps
Clock pin of ``u_slice2``          215.1 ps         158.3 ps            --
Top registers, mean                 594.1 ps         517.8 ps            518.8 ps
Slices against the registers, mean  -18.8 ps         -0.5 ps             +1.5 ps
Root delay buffers taken off        0 of 11          2 of 11             2 of 11
==================================  ===============  ==================  ============

The scratch top used the slice's views from its clock tree (mean register
latency 353.9 ps against the routed 342.0 ps), so its figures are only
compared among themselves.

3 Slice
=======

Every slice stage gave the figures of record ``rebuilt_signoff``: global
route repaired -4.8 ps, detailed route with no marker, ECO round 1
-32.8 ps and round 2 +0.9 ps with nothing to repair. ``signoff run signoff/cmc_slice.toml -j 4 --record`` gave
**SIGNOFF PASS cmc_slice** with 29 checks passing (setup +6.1 ps, hold
+10.9 ps, 64.2 mW, 63,684 timed endpoints), and the slice's rows that it
wrote into ``runs/signoff.csv`` are byte for byte those of that record.
The six own checks pass: 16 chains, longest 533, no unknown capture;
utilization 51.75%; narrowest macro channel 6.0 um; and the SLVT share,
hold buffers and SRAM path slack as in record ``rebuilt_signoff``.

4 Top
=====

=================================  ====================================
Stage                              Figure
=================================  ====================================
Synthesis                          33,459 cells, 4,765 flip-flops
Place                              +13.7 ps, area 120,151 um2
Clock tree                         +20.4 ps, hold +5.0 ps
Shift-mode hold repair             hold +5.0 ps in shift
Global route, before repair        -47.3 ps, TNS -1,039 ps, no overflow
Global route, repaired             -48.2 ps, TNS -731 ps, hold +9.3 ps
Detailed route                     0 markers, 42 min
Routed, extracted (ECO round 1)    -112.8 ps, TNS -3,488 ps, hold +3.5 ps, 306 slew misses
ECO round 2, extracted             -40.4 ps, hold +6.4 ps, 10 slew misses
ECO round 3, extracted             -0.3 ps, hold +6.4 ps, no slew miss
ECO round 4, extracted             +0.8 ps, hold +6.4 ps, nothing to repair
Final timing report                +0.8 ps; hold +4.3 ps at FF, +3.0 ps at FF in shift
=================================  ====================================

The global route's repair had reached its margin on the old routes, and
the full global route after it read -48.2 ps on the same outputs. The
worst paths of round 1 ran from the response select copies to
``host_rsp_data``, where one BUFx6f drives 23 data gates (211.5 ps of stage
delay once routed, 103.5 ps at global route). The ECO sized up 105 buffers
in its rounds, most of them the BUFx2 output buffers of
``host_rsp_data``, and split the slew misses (259, 81 and 8 cells added,
resized or moved in rounds 1 to 3).

The ECO measured the slices' registers against the top's, at SS, in every
round:

::

  round 1: block registers against the level's, measured (ps): 5.9 15.4 13.0 10.8
  round 4: block registers against the level's, measured (ps): 3.0 12.5 9.9 8.0

The routed slices thus came about 7 ps later against the registers than
the tree's estimate. With the same extraction and the slices' views, the
top's registers on ``clk`` read a mean of 508.0 ps at SS and 304.2 ps at
FF, and the slices +12.9 to +19.4 ps against them at FF (a session of the
top alone, not the clock balance check of section 6). The top's worst
setup paths of the top alone were ``host_rsp_data`` outputs at +0.8 ps,
host inputs at +16.2 ps and the slices' response outputs into
``u_response.order`` at +39.3 ps.

5 Sign-off runs
===============

``signoff run signoff/cmc_slice.toml -j 4 --record`` gave **SIGNOFF PASS
cmc_slice** (section 3). ``signoff run signoff/fairway_cmc.toml -j 4
--record`` gave **SIGNOFF FAIL fairway_cmc** with 29 checks passing, in
107 min:

::

  FAIL  crossings    14 of 15 items passed, 163 s
          fail pending/qualified/push_slice[*]_reg: nothing fails under the pending row fairway_cmc:crossings:qualified/push_slice[*]_reg: remove the row

The row listed ``scan_out[7]`` driven from ``push_chunk[20]_reg`` on the
layout of commit 79a46a2. On this layout chain 7 ends on
``u_apb.write_ok_reg`` and the crossing passes, so the only failure is the
stale row. The row was taken off the pending list, and ``signoff run
signoff/fairway_cmc.toml --only crossings -j 2`` on the same build then
gave ``PASS crossings 14 of 14 items passed`` (verdict SIGNOFF PARTIAL,
which signs nothing off). A second full run on the same build, with the
row taken off (``signoff run signoff/fairway_cmc.toml -j 4 --record`` at
commit c94cde9, started at 19:22 UTC), gave **SIGNOFF PASS fairway_cmc** (30 passed, the same setup +5.5 ps, hold +3.0 ps, drop and power).

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup, worst                +5.5 ps
Hold, worst                 +3.0 ps
Static drop                 1.01% (7.04 mV)
Power                       269.5 mW
DRC                         clean on 336 of 1,680 windows
Mutants                     26 of 30 (survivors 5, 19, 20, 30) and 18 of 20 (92, 102)
Lines, branches             99.7%, 99.6%
Timed endpoints             46,491
==========================  ==========================================

The slice's rows of ``runs/signoff.csv`` are unchanged; the top's rows
carry these figures.

6 Checks after the sign-off runs
================================

The ``make signoff`` ended with 16 of its 17 steps passed, the top's
sign-off run failed (section 5), in 275 min. Flat timing across both
levels passed all six runs:

::

  FIGURE flat_setup_slack_func_slow_ps      3.5   top alone      0.8
  FIGURE flat_hold_slack_func_fast_ps       6.9   top alone      4.3
  FIGURE flat_setup_slack_mbist_slow_ps     3.5   top alone      0.8
  FIGURE flat_hold_slack_shift_slow_ps     28.0   top alone     15.8
  FIGURE flat_hold_slack_shift_fast_ps      3.0   top alone      3.0

The clock balance check (``make clock-skew``) passed in every mode. The
table compares it with the layout of commit 79a46a2 (record
``rebuilt_signoff``, section 9):

======================================  ==================  ==================  ========
Target                                  Commit 79a46a2      This layout         Limit
======================================  ==================  ==================  ========
Top mean register arrival, SS           561.0 ps            508.0 ps            550 ps
Top mean register arrival, SS, shift    559.2 ps            505.3 ps            550 ps
Slices less the top, SS                 -14.2 to -3.0 ps    +4.4 to +15.7 ps    +-25 ps
Slices less the top, FF                 +1.9 to +13.5 ps    +11.9 to +22.3 ps   +-25 ps
SRAMs ahead of their slice, SS          64.6 to 85.7 ps     64.7 to 85.8 ps     50-100 ps
Slice clock pins, SS                    --                  165.2 to 173.8 ps   --
======================================  ==================  ==================  ========

The slices now come after the top's registers at both corners, and at FF
slice 2 in ``shift`` lies 2.7 ps inside the bound.

``make model-check`` passed and rewrote ``doc/timing_model_check.rst``.
``make budgets``, run beside the end of the ``make signoff``, rewrote
``doc/partition_budgets.rst``. The top's share behind the slices'
response outputs other than ``rsp_valid`` and ``rsp_last`` is 936.0 ps
against 850 ps, a miss of 121.0 ps in ``func`` and ``mbist``, on the
path from ``u_slice0/rsp_demand[0]`` to ``u_response.order[6][0]_reg/D``
through 12 stages of the response arbiter; the slice's share has
+118.7 ps of margin and the path +32.7 ps. Every other share is within
its budget.

The top's six own checks pass:

=========================  ===============================================
Check                      Figure
=========================  ===============================================
``check-scan-flush``       72 chains (8 at the top, longest 590), no unknown capture
``check-reset-x``          passed
``check-mbist-gate``       2,616 cycles
``check-floorplan``        channels 10.2 um west and east
``check-vt-share``         SLVT 9.82% of 38,654 cells
``check-hold-buffers``     637 buffers, 0.87% of cell area
=========================  ===============================================

The layout pictures drawn from the final GDS by ``flow/layout_picture.py``
are ``runs/cmc_slice_repaired_final.png`` (byte for byte the picture of
record ``rebuilt_signoff``) and ``runs/fairway_cmc_repaired_final.png``.

7 Not done
==========

The response-link budget of the top stays a miss. CI (``.ci/run``) was not
run at these commits; they change no step of ``make ci``. The release bars
were not applied to this layout.
