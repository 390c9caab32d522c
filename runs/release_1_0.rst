Release 1.0: both levels with the release bars, on a build from a clean checkout
==================================================================================

This record gives the build and the runs from which release 1.0 is made:
how the build was made, the one fix that it needed on the way (shift-mode
hold at the top's APB inputs), the verdict of ``signoff run ... --release``
on both levels, each of the project's own checks, and what failed or went
unchecked. The build is the clone of the repository of record
``closure_pass5`` (a scratch folder under ``/var/cache``, outside the
repository), whose top was rebuilt from placement with the top's 320 ps
transition limit (commit 6c95543).

1 How the build was made
------------------------

Every stage was made by ``make`` in that clone from the committed files,
over three runs of ``make``, each resumed where the one before stopped:

- The slice, synthesis to detailed route, and its ECO, fill, layout and
  views (record ``closure_pass5``, section 5, commits a86fa40 to e8c611f
  for the stages' inputs). The ECO's later commits changed
  ``flow/eco.tcl``, which is an input of the slice's ECO stage, so its
  ECO was run again from the routed database at commit 91a4e67 in a
  second clone of this build: its ``final.odb`` and ``final.def`` came
  out byte for byte equal and its views with equal checksums (its GDS
  was not made there), and that slice folder, with its input stamps,
  replaced the clone's; ``make views`` then streamed the slice's GDS
  again. The shift step that commit 57acc8c adds (section 2) was then
  run on each of the slice's three ECO rounds at all three corners: the
  slice's worst shift-mode hold was 4.25 ps in round 1 and 11.32 ps after,
  so the step lists no endpoint at the slice and the ECO of 57acc8c takes
  the same steps there. The later ``make`` runs were given
  ``-o build/cmc_slice/final.odb`` so as not to run that ECO a third time.
- The top, synthesis to detailed route, at commit 6c95543 (placement
  repaired 1,205 slew violations with 2,076 buffers; global route setup
  +15.2 ps, hold +9.7 ps, no overflow; detailed route 0 violations).
- The top's ECO, fill, layout and views, at commit 57acc8c (``make views``,
  46 minutes).

No single ``make signoff`` was run from an empty build folder for this
release: the stages above are those that one would make, but the time and
memory of one uninterrupted run from nothing are not measured here.

2 Shift-mode hold at the top's APB inputs
-----------------------------------------

With the ECO as it stood from commit 7c93827 to 9e0e93e, the top's ECO ended in
three rounds at setup +1.6 ps and hold +6.8 ps by its own extraction, and
flat timing failed one of its six runs::

    FIGURE flat_hold_slack_shift_slow_ps     -1.3   top alone     -3.5
    FAIL flat timing in shift: hold -1.3 ps at slow

on ``apb_pwdata[25]`` into ``push_chunk[25]_reg/D``, where the input
delay of 0 ps at clk's mean arrival (465.6 ps early at the reference
register) met the APB flop's clock at 542.2 ps late, through the test
clock mux. Sign-off's ``slack`` check on that database (``--only slack``)
read +2.2 ps of hold in ``shift`` at SS, the top's final report (two
corners in one session) -3.5 ps.

The cause is in the flow's shift-mode hold repair (``flow/shift_hold.tcl``),
which reads the shift constraints over the functional ones: there every
port but ``scan_en`` keeps its functional delay and the APB flops stay on
``pclk``, so the APB inputs were never timed as shift mode times them, in
any stage. The ECO (commit 57acc8c) now times shift mode between each
round's extraction and its repair, in three sessions side by side, one a
corner, with the shift constraints alone, as sign-off does, and puts a
BUFx2 delay buffer at each endpoint under 3 ps whose functional setup
slack leaves room (``hold_shift_r*`` cells, listed as hold buffers). Round
1 of the rebuilt ECO::

    round 1 finds: setup_ps -25.1 hold_ps 1.0 shift_hold_ps 1.0 shift_alone_ps 0.4 slew 97 capacitance 0, clock changes 1
    shift hold: push_chunk[25]_reg/D (slow 0.42) gets 1 delay buffers, functional setup slack 4493.0 ps
    shift hold: push_chunk[19]_reg/D (slow 1.47) gets 1 delay buffers, functional setup slack 4490.3 ps
    shift hold: push_chunk[4]_reg/D (slow 2.68) gets 1 delay buffers, functional setup slack 4470.4 ps

and the ECO ended in three rounds again (round 3 found setup +3.8 ps,
hold +6.8 ps, shift alone +4.8 ps). The new step was first run on the old
round 3's database, where it read +1.17 ps at SS on ``push_chunk[25]``,
and its repair code on a copy of that round with the slack set to
-1.0 ps, where it put the buffers in and the route began (stopped there).
The step's first version crashed in ``get_property`` on paths that a
later timing query had left dangling; it now reads the worst slack
before it finds the paths.

=====================================================  ===========  ===========
Hold in ``shift`` at SS                                Before       After
=====================================================  ===========  ===========
Flat timing (both netlists, SPEF of each level)        -1.3 ps      +2.4 ps
Sign-off ``slack`` (the top with the slice's view)     +2.2 ps      +5.8 ps
The top's final report (slow and fast in one session)  -3.5 ps      +0.1 ps
The ECO's shift-alone step at SS                       +1.17 ps     +4.8 ps
=====================================================  ===========  ===========

The top's final report reads lower than the other two. A likely cause,
not traced, is that with both corners loaded the register that the
constraints take as clk's mean arrival (``at_mean_arrival``) is the one
nearest the mean at both corners, not at SS alone; sign-off, flat timing
and the new step time one corner a session.

Flat timing also failed before on a Tcl parse error: the passing end of
``flow/flat_timing.tcl`` printed an unterminated string (``puts "CHECK
PASS``), so a run with no miss failed (commit 9e0e93e). The check had
been seen to fail on negative slack (record ``closure_pass5``) but not yet
to pass.

3 Sign-off runs with the release bars
-------------------------------------

``--record`` and ``--release`` cannot be given together ("CI and releases
compare figures with the record; write it in a run of your own"). The
slice's figures still lay within 2% of its recorded run, so the slice
needed no new record. For the top, whose recorded run is that of record
``closure_pass4``, the checks whose figures moved with the layout were run
with ``--record`` (``--only placement,routing,power,slack,constrained,
exceptions,goals``, 24 minutes), which wrote 13 figures to
``runs/signoff.csv``: cell area 4,696.2 to 4,721.4 um2, setup +4.2 to
+6.1 ps, hold +3.9 to +5.1 ps, power 269.3 to 269.2 mW, wire length
612,698 to 612,910 um, and the rest unchanged (excepted endpoints 1,628,
as recorded; the closure_pass5 build's 1,644 did not recur). That run's
own verdict is FAIL, on ``goals``, whose bounds name bench figures that an
``--only`` run without the bench does not measure. The release runs then
compared every figure with that file.

The slice (commit 57acc8c, ``-j 4``, 41 min 9 s, largest process 15.7 GB,
beside the top's ECO)::

    SIGNOFF PASS cmc_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

setup +7.9 ps at SS, hold +11.3 ps at FF (+26.4 ps at SS), IR drop 0.70%,
power 64.6 mW, clock skew 32.5 ps, clock-pin slew 17.1 ps, utilization
51.3%, DRC 0 beyond the stock markers, mutants 93.3% and control 85.0%,
``record`` 32 of 32.

The top (commit 1529992, ``-j 4``, 1 h 27 min 23 s, largest process
13.9 GB; the machine's used memory peaked at 32.6 GB while the own checks
and ``make budgets`` ran beside it, with 1 MB of swap in use)::

    PASS  drc          3 of 3 items passed, 5067 s
    PASS  mutants      2 of 2 items passed, 4012 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS fairway_cmc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

setup +6.1 ps at SS; hold +7.8 ps at FF in ``func`` (+21.8 ps at SS), in
``shift`` +5.8 ps at SS, +8.8 ps at TT and +5.1 ps at FF; clock-pin slew
54.5 ps at TT (60), clock skew 48.3 ps, port skew 35.1 ps; IR drop 1.01%
(7.04 mV); power 269.2 mW; DRC 0 beyond the 244,781 markers of 17 rules
that stock blocks break too, on 336 of the die's 1,680 windows (sign-off
samples them); routing and LVS clean; coverage 99.8% of lines and 99.5%
of branches; mutants 26 of 30 (survivors 5, 17, 19, 20) and 18 of 20 in
control (survivors 92 and 108: mutant 91, a survivor of record
``top_mutants``, is now caught by the case ``relocation across
entries``); ``die_aspect`` 1.3989 (goal 1.39 to 1.41).

``lock`` reads N/A in the clone, which has no lock folder beside it; in
the repository's own checkout ``signoff run ... --only lock`` passes on
both levels (2 of 2 items each) at the same commit.

4 The project's own checks
--------------------------

Run on the same final databases and netlists with the commands of ``make
signoff``'s list (``make -o build/cmc_slice/final.odb TARGET``, 15 steps,
about 80 minutes, beside the top's record and release runs).

=======================  ====================================================  ======
Check                    Figures                                               Result
=======================  ====================================================  ======
Flat timing              setup +3.5 ps at SS in ``func`` and ``mbist``; hold   pass
                         +8.7 ps at FF in ``func``, +2.4 ps at SS and
                         +5.1 ps at FF in ``shift`` (6 of 6 runs)
Clock arrival            top mean 533.8 ps at SS (534.0 in ``shift``);         pass
                         slices -9.4 to +13.0 ps; SRAMs 65.9 to 84.9 ps ahead
Timing model             ``doc/timing_model_check.rst``, generated             pass
Scan flush, slice        16 chains, longest 524, no unknown capture            pass
Scan flush, top          72 chains with the slices', longest 524               pass
Four-state reset         no control output unknown                             pass
MBIST at gate level      2,616 cycles, 8 planted defects each on its own bit   pass
Utilization              slice 51.3% (65% at most)                             pass
Floorplans               slice; top channels 10.2 um west and east             pass
SLVT share               slice 10.3%, top 3.1%                                 pass
Hold buffers             slice 2.79% (3,293), top 0.61% (393)                  pass
SRAM path slack          186.3 ps in, 254.1 ps out                             pass
=======================  ====================================================  ======

All 15 steps passed (``15 passed, 0 failed``). The slice's scan flush,
utilization, SLVT, hold-buffer and SRAM figures equal those of record
``closure_pass5``, as its layout does.

5 Hand-off documents from this build
------------------------------------

- ``doc/pin_order.rst`` (``make pin-order``): 72 chains traced, longest
  524 flops, 40 fail bits; the top's chains now end on other flops than
  in record ``closure_pass4``, since the rebuilt top was stitched anew.
- ``doc/partition_budgets.rst`` (``make budgets``, commit 1529992 with
  the slice's SDC views, section 6), from flat timing of both levels.
- ``doc/timing_model_check.rst`` (``make model-check``, in the own
  checks), the top's Liberty views against flat timing.
- The layout pictures ``runs/fairway_cmc_final.png`` and
  ``runs/cmc_slice_final.png`` (``make layout-pictures``).

Two faults of the hand-off views were found while these were made, and
fixed after the release runs:

- ``make views`` built the top's set but not the slice's SDC views, so
  ``make budgets`` stopped on the missing ``cmc_slice_func.sdc`` (the
  slice folder of the clone came from ``make build/cmc_slice/views.sum``,
  which does not make them). ``make views`` now builds ``cmc_slice-views``
  too, and ``make budgets`` asks for the slice's SDC views (commit
  32beff4).
- The top's LEF abstract blocked M1 to Pad over the whole die, notch
  included: ``flow/final.tcl`` rewrote the obstructions (none above M7,
  the die less the notch below) in memory only and wrote the file as
  ``write_abstract_lef`` made it (commit 812f706 writes the rewrite).
  ``flow/final.tcl`` is an input of both levels' final stage, so that
  stage was run again on both levels at commit 812f706 (``make -o
  build/cmc_slice/final.odb views``, 15 minutes). The top's LEF now
  blocks M1 to M7 over the die less the notch (three rectangles each) and
  nothing above, with VDD and VSS on M8 and M9. Both levels'
  ``final.def`` and ``final.v``, every Liberty view and the slice's LEF
  came out equal by checksum; the slice's ``final.gds`` differs only in
  its header date (``strmcmp`` against the earlier copy of the second
  clone finds no difference); the top's GDS was not compared by layout,
  since its earlier copy was overwritten, and is streamed from the equal
  ``final.def``; the slice's SDC views differ only in the order of their
  ``set_timing_derate`` lines, which changes between two runs of the same
  session (sorted, the files are equal).

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
4fa5596 (36 minutes) and at commit 598378a, which names the release in
the README (36 minutes): 7 passed, 0 failed.

6 What failed or went unchecked
-------------------------------

- No single ``make signoff`` from an empty build folder was run for this
  release (section 1), so its time and peak memory on a fresh machine are
  not measured as one run. The largest, the top's sign-off run, peaked
  here at 32.6 GB of machine memory, and in record ``closure_pass5`` at
  44.4 GB of 47 GB with two Yosys proofs at once and no swap in use; a
  swap file made by hand is on this machine but was not needed by either.
- ``runs/signoff.csv`` holds the top's layout and timing figures from the
  ``--only ... --record`` run of this build and its bench, coverage and
  size figures from the recorded run of ``closure_pass4`` (same RTL), which
  the release run compared within 2%.
- The whole design's mutant survivors named in record ``top_mutants``
  stay listed misses without a proof, and slice mutant 3 likewise.
- Weaknesses of the flow that this build did not need to meet: the tree
  stage's first pass over-counts the SRAM chains' delay buffers (the ECO
  corrects the lead), and the ECO's clock-pin repair sizes a driver up to
  BUFx12f before it splits a net. The slice's SDC sets no design-wide
  transition limit (its Liberty limits hold at every cell input pin). The
  BUFx4-beside-the-pin trial of record ``closure_pass5`` (619 ps by the
  placement estimate) is still not understood.
- The views' limits of ``doc/integration.rst``, section 10.2: one
  extraction serves every SPEF corner, and the SRAMs have typical views
  only.
