One make signoff from an empty build folder
===========================================

This record gives the run of ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of the repository with an empty build folder, at commit
610811d, which rebuilt both levels from the RTL to GDS with the ECO stage,
ran the sign-off command on each level and the project's 15 own checks,
and wrote ``runs/signoff.csv``. It also gives the trace of the top's
final timing report in ``shift``, which read hold lower than sign-off.

1 The run
---------

The clone was made from the repository at commit 610811d into a scratch
folder under ``/var/cache`` (outside the repository), with no ``build/``
folder, and the command was::

    /usr/bin/time -v make signoff SIGNOFF_FLAGS=--record

``make signoff`` at that commit runs the flow and four streams in a
sub-make with three jobs (``Makefile``, section Sign-off): the flow, the
slice's sign-off run followed by the slice's own checks, the top's
sign-off run once the top's GDS was streamed (the top's Liberty and SDC
views ran beside its first two minutes), and the top's views followed by
the top's own checks. No stage of either level was taken
from an earlier build. The run began at 18:07:41 UTC and ended at
23:09:36 UTC (5 h 2 min). The times of its parts, from the logs:

==============================================  ===============  ========
Part                                            End (UTC)        Minutes
==============================================  ===============  ========
Slice synthesis (the top's ran beside it)       18:09:51         2
Slice floorplan, grid, scan swap, placement     18:16:57         7
Slice scan stitch and clock tree                18:20:20         3
Slice global route and repair                   18:25:35         5
Slice detailed route (8 threads)                19:29:32         64
Slice ECO, three rounds                         20:08:43         39
Slice fill, final layout, GDS and views         20:15:31         7
Top floorplan to global route                   20:22:49         7
Top detailed route (8 threads)                  21:00:57         38
Top ECO, three rounds                           21:38:18         37
Top fill, final layout, GDS and views           21:43:00         5
Slice sign-off run (beside the top's stages)    20:54:21         39
Slice own checks (6 steps)                      20:57:20         3
Top sign-off run                                23:09:36         88
Top own checks (9 steps, beside the top's run)  22:52:53         70
==============================================  ===============  ========

Memory, from ``free`` and the five largest processes every 15 s
(a watcher outside the repository): the machine has 47.2 GB; a 32 GB
swap file made by hand was on, and at most 1 MB of it was used, so the
run did not rely on it. The largest single process was 28.0 GB
(``/usr/bin/time``, maximum resident set size). The peaks:

- 42.1 GB at 20:36:57, the top's detailed route (21.2 GB) beside the
  slice's sign-off run (up to 16 GB).
- 46.2 GB at 21:52:05, the top's sign-off run with two Yosys proofs at
  once (12.6 and 11.2 GB) and its other tools (about 19 GB), beside the
  flat timing check (2.8 GB): 43.4 GB without the check.
- From 18:26 to 19:00 a CI run (``.ci/run`` of commit fb5d0cb, in
  another clone) ran beside the slice's detailed route and took the
  machine to 46.7 GB with two proofs of its own; the make run's own
  process then was the detailed route, at most 24 GB.

Since the top's sign-off run alone came within 4 GB of the machine's
memory, ``make signoff`` now starts it once every view is made and the
slice's checks are done, and runs the top's own checks after it, so that
nothing of the project runs beside it (commit cb9b904). The run of this
record had the top's own checks beside it; the order does not change a
result.

2 Verdicts
----------

::

    SIGNOFF PASS cmc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fairway_cmc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``record`` reads N/A where the run writes ``runs/signoff.csv`` (``--record``
compares nothing), and ``lock`` where no lock folder stands beside the
clone. The figures of both levels equal those of the release 1.0 runs
(record ``release_1_0``), which were made with the release bars, except
those that the release bars count differently or that come from a draw:

=====================================  ===============  ===============
Figure                                 This run         Release 1.0
=====================================  ===============  ===============
Slice setup at SS, ``func``            +7.9 ps          +7.9 ps
Slice hold at FF, ``func``             +11.3 ps         +11.3 ps
Slice IR drop                          0.70%            0.70%
Slice power                            64.6 mW          64.6 mW
Slice coverage, lines and branches     99.9%, 99.6%     99.7%, 99.4%
Slice mutants, all and control         96.7%, 90.0%     93.3%, 85.0%
Top setup at SS, ``func``              +6.1 ps          +6.1 ps
Top hold at FF, ``func``               +7.8 ps          +7.8 ps
Top hold in ``shift``, SS and FF       +5.8, +5.1 ps    +5.8, +5.1 ps
Top IR drop                            1.01%            1.01%
Top power                              269.2 mW         269.2 mW
Top DRC beyond stock rules             0                0
Top coverage, lines and branches       99.8%, 99.5%     99.8%, 99.5%
Top mutants, all and control           86.7%, 90.0%     86.7%, 90.0%
``die_aspect``                         1.3989           1.3989
=====================================  ===============  ===============

The slice's coverage and mutant figures differ because the release bars
count the design's own bench alone (record ``release_1_0``, section 3);
of the 143 figures of the slice's report, the other 138 are equal but
for ``rtl_simulation_s``, a run time.

3 The project's own checks
--------------------------

All 15 steps passed, 6 of the slice and 9 of the top, with the same
figures as in record ``release_1_0``, section 4. The last line of
``make signoff`` was::

    17 passed, 0 failed, 0 not run, in 301 min

=======================  ====================================================  ======
Check                    Figures                                               Result
=======================  ====================================================  ======
Flat timing              setup +3.5 ps at SS in ``func`` and ``mbist``; hold   pass
                         +8.7 ps at FF in ``func``, +2.4 ps at SS and
                         +5.1 ps at FF in ``shift`` (6 of 6 runs)
Clock arrival            top mean 533.8 ps at SS (534.0 in ``shift``);         pass
                         slices -9.4 to +13.0 ps; SRAMs 65.9 to 84.9 ps
                         ahead at SS
Timing model             ``doc/timing_model_check.rst`` written again with     pass
                         equal checksums of its inputs (only their dates
                         changed)
Scan flush, slice        16 chains, longest 524, no unknown capture            pass
Scan flush, top          72 chains with the slices', longest 524 (top 509)     pass
Four-state reset         no control output unknown                             pass
MBIST at gate level      2,616 cycles, 8 planted defects each on its own bit   pass
Utilization              slice 51.3% (65% at most)                             pass
Floorplans               slice; top channels 10.2 um west and east             pass
SLVT share               slice 10.3%, top 3.1%                                 pass
Hold buffers             slice 2.79% (3,293), top 0.61% (393)                  pass
SRAM path slack          186.3 ps in, 254.1 ps out                             pass
=======================  ====================================================  ======

4 The build against release 1.0
-------------------------------

Every stage's database and file was compared with those of the release
build (``cmp``) as the run went:

- Equal byte for byte, at both levels: ``synth.v``, ``placed.odb``,
  ``cts.odb``, ``grt.odb``, ``routed.odb``, each ECO round's database,
  ``final.odb``, ``final.def``, ``final.v``, ``fill.rpt``,
  ``hold_buffers.txt``, the LEF abstracts, all five Liberty views a
  level and the ``.clock`` files.
- The SPEF of each corner differs in its ``*DATE`` line only.
- The GDS of both levels differ in the dates of their library and
  structure records only (1,008 bytes in the slice's, 1,200 in the
  top's); ``strmcmp`` finds no difference in either (exit 0).
- ``eco_timing.rpt`` differs in its times and, at the slice, in the
  ``shift_alone_ps`` field, which the release build's slice ECO, run
  before the shift step was added, did not print.

- ``make layout-pictures`` on this build made ``runs/cmc_slice_final.png``
  and ``runs/fairway_cmc_final.png`` byte for byte equal to the
  committed pictures.

So ``make signoff`` from the committed files rebuilds the release's
layouts, netlists and views exactly, at a fixed thread count (4, and 8
in detailed routing).

5 The top's final report in shift
---------------------------------

Record ``release_1_0`` (section 2) lists the top's final report, whose
timing session loaded the slow and the fast corner together, at +0.1 ps
of hold in ``shift`` at SS, against +5.8 ps from sign-off's ``slack`` check,
and left the cause untraced. The report's session was run again on the
release build's top with the slow corner alone (a scratch copy of
``flow/final.tcl`` with one corner, outside the repository): the worst
path is the same, ``apb_pwdata[24]`` into ``push_chunk[24]_reg/D``, with
the same data path (95.2 ps from the input delay to the D pin) and the
same capture clock (542.0 ps), and only the input delay's reference
differs::

    slow and fast loaded    463.3  clock network delay (propagated)   slack 0.1 ps
    slow alone              468.0  clock network delay (propagated)   slack 4.8 ps

The input delay counts from the register at clk's mean arrival
(``at_mean_arrival`` of the sign-off command's SDC helper, which adds a
``-reference_pin``). With both corners loaded it chose
``host_open_reg/CLK``; with the slow corner alone, as sign-off and flat
timing time each corner, ``cfg_data[16]_reg/CLK``, 4.7 ps later at SS.
The SDC views of each mode, written by the same session, carried the
first pin.

The timing session of ``flow/final.tcl`` now runs one corner a session,
and the SDC of each mode is written from the slow session (commit
fb5d0cb, after the run of this record, whose final report and SDC views
are therefore still those of the two-corner session). On the release
build, run so into a scratch folder, it gave hold +4.8 ps at SS and
+5.1 ps at FF in the top's ``shift``, and +11.3 ps at FF in the slice's
``func`` (sign-off: +11.3 ps), and the ``shift`` SDC names
``cfg_data[16]_reg/CLK``. The port budgets (``make budgets``) read only
the delay values, which did not change. Flat timing's ``top alone``
column reads the final report, so it gave +0.1 ps there in this run.

After the run, the clone was brought to commit 4094239 and ``make views``
was run on its build (17 minutes): the final stage of both levels ran
again, since ``flow/final.tcl`` is one of its inputs. Both levels'
``final.def``, ``final.v``, LEF, Liberty views and ``.clock`` files came
out byte for byte equal, the SPEF equal but for the ``*DATE`` line, and
the GDS equal by ``strmcmp``. The new final reports read, one corner a
session::

    fairway_cmc  func   setup +3.8 ps at SS   hold +6.9 ps at FF
    fairway_cmc  shift  hold  +4.8 ps at SS   +5.1 ps at FF
    cmc_slice    func   setup +7.9 ps at SS   hold +11.3 ps at FF

and all 7,286 input and output delays of the top's ``shift`` SDC count
from ``cfg_data[16]_reg/CLK``. Flat timing and the sign-off runs were not
run again there.

6 What was not run or stays open
--------------------------------

- The run was made with ``--record``, not with the release bars, since
  the two cannot be given together; the release bars were applied to the
  same layouts in record ``release_1_0``.
- The run's commit is 610811d. The later commits change the order of the
  streams (commit cb9b904) and the final timing session (commit fb5d0cb,
  an input of both levels' final stage, whose rerun on this build is in
  section 5); neither was run as one whole ``make signoff``.
- The swap file was on during the run (at most 1 MB used); a machine
  without one was not tried.
- The open items of record ``release_1_0`` (section 6) stand: mutant
  survivors without proof, the top's DRC sampled on 336 of 1,680 windows,
  one extraction for all SPEF corners, typical-only SRAM views.
