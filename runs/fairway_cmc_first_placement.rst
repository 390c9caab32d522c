Top, first placement of the RTL
===============================

The top RTL was synthesized with the slice as a black box, floorplanned
around the four slice abstracts of the first slice placement
(``cmc_slice_first_placement``), and taken through global placement with the
slice's slow timing view. ``make fairway_cmc-checks`` passed on it. Timing is
at the slow corner in the ``func`` mode with ideal clocks.

1 Outline
---------

The outline follows from the slice's measured size, so it is larger than the
plan's first estimate. The table gives the figures.

==============================  ==============  ==============
Figure                          Plan estimate   Measured
==============================  ==============  ==============
Top cells (without slices)      16,000          27,962
Top flip-flops                  4,300 or fewer  4,037
SLVT share of cells             28% or less     20.2%
Die                             398 x 284 um    505.2 x 361.3 um
Width over height               1.4             1.398
Spine and notch width           W/4             126.1 um
Notch depth                     H/3             120.4 um
Channel, north to south slice   10 um           10.0 um
==============================  ==============  ==============

Scan replacement swapped 3,990 flip-flops and kept 43 synchronizer first
stages and the 4 flip-flops of the two reset synchronizers, which have an
asynchronous reset and no scan twin.

2 Timing
--------

All 235 failing endpoints are in the response arbiter or its credit outputs:

==================================  ==========  ===========
Endpoints                           Count       Worst (ps)
==================================  ==========  ===========
``u_response.order``                192         -57.1
``u_response.grant_pointer``        24          -36.1
``rsp_credit`` to the slices        5           -17.8
``u_response.slot_busy``            14          -10.3
==================================  ==========  ===========

The worst path starts at ``host_rsp_ready`` with its 560 ps input budget and
runs 12 cells into the order state of the response slots:

.. code-block:: text

   host_rsp_ready (in)                           592.2
   wire2168/Y (BUFx16f)                          642.4
   _44842_/Y (AND2x2)                            776.5
   ...
   u_response.order[30][0]_reg/D                1235.8
   slack (VIOLATED)                              -57.1

The placer put the response slots and the host ingress buffer in the middle
of the spine, next to the slices' bands, not at the north edge as the plan
has them. The host port pins are about 120 um away, which costs the first
two buffers above. Registering ``host_rsp_ready`` before it reaches the slot
logic would remove that part.

A placement region at the north edge of the spine was tried for the 3,534
registers of ``u_ingress`` and ``u_response``, the only cells of those units
that keep their names after synthesis. The placer ignored an inclusive region
without a group (the slack stayed at -57.1 ps), and with a group it treated
the region as a fence and stopped with ``GPL-0307`` (divergence) twice. The
region is not in the flow. The crossings (``pclk`` to ``clk``) keep more than
700 ps inside their 1.25 ns bound.

3 Figures
---------

===============================  ==========
Figure                           Value
===============================  ==========
Worst setup slack                -57.1 ps
Total negative slack             -5,998 ps
Failing setup endpoints          235
Worst hold slack (ideal clocks)  -3.3 ps
Failing hold endpoints           208
Final placement overflow         0.099
Design area (slices included)    132,564 um2
Utilization after placement      73%
===============================  ==========

A second run on the views of the later slice revision (``cmc_slice_ci_run``)
gave a die of 506.5 x 362.3 um, -60.1 ps worst setup slack, -8,685 ps total
negative slack and 230 failing endpoints, again all in ``u_response``
(``order`` 192, ``grant_pointer`` 32) and ``rsp_credit`` (6). Its worst hold
slack was -3.1 ps and its design area 133,323 um2.

The slice is timed by its abstract view, so paths inside the slices are not
in these figures, and the view was written from a placed slice with ideal
clocks. The top's scan outputs 8 to 71 come straight from the slices, whose
chains are not yet stitched, and have no timing arc yet. The checks leave
them out until the chains are stitched.
