==========================================
Layout of the repaired RTL, both levels
==========================================

1 Build
=======

Both levels were laid out from synthesis with the RTL of commit 0e5920e
(the top's response arbiter of commit f987910 included) in one build
folder. The slice ran in one ``make cmc_slice-views``. Its ECO stage was
finished by hand with the step that commit 60c022b adds (section 3), and
``make signoff SIGNOFF_FLAGS=--record`` at commit 60c022b then ran the
slice's sign-off and own checks beside the top's flow, which it rebuilt
from its floorplan on the slice's new views. Times are at SS in ``func``
unless named, hold at FF.

2 Slice
=======

The table gives the slice at each stage.

=================================  ====================
Stage                              Figure
=================================  ====================
Synthesis                          62,145 cells, 8,513 flip-flops, 16.6% SLVT
Place                              -39.3 ps, TNS -2,539 ps
Clock tree                         +31.2 ps, hold +10.0 ps
Global route, repaired             +13.1 ps, hold +10.1 ps, no overflow
Detailed route                     0 markers, 1 h 1 min
Routed, extracted (ECO round 1)    +5.6 ps, hold +5.8 ps, 78 slew misses
ECO round 2, after route again     +6.6 ps, hold +9.9 ps, nothing to repair
Final, sign-off                    +6.6 ps, hold +9.9 ps
=================================  ====================

The slice's sign-off run gave **SIGNOFF FAIL cmc_slice**: 28 checks pass
(bench, coverage, mutants, faults 4 of 4, gatesim, equivalence, LVS, DRC,
routing, slack, electrical and the rest) and ``ir`` fails. The static drop
on VDD is 1.44% (10.1 mV) against 1.0%, at ``clkbuf_7_3__f_clk`` (26.8,
49.4 um); VSS reads 0.70%.

::

  FAIL  ir           1 of 2 items passed, 1559 s
          fail drop/VDD: 1.4431 % (at most 1), 10.1 mV at clkbuf_7_3__f_clk (26.784, 49.41)

The lowest node voltages all lie on the row at y = 49.41 um, which sits in
the 6 um channel between the write-buffer macro and the chunk-buffer macro.
The core grid's M5 straps stop below that channel and the macro grid's
straps cover only the rows above it, so the row's M2 rail reaches M5 only
at x = 6.3 and 49.5 um, and two clock-tree buffers sit near the middle of
that 43 um span (read from the final database's special wires). The total
power is 64.6 mW, as in release 1.0, so the drop comes from where the
clock tree put its buffers on an existing weak row. The mend belongs in
the slice's PDN stage, which means a new slice layout, and it was not made
here. The item is listed in ``signoff/pending``.

All six of the slice's own checks pass on this layout, as listed below.

=========================  ===============================================
Check                      Figure
=========================  ===============================================
``check-scan-flush``       16 chains, longest 533, no unknown capture
``check-utilization``      51.8% (8,759 um2 of cells)
``check-floorplan``        macro channels 6.0 um at the narrowest
``check-vt-share``         SLVT 9.8% of 65,631 cells
``check-hold-buffers``     3,207 buffers, 2.67% of cell area
``check-sram-slack``       +241.2 ps into and +324.7 ps out of the SRAMs
=========================  ===============================================

The picture ``runs/cmc_slice_repaired_final.png`` is drawn from this
layout's GDS by ``flow/layout_picture.py``.

3 ECO route with markers
========================

The first ECO round repaired the 78 slew misses (23 cells added, resized
or moved, 46 nets rerouted). Its detailed route stopped on a pin without
access point (``entry_tag[235]_reg/SE``) and again on
``entry_line[132]_reg/SE``, and each time the script freed that net and
ran the route again in the same session. The third attempt began with the
second's wires in place and ended with 444 markers, 217 of them shorts,
all on the rerouted nets and their neighbours, unchanged from the fifth
iteration to the last. Round 2 found no timing to repair and kept that
database, and the slice's first sign-off run was stopped once the markers
were seen.

Commit 60c022b adds a step to the ECO stage. A round whose route leaves
markers is routed again in a session of its own, which reads the round's
database, frees every signal net that a marker names and routes them
again, and the ECO stops if a marker is left. On this slice it freed 261
nets and ended with no marker, and all 1,268 clock nets that it did not
touch kept their wiring. The extraction of round 2 then read +6.6 ps and
hold +9.9 ps with no slew miss. The step ran by hand here, followed by
round 2, fill and the final views, since ``make`` would have run the whole
ECO stage again for the changed script. A build from the committed files
runs it inside the stage.

4 Top
=====

The top was rebuilt from its floorplan on the slice's final views.

=================================  ===============================
Stage                              Figure
=================================  ===============================
Place                              -62.3 ps, TNS -1,031 ps
Clock tree                         +20.1 ps, hold +5.2 ps
Global route, repaired             -13.9 ps, TNS -39 ps, hold +8.1 ps, no overflow
Detailed route                     0 markers
Routed, extracted (ECO round 1)    -51.0 ps, TNS -2,320 ps, 263 slew misses
ECO round 2, extracted             -57.3 ps, TNS -631 ps, hold +6.4 ps
=================================  ===============================

Every worst path of round 2 ends at a ``host_rsp_data`` output. The worst
one, from the round's extraction:

::

   573.2  573.2   clock network delay (propagated)
    77.7  651.0 ^ u_response.second_copy[0][7]_reg/QN (SDFHx1_ASAP7_75t_L)
    53.2  728.9 v place4077/Y (BUFx10_ASAP7_75t_L)          fanout 15
    74.0  802.9 v wire9546/Y (BUFx16f_ASAP7_75t_R)          fanout 42
   138.6  941.5 v place4075/Y (BUFx16f_ASAP7_75t_SL)
   ...
    61.0 1290.8 v output8424/Y (BUFx2_ASAP7_75t_SL)
         1291.3 v host_rsp_data[429] (out)
   -57.3   slack (VIOLATED)

The path starts at ``second_copy[0]``, and the synthesized netlist holds
no other copy. The RTL keeps four copies of each select, one for every
64-bit group of either half, with ``keep`` on their ``always_ff`` block,
but Yosys's ``opt_merge`` folded the four into one flop, whose buffer tree
then spans all 512 data gates of ``host_rsp_data``. At global route the
outputs read -13.9 ps, and routed, the tree's long wires cost about 40 ps
more. The ECO's sizing and load splitting cannot win that back, and its
third round read -64.7 ps, so the top's ECO stage was stopped there and
the top was not signed off.

5 Mends after this layout
=========================

Two mends are committed after this layout, and neither level has been
laid out again with them.

The slice's PDN stage cuts the rows one row height further from the
macros in y (commit d2f8e10), so that no placeable row's rail lies beside
a macro grid's halo. The stage now fails when a point of a placeable
row's M2 rail lies more than two strap pitches (10.8 um) from a via to M3
(commit e8c89b2). With the new rows the worst point lies 5.4 um from a
via. With the rows of this layout the stage fails and names the two rails
of the channel:

::

  rail reach: VDD rail at y 49.410 um, x 27.92 um lies 21.6 um from a via to M3
  rail reach: VSS rail at y 51.300 um, x 19.63 um lies 13.5 um from a via to M3

The slice was placed with the new rows in a build folder of its own
(setup +21.3 ps after placement, against -39.3 ps here, with one row
fewer beside the top and bottom edge of each macro). Its static drop has not been measured.

Synthesis now keeps a flop that drives a kept wire, and each copy of the
response select drives a kept wire of its own (commit 367fd55). The top
then has all four copies (4,765 flip-flops, 40 more than here, since
``out_first`` and ``out_second`` fold into a copy). The bench passes on
it. The top was rebuilt in a build folder of its own on this slice's final
views. Its setup after placement was +13.3 ps against -62.3 ps here,
+20.2 ps after the clock tree and -4.8 ps (TNS -12 ps) after repair at
global route, with no overflow. Routed and extracted, before the ECO's
first repair, it read -45.7 ps with 195 slew misses, again on
``host_rsp_data`` outputs, and the trial was stopped there to free the
machine for the slice. The worst path now runs from
``g_copy[3].first_select[9]`` through one buffer of fanout 46 (62.8 fF),
whose far load sees 230.5 ps, and then through the OR tree and two
buffers across the spine to the pin:

::

   72.7  635.8 ^ u_response.g_copy[3].first_select[9]_reg/QN
   37.3  703.9 v place4188/Y (BUFx6f_ASAP7_75t_L)         fanout 46
  230.5  934.4 v _38926_/Y (AO22x1_ASAP7_75t_R)
   92.8 1088.9 v _38932_/Y (OR3x2_ASAP7_75t_R)
   ...
   66.2 1253.4 v output8169/Y (BUFx2_ASAP7_75t_L)
  -45.7   slack (VIOLATED)

The copies help after placement but not yet once routed. Whether the
ECO's slew repair closes the rest was not seen. The next steps are to
read this path's placement (the select copies against the data gates and
the output pins of their group) and the ECO's result on it.

The whole design's function checks ran on commit 367fd55 (``signoff run
signoff/fairway_cmc.toml --only lock,design,bench,coverage,mutants``):
all five pass, with 26 of 30 mutants caught over all modules (survivors
5, 19, 20 and 30, which ``make mutant-proofs`` proves equivalent) and 18
of 20 in control logic (survivors 92 and 102).

6 Not done
==========

Neither level is signed off at the repaired RTL. The slice and the top
are to be laid out again from synthesis with the two mends, then signed
off with their own checks, flat timing and ``make budgets`` (the top's
share behind ``rsp_valid`` and ``rsp_last``), which were not run here.
