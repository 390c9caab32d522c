Back end on the placeholder slice
=================================

The back-end stages (scan stitch, clock tree, routing, final views) were
first run with ``make cmc_slice-views`` on the port-complete placeholder of
the slice RTL (about 12,000 cells, 2,294 flip-flops, the ten SRAMs of the
real slice, core 142.5 x 136.1 um). Slack is at SS for setup and FF for
hold in the ``func`` mode, with 5% OCV. The final figures are from the
extracted parasitics of the routed database.

1 Results
---------

The stages gave the figures below. Hold after the clock tree and at global
route is read with the repair's own estimate, which the extraction then
made 3 to 5 ps worse.

==================================  ========  ========  =========  ========  =====
Stage                               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC
==================================  ========  ========  =========  ========  =====
Clock tree, after repair            20.1      0         8.8        --        --
Global route, before repair         11.8      0         -24.8      0         --
Global route, after repair          11.8      0         5.9        0         --
Detailed route                      --        --        --         --        0
Final, extracted, SS / FF           45.7      0         2.7        --        --
``shift``, extracted, SS / FF       3,303     0         1.4        --        --
==================================  ========  ========  =========  ========  =====

The design area after filler was 7,737 um2 (40%, macros and taps
included). Detailed routing took 14 to 22 minutes with 4 threads and peaked
at 12 GB, most of it in the first two rounds. The stream to GDS kept every
via (2.07 million V1 shapes) and left the four fakeram cells empty, as the
kit ships no layout for them.

2 Decisions
-----------

The run fixed four things in the scripts:

- Detailed routing failed on ``-bottom_routing_layer`` (DRT-0509), which
  the router no longer takes. The layers come from ``set_routing_layers``.
- The test inputs are constant in ``func``, so the first electrical repair
  left ``scan_en`` as one net of 2,295 pins. Their case analysis is lifted
  for ``repair_design`` only.
- KLayout reads every LEF in the DEF's folder, and the first stream failed
  on a duplicate ``cmc_slice`` macro from the abstract written there. The
  abstract is written to the views folder.
- Hold at FF came out 2.7 ps after extraction against the 10 ps margin of
  the repair, so the slice's repair at global route keeps 15 ps.

3 Not run
---------

Sign-off was not run on this database, and the scan shift simulation and
the MBIST run were not either.
