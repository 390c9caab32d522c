=====================================
One make signoff on a fresh machine
=====================================

This record gives the run of ``make signoff SIGNOFF_FLAGS=--record`` at
commit 5353855 in a fresh clone with an empty build folder, on a machine
of the project's size that had just been set up, with no swap. It rebuilt
both levels from the RTL to GDS with the ECO stage, ran the sign-off
command on each level and the project's 15 own checks, and wrote
``runs/signoff.csv``.

1 The run
=========

The machine has 15 cores and 47.2 GB of memory (``free``: 50,675,220,480
bytes). ``swapon --show`` printed nothing and ``free`` showed no swap
before, during and after the run. Nothing was set up outside the
repository other than the clone itself: the installed tools and
``FLOW_HOME`` are the machine's own. The clone was made from the
repository at commit 5353855 into a scratch folder under ``/var/cache``,
with no ``build/`` folder, and the command was::

    make signoff SIGNOFF_FLAGS=--record

At that commit ``make signoff`` runs the flow and five streams in a
sub-make with three jobs (``Makefile``, section Sign-off): the slice's
sign-off run followed by the slice's own checks, beside the top's stages;
the top's sign-off run once every view is made and the slice's checks are
done, with nothing of the project beside it; and after it the top's
timing checks (flat timing, clock arrival, timing model) beside its other
checks (scan flush, four-state reset, MBIST at gate level, floorplan, SLVT
share, hold buffers). This is the first whole run of that order.

Beside the run, and outside it, the project's bench runs and equivalence
proofs were made in other clones, each at the lowest priority on three
cores (at most 2.0 GB, a Verilator build, in the memory log). The run
began at 03:13:00 UTC and ended at 10:43:36 UTC (7 h 31 min). The times of
its parts, from the logs and the streams' lines, are listed below.

==============================================  ===============  ========
Part                                            End (UTC)        Minutes
==============================================  ===============  ========
Slice synthesis (the top's ran beside it)       03:15:23         2
Slice floorplan, grid, scan swap, placement     03:23:52         9
Slice scan stitch and clock tree                03:28:06         4
Slice global route and repair                   03:34:49         7
Slice detailed route (8 threads)                04:51:53         77
Slice ECO, three rounds                         05:43:46         52
Slice fill, final layout, GDS and views         05:52:53         9
Top floorplan to global route                   06:05:16         12
Top detailed route (8 threads)                  06:59:23         54
Top ECO, three rounds                           07:48:41         49
Top fill, final layout, GDS and views           07:54:53         6
Slice sign-off run (beside the top's stages)    06:49:04         55
Slice own checks (6 steps)                      06:53:56         5
Top sign-off run                                09:42:23         107
Top timing checks (3 steps)                     10:43:36         61
Top other checks (6 steps, beside them)         10:10:56         28
==============================================  ===============  ========

The top's floorplan stage waited for the slice's views, as the flow
orders it. Most stages took longer than in record ``signoff_from_empty``
(slice detailed route 77 against 64 minutes, slice sign-off run 55
against 39), on another machine of the same size and with the jobs above
beside it. The two causes were not separated. No stage was retried.

2 Memory
========

A watcher outside the repository read ``free`` and the three largest
processes every 15 s. The peaks of each part were as follows.

==============================================  =========  ========================================
Part                                            Peak (GB)  Largest processes (GB)
==============================================  =========  ========================================
Slice detailed route                            26.8       route 23.9, a bench build 2.0
Slice ECO                                       29.5       route of the ECO 27.3
Top detailed route beside the slice's sign-off  44.1       route 19.7, sign-off 14.9, its timing
run                                                        tool 5.7, DRC windows 0.4 each
Top sign-off run, alone                         39.8       two Yosys proofs 12.8 and 9.8, its
                                                           timing tool 8.9
Top's own checks                                5.3        flat timing 2.7, simulation 1.8
==============================================  =========  ========================================

The machine's used memory therefore peaked at 44.1 GB of 47.2 GB, at
06:24:54, with no swap, and ``dmesg`` shows no process stopped by the
out-of-memory killer.

3 Verdicts
==========

::

    SIGNOFF PASS cmc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fairway_cmc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``record`` reads N/A where the run writes ``runs/signoff.csv``, and
``lock`` where no lock folder stands beside the clone. The
``runs/signoff.csv`` that the run wrote is byte for byte equal to the
committed one, which record ``signoff_from_empty`` wrote at commit
610811d. The main figures are listed below with those of release 1.0.

=====================================  ===============  ===============
Figure                                 This run         Release 1.0
=====================================  ===============  ===============
Slice setup at SS, ``func``            +7.9 ps          +7.9 ps
Slice hold at FF, ``func``             +11.3 ps         +11.3 ps
Slice IR drop                          0.70%            0.70%
Slice power                            64.6 mW          64.6 mW
Slice mutants, all and control         96.7%, 95.0%     93.3%, 85.0%
Top setup at SS, ``func``              +6.1 ps          +6.1 ps
Top hold at FF, ``func``               +7.8 ps          +7.8 ps
Top hold in ``shift``, SS and FF       +5.8, +5.1 ps    +5.8, +5.1 ps
Top IR drop                            1.01%            1.01%
Top power                              269.2 mW         269.2 mW
Top DRC beyond stock rules             0                0
Top mutants, all and control           86.7%, 90.0%     86.7%, 90.0%
``die_aspect``                         1.3989           1.3989
=====================================  ===============  ===============

The slice's mutant figures count the extra bench as well; the release
bars count the design's own bench alone. The slice's control figure rose
from 90.0% in record ``signoff_from_empty`` because ``test=workload`` now
catches mutant 109 (record ``slice_survivors``).

4 The project's own checks
==========================

The slice's six steps passed with the figures of record ``release_1_0``
(section 4), as listed below.

=======================  ====================================================  ======
Check                    Figures                                               Result
=======================  ====================================================  ======
Scan flush, slice        16 chains, longest 524, no unknown capture            pass
Utilization              51.3% (65% at most)                                   pass
Floorplan                narrowest macro channel 6.0 um                        pass
SLVT share               10.3%                                                 pass
Hold buffers             2.79% (3,293)                                         pass
SRAM path slack          186.3 ps in, 254.1 ps out                             pass
=======================  ====================================================  ======

The top's nine steps passed, the timing checks in one stream and the
others beside them, with the figures of record ``release_1_0``
(section 4), as listed below. The last line of ``make signoff`` was::

    17 passed, 0 failed, 0 not run, in 450 min

=======================  ====================================================  ======
Check                    Figures                                               Result
=======================  ====================================================  ======
Flat timing              setup +3.5 ps at SS in ``func`` and ``mbist``; hold   pass
                         +8.7 ps at FF in ``func``, +2.4 ps at SS and
                         +5.1 ps at FF in ``shift`` (6 of 6 runs)
Clock arrival            top mean 533.8 ps at SS (534.0 in ``shift``);         pass
                         slices -9.4 to +13.0 ps; SRAMs 65.9 to 84.9 ps
                         ahead at SS
Timing model             ``doc/timing_model_check.rst`` written again; the     pass
                         SHA-256 sums of its inputs (both levels'
                         ``final.def``, the top's Liberty views) equal
                         those of the committed copy, only their dates
                         changed
Scan flush, top          72 chains with the slices', longest 524 (top 509),    pass
                         no unknown capture
Four-state reset         no control output unknown                             pass
MBIST at gate level      2,616 cycles, 8 planted defects each on its own bit   pass
Floorplan                channels 10.2 um west and east                        pass
SLVT share               3.1%                                                  pass
Hold buffers             0.61% (393)                                           pass
=======================  ====================================================  ======

5 The build against release 1.0
================================

The release build and the build of record ``signoff_from_empty`` were on
another machine and could not be compared file by file. This run's final
timing reports, one corner a session, read the same figures as the
final stage that commit 4094239 ran again on that record's build
(record ``signoff_from_empty``, section 5)::

    fairway_cmc  func   setup +3.8 ps at SS   hold +6.9 ps at FF
    fairway_cmc  shift  hold  +4.8 ps at SS   +5.1 ps at FF
    cmc_slice    func   setup +7.9 ps at SS   hold +11.3 ps at FF

The layout pictures of both levels, drawn from this build's final GDS
with ``flow/layout_picture.py``, are byte for byte equal to the committed
``runs/cmc_slice_final.png`` and ``runs/fairway_cmc_final.png`` of
release 1.0, and ``runs/signoff.csv`` is equal too (section 3), so the
release's layouts and figures are reproduced from the committed files on
this machine.

The timing model check of this run wrote ``doc/timing_model_check.rst``
again with the same SHA-256 sums of both levels' ``final.def`` and of the
top's Liberty views as the committed copy, which was written on the build
of record ``signoff_from_empty``, itself equal to the release build.

The SHA-256 sums of this build's final files, for a later run to compare
with, are listed below (first 16 digits).

=====================  ==================  ==================
File                   ``cmc_slice``       ``fairway_cmc``
=====================  ==================  ==================
``final.def``          bec789ffc4c55b0d    e43cb2038f88bb42
``final.v``            94a2b96a7f71647d    055fb40f1f638912
``final.odb``          390ef85fd2a11971    efde1a9387678896
=====================  ==================  ==================

6 What was not run or stays open
================================

- The run was made with ``--record``, not with the release bars, since
  the two cannot be given together. The release bars were applied to the
  release build's layouts in record ``release_1_0``; this run's figures
  equal them, but ``--release`` was not run on this build.
- The commits after 5353855 change the bench's bars in ``test=workload``
  (record ``bench_figures``), add the equivalence proofs of the mutant
  survivors (record ``mutant_proofs``) and change documents. The bench at
  the later commit passed at both levels with ``signoff run ... --only
  lock,design,bench`` (record ``bench_figures``), but the gate-level
  simulations, coverage and mutants of the sign-off runs were not run with
  its bars.
- Jobs of the project ran beside the run (section 1), so the stage times
  are not those of an otherwise idle machine.
- The open items of record ``release_1_0`` (section 6) stand, with the
  mutant survivors now as record ``mutant_proofs`` gives them.
