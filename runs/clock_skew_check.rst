Clock skew across both levels and the timing model check
========================================================

The clock skew check (``make clock-skew``) and the timing model check
(``make model-check``) were run on the databases of the frozen RTL (record
``frozen_rtl_signoff``), through a build folder of links to their final
netlists, DEFs, SPEF and Liberty views, with the make options ``-o`` on the
final DEFs and views so that nothing was rebuilt:

.. code-block:: text

   make BUILD=<links> -o <links>/fairway_cmc/final.def -o <links>/cmc_slice/final.def clock-skew
   make BUILD=<links> -o ... -o <links>/fairway_cmc/views/fairway_cmc_slow.lib \
        -o <links>/fairway_cmc/views/fairway_cmc_fast.lib model-check

Each clock skew run took about 4 minutes and 4.1 GB in sta, and each flat
run of the model check about 4 minutes. The top of that build
was given its clock tree before the balance to the slice's mean register
latency: its register tree was delayed until the slices' clock pins led
it by the slice view's ``max_clock_tree_path`` (380.6 ps at SS), the
latest slice register.

1 Clock arrival
---------------

All six runs (three modes, two corners) fail, as they should on this build.
The lines of the ``func`` run at SS are these:

.. code-block:: text

   FAIL clock_u_slice0_offset_func_slow_ps     -78.3, limit 25 ps either way
   FAIL clock_u_slice1_offset_func_slow_ps     -51.9, limit 25 ps either way
   FAIL clock_u_slice2_offset_func_slow_ps     -55.3, limit 25 ps either way
   FAIL clock_u_slice3_offset_func_slow_ps     -73.5, limit 25 ps either way
   FAIL clock_top_mean_func_slow_ps            617.9, limit 550 ps at most
   CHECK FAIL

The figures of ``func`` are compared with the targets of the design plan,
section 11, below. Times are the late arrival of the rising ``clk`` edge in
ps. ``mbist`` gives the same figures, and ``shift`` puts the top's mean 3 ps
later, because the APB flip-flops join ``clk`` there.

===========================================  ===============  ===============  ==============
Figure                                       SS               FF               Target
===========================================  ===============  ===============  ==============
Top registers, mean (min to max)             617.9 (600-646)  368.8 (353-394)  550 at SS
Slice registers, mean, slices 0 to 3         540, 566, 563,   333, 349, 352,
                                             544              338
Slice mean less top mean, slices 0 to 3      -78, -52, -55,   -36, -19, -17,   -25 to +25
                                             -74              -31
Slice clock pin, slices 0 to 3               177, 203, 200,   99, 116, 118,
                                             182              104
Slice insertion, pin to register mean        362.8            234.1
SRAM ahead of its slice's register mean      69 to 95         48 to 68         50 to 100 at SS
===========================================  ===============  ===============  ==============

The offset of each slice splits exactly into three terms, because the
tree step set the slice pins to lead the mean of the top's registers by
380.6 ps (target 207.1 ps against a mean of 587.7 ps, placement
parasitics). The terms are listed below in ps at SS.

======================================  =======  =======  =======  =======
Term                                    Slice 0  Slice 1  Slice 2  Slice 3
======================================  =======  =======  =======  =======
Routed pin less the tree step's target  -30.3    -3.8     -7.3     -25.6
Slice insertion less 380.6              -17.8    -17.8    -17.8    -17.8
Balanced mean less routed top mean      -30.2    -30.2    -30.2    -30.2
Offset                                  -78.3    -51.9    -55.3    -73.5
======================================  =======  =======  =======  =======

The slice's own insertion from its pin to its register mean is 362.8 ps,
17.8 ps less than the latest register that the tree was balanced to. The
mean that the tree step balanced also counts the 317 ``pclk`` flip-flops of
the APB block, whose clock arrives near 200 ps, so it lies about
317 / 4,096 x (620 - 200) = 32 ps below the mean of the ``clk`` registers.
That is nearly all of the third term (an estimate, since the tree step
wrote no ``clk`` mean of its own). ``flow/cts.tcl`` still counts them. The
pins came 4 to 30 ps earlier after routing than the tree step aimed for.
Slices 1 and 2 (placed MX and MY) get their clock 18 to 27 ps after slices
0 and 3, which is why their offset is smaller.

Flat timing reported the top's registers about 150 ps after the slices'
(627 against 479 ps on the worst setup path). That figure sets the late
arrival of one top register against the early arrival of one slice
register. About 70 ps of it is the 5% derate on both latencies, which no
reconvergence credit takes back because the top's register tree and the
chains to the slices part at the clock port (the design plan, section 11,
now states this). The difference of the means, on the same late arrival,
is 52 to 78 ps.

To meet the top latency target of 550 ps with the slice insertion of
363 ps, the slice pins must be reached by about 187 ps at SS, where the
chains now reach them at 177 to 203 ps, and the top's own tree after its
root delay must be no slower than it is now.

2 Timing model check
--------------------

The top's Liberty views of this build were timed as a black box with the
top's ``func`` constraints and the clock propagated, and compared with flat
timing of both levels with SPEF, at SS and FF. The generated table is
``doc/timing_model_check.rst``. Once the flat budget reference is taken
out, 19 of the 58 timed rows agree within 10 ps. The others fall into four
causes, as listed below.

================  ====  ==========================  =================================
Cause             Rows  Largest remainder (ps)      Interfaces
================  ====  ==========================  =================================
derate            27    51.0 (DRAM 1 inputs, SS)    every input, both checks
clock port        6     17.2 (DRAM 3 outputs, SS)   output setup at SS
one arc           4     76.8 (host outputs, SS)     output hold at SS and FF
latency ignored   2     556.9 (resets, SS)          ``rst_n``, ``presetn``
================  ====  ==========================  =================================

In every one of them the view is the optimistic side. Its input slacks
are better than flat by up to 51 ps at SS, its output hold slack by up to
77 ps, and the reset bound loses its ``-ignore_clock_latency``.

Three findings on the views came out on the way.

* ``flow/final.tcl`` now writes the register latency (``.clock``) before
  ``write_timing_model`` in the same session, and the view then keeps the
  5% derate in its arcs. The top's slow view was written again on this
  build with the present flow: 3,846 lines differ from the build's own
  view, and ``pclk`` to ``apb_pready`` reads 315.7 ps against 301.5 ps.
  Written with the latency measured after ``write_timing_model`` and the
  derates set again, the view matches the build's own byte for byte and
  the latency figures are unchanged (529.7 and 466.5 ps late and early).
  ``flow/abstract.tcl`` has the same order.
* ``flow/clock_latency.tcl`` counts every clocked pin except the SRAMs'.
  At the top that is 3,779 ``clk`` flip-flops, 317 ``pclk`` flip-flops and
  the four slice instances, so the top's mean (529.7 ps at SS) is not the
  mean of its ``clk`` registers.
* With an ideal clock, sta moves every check at the view by the view's
  ``min_clock_tree_path`` or ``max_clock_tree_path`` (110 and 560 ps at
  SS), which span the slice clock pins to the latest register. Chip timing
  with an ideal clock would be wrong by hundreds of ps with this view, so
  the check propagates the clock.

3 Failing inputs and open points
--------------------------------

Each check was run once on a build folder with files taken away. With
both of the slice's SPEF files gone, every clock skew run stops at once:

.. code-block:: text

   FAIL missing .../cmc_slice/views/cmc_slice_slow.spef
   CHECK FAIL
   clock skew: 6 of 6 runs failed

With the top's slow Liberty view gone, the model check stops on its first
run and writes no table:

.. code-block:: text

   FAIL missing .../fairway_cmc/views/fairway_cmc_slow.lib
   CHECK FAIL

The table generator, given a build folder without the runs' results,
stops with ``FAIL missing .../model_check_model_slow.txt`` and
``CHECK FAIL``.

Not checked: the model check covers ``func`` only, because the views are
written in ``func``, so the scan ports are compared only under the host
port's budget that ``func`` gives them. The causes of the model check are assigned by the
direction and sign of each remainder, not computed, and the table gives
their sizes. The SRAM target is held at SS only. No fix was made in this
run, and the balance to the slice's mean register latency has not been
built yet.
