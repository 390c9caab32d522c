==========================================
Sign-off of the repaired RTL, both levels
==========================================

1 Build
=======

Both levels were laid out from synthesis in one build folder, with the
RTL of commit 17fe033 and the slice's PDN stage of commit e8c89b2. The
slice ran from synthesis through its detailed route and ECO rounds 1 and
2 in a ``make signoff`` with the flow of commit 17fe033, which stopped in
the ECO's round 3 (section 3). Round 3 onward ran by hand with the ECO
script of commit ec53a5a, and ``make signoff SIGNOFF_FLAGS=--record`` was
started again at that commit. It wrote the slice's final views, ran the
slice's sign-off and own checks beside the top's flow, which it built from
its floorplan on those views, and was to run the top's sign-off, flat
timing and own checks after them.
Times are at SS in ``func`` unless named, hold at FF.

2 Slice
=======

The table gives the slice at each stage.

=================================  ====================
Stage                              Figure
=================================  ====================
Synthesis                          62,145 cells, 8,513 flip-flops
Place                              +21.3 ps
Clock tree                         +21.1 ps, hold +9.1 ps
Global route, before repair        -77.9 ps, TNS -11,314 ps, no overflow
Global route, repaired             -4.8 ps, TNS -12 ps, hold +12.7 ps
Detailed route                     0 markers, 19 iterations, 2 h 5 min
Routed, extracted (ECO round 1)    -32.8 ps, TNS -118 ps, 48 slew misses
ECO round 2, extracted             -3.0 ps, TNS -10 ps, hold +12.7 ps
ECO round 4, extracted             +0.3 ps, hold +12.7 ps, nothing to repair
=================================  ====================

The detailed route spent iterations 9 to 18 on one M4 spacing marker at
the east edge (x 173.3 um, y 19.13 um), between ``req_wcredit`` and the
``clk`` pin beside it. The clock's non-default rule doubles its spacing,
and the pin order leaves ``clk`` 24 nm from that pin on M4. The marker
cleared in iteration 19.

3 ECO
=====

Round 1 repaired the 48 slew misses and moved two SRAM head delay buffers
(19 cells added, resized or moved, 43 nets rerouted). Round 2 read
-3.0 ps from ``dram_wready`` to the DRAM port's write strobes, through a
BUFx2 of 20 loads (``place3402``, 80.8 ps), and repaired nothing:
``repair_timing`` reported no setup violation. A probe session on the
round's database and extraction showed why. After the round had read
the shift constraints to time hold in shift mode and then read the
functional constraints again, the same path read +4.7 ps:

::

  worst -3.045563813321202
  shift hold 28.170438316919235
  worst after shift sdc 4.665712279630487
  paths 0

An input delay with a reference pin (``at_mean_arrival``) can be neither
replaced nor unset, so the second read of the functional constraints does
not give the functional timing back. A setup margin of 5 ps in the repair
(commit e55b4fc) found the path at +4.7 ps, and stopped with RSZ-0074 on a
net whose incremental global route it could not rebuild. The route step
then crashed on that database.

Commit ec53a5a changes the ECO script in two ways. A round no longer times
shift mode in the repair session before its functional repairs; the shift
step's sessions, one a corner with the shift constraints alone, give the
shift-mode hold, and the shift-mode hold repair runs after every
functional repair. Before the slew repair, the buffer with the longest
stage delay on each path under 0 ps is sized up, while the extracted
parasitics stand (commit f0aab42). Round 3 was run again with it:

::

  round 3 finds: setup_ps -3.0 hold_ps 12.7 shift_alone_ps 12.7 slew 0 capacitance 0
  sized up place3402 from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_L (stage 80.8 ps, path slack -3.0 ps)
  sized up hold9886 from BUFx2_ASAP7_75t_R to BUFx4f_ASAP7_75t_R (stage 28.7 ps, path slack -1.4 ps)
  sized up place3783 from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L (stage 70.3 ps, path slack -1.1 ps)
  round 4 finds: setup_ps 0.3 hold_ps 12.7 shift_alone_ps 12.7 slew 0 capacitance 0

The build's ``eco_timing.rpt`` holds rounds 1 and 2 of the old script and
rounds 3 and 4 of the new one. Its lines of the earlier, stopped attempts
at round 3 were cut from it before round 3 ran again. A build from the
committed files runs every round with the new script, so its first round
also sizes buffers, and its figures may differ from these.

The clock-tree and global-route stages also repair shift-mode hold by
reading the shift constraints over the functional ones, and they report
their slack after it, so the repaired global-route figure above (-4.8 ps)
was read with the port delays that the two reads left. Those stages were
not changed.

4 Slice sign-off
================

The first sign-off run of the slice, inside ``make signoff``, gave
**SIGNOFF FAIL cmc_slice** with 28 checks passing and one failing:

::

  FAIL  ir           2 of 3 items passed, 2619 s
          fail pending/drop/VDD: nothing fails under the pending row cmc_slice:ir:drop/VDD: remove the row

The static drop is 0.70% on VDD and on VSS (4.87 mV), against 1.44% on VDD
before the PDN stage's mend, so the pending row of the old layout was
taken off (commit 17aa866). Setup and hold pass at every corner and mode,
as do DRC, LVS, routing, the bench, coverage, mutants, planted faults and
gate-level simulation. The run was made again after the row was taken
off, beside the top's detailed route.

The second run, ``signoff run signoff/cmc_slice.toml --record`` at commit
17aa866 (with the bench of commit 343ad4c, which plants a stuck read bit
in every SRAM model type), gave **SIGNOFF PASS cmc_slice** with 29 checks
passing in 69 min. Its figures are in ``runs/signoff.csv``.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup, worst                +4.7 ps
Hold, worst                 +11.0 ps
Static drop                 0.70% on VDD and on VSS
Power                       64.2 mW
Mutants                     29 of 30 and 19 of 20 (survivors 3 and 103)
Timed endpoints             63,684
==========================  ==========================================

The ECO's last extraction read +0.3 ps where sign-off reads +4.7 ps.

The slice's own checks ran on the same layout, and all six pass.

=========================  ===============================================
Check                      Figure
=========================  ===============================================
``check-scan-flush``       16 chains, longest 533, no unknown capture
``check-utilization``      51.8% (8,758 um2 of cells)
``check-floorplan``        macro channels 6.0 um at the narrowest
``check-vt-share``         SLVT 9.8% of 65,622 cells
``check-hold-buffers``     3,247 buffers, 2.70% of cell area
``check-sram-slack``       +96.1 ps into and +327.2 ps out of the SRAMs
=========================  ===============================================

5 Top trials on the slice's clock-tree views
============================================

While the slice was routed, the top was built to global route twice on
the slice's abstract and timing views of its clock-tree stage
(``make cmc_slice-abstract``), which give a slice latency about 40 ps over
the routed one's. The first trial used the flow of this build. Its output
paths met at global route, but the response slots and their output gates
were placed 90 to 170 um south of the host pins. The table counts the
top's registers by height (die height 342.9 um).

=======================  ==========  ==================================
Registers                Count       Rows of 20 um from y (count)
=======================  ==========  ==================================
slot and entry data      3,584       140 (42), 160 (520), 180 (699), 200 (933), 220 (916), 240 (474)
response selects         136         140 (15), 160 (61), 180 (21), 200 (30), 220 (9)
=======================  ==========  ==================================

The worst output path at global route (+7.8 ps) spends 174 ps between its
last OR gate and the pin, and 180 ps in the select's inverter and three
buffers.

The second trial held the fan-in of the ``host_rsp_*`` outputs (9,870
cells, registers included) in a band 40 um high below the host pins, by a
region and group made at the floorplan. With the band over the spine
alone, global placement stopped with GPL-0307 (divergence): the placer
counted the slices beside the band as 13,640 um2 of fixed cells in a
4,468 um2 region. With the band across the core it placed, but at
-34.2 ps against +16.1 ps, with the same output paths worst, and the
clock-tree stage's legalization stopped with DPL-0017 on a cell of the
group. The region was dropped, and no change of the top's floorplan was
committed.

6 Top
=====

The top was built from its floorplan on the slice's final views, inside
the same ``make signoff``. Synthesis kept all four copies of each
response select (33,459 cells, 4,765 flip-flops).

=================================  ===============================
Stage                              Figure
=================================  ===============================
Place                              +13.8 ps
Clock tree                         +20.1 ps, hold +5.0 ps
Global route, before repair        -44.2 ps, TNS -692 ps, no overflow
Global route, repaired             +6.6 ps, hold +8.6 ps
Detailed route                     0 markers, 1 h 23 min
Routed, extracted (ECO round 1)    -38.4 ps, TNS -844 ps, hold +2.8 ps, 210 slew misses
ECO round 2, extracted             -5.6 ps, TNS -8 ps, hold +8.5 ps, no slew miss
ECO rounds 3 and 4, extracted      +1.0 ps, hold +8.5 ps, a clock change each
=================================  ===============================

Round 1 sized up 52 buffers on the paths under 0 ps, most of them the
BUFx2 output buffers of ``host_rsp_data`` (45 to 56 ps of stage delay),
split 23 nets over the slew limit and gave 9 shift-mode endpoints a delay
buffer each (237 cells added, resized or moved, 499 nets rerouted). Its
route stopped once on a pin without access point
(``u_response.slot_data[1][134]_reg/SI``) and ended with 184 markers,
so the round was routed again in a session of its own, which freed 159
signal nets.

Round 2 found the slice 0 registers 20.5 ps ahead of the top's, beyond
the ECO's tolerance of half a delay step (17.5 ps), and gave that slice's
clock pin one delay buffer, estimated at 35 ps. Routed, it added 45.9 ps,
so round 3 read the slice 25.4 ps late and took the buffer off, and
round 4 read it 20.5 ps early again and put one back:

::

  round 2: block registers against the level's, measured (ps): -20.5 -10.9 -14.9 -12.7
  round 3: block registers against the level's, measured (ps): 25.4 -10.9 -14.9 -12.7
           delay buffer eco_clock_delay_u_slice0_r2_19854 taken off u_slice0/clk
  round 4: block registers against the level's, measured (ps): -20.5 -10.9 -14.9 -12.7
  round 3 finds: setup_ps 1.0 hold_ps 8.5 shift_alone_ps 3.2 slew 0 capacitance 0, clock changes 1
  round 4 finds: setup_ps 1.0 hold_ps 8.5 shift_alone_ps 3.2 slew 0 capacitance 0, clock changes 1

The clock-pin step never converges when the routed step is more than
twice the tolerance, so every round counts a clock change and the ECO
cannot end clean. Its fifth and last round puts the buffer back, which
leaves slice 0 about 25 ps late, at the design plan's bound of 25 ps
(section 11). Setup read +1.0 ps and hold +8.5 ps at rounds 3 and 4, with
and without the buffer. Rounds 1 to 4 together sized up 54 buffers, 35 of
them output buffers. The mend, not made here, is to change a block's
clock pin only when the offset lies outside the plan's 25 ps and the
routed step brings it nearer.

7 Not done
==========

The top's ECO stage was in its fifth round when this record was written,
so the top has no final layout at this build, and its sign-off run, flat timing
across both levels, ``make clock-skew``, ``make model-check``,
``make budgets`` (the top's share behind ``rsp_valid`` and ``rsp_last``),
its own checks and its layout picture were not run. The whole design's
mutants check was not run again after the bench of commit 343ad4c, which
fails on survivor 109 of the run at commit 17fe033 when that mutant is
applied by hand (record ``bench_figures``, section 16). A build from the
committed files, whose slice ECO runs every round with the script of
commit ec53a5a, was not made.
