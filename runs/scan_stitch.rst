Scan chains of both levels
==========================

The chains are stitched after global placement by ``flow/scan_stitch.py``.
Each chain takes one wedge of the core around the level's scan pins, runs
out along one half of the wedge and back along the other, and visits the
flip-flops of each 5 um ring in a serpentine. Chain lengths differ by one
flip-flop at most. At the top, the flip-flops behind the test clock mux
(the APB block's) go to the tail of their chain. The chain order, with the
inversion parity of each flip-flop, is written to
``build/LEVEL/scan_chains.json``.

1 Results
---------

The stitch of the first placed databases of both levels gave the figures
below. The wire estimate is the Manhattan length from ``scan_in`` through
the flip-flops to ``scan_out``.

=============================  ================  ================
Figure                         ``cmc_slice``     ``fairway_cmc``
=============================  ================  ================
Scan flip-flops                10,111            3,990
Chains                         16                8
Longest chain                  632               499
Limit                          600               600
Wire estimate, all chains      29,902 um         12,193 um
Head and tail from the pins    25 um or less     up to 90 um
=============================  ================  ================

The slice's heads and tails all lie in the spine-side band. At the top the
scan pins sit on the notch edge, and most of the top's flip-flops lie in
the response slots and the host ingress at the north edge, so the first
flip-flop of a chain can be up to 90 um from its pin.

2 Miss
------

The slice breaks the specification's limit of 600 flip-flops a chain. It
has 10,111 scan flip-flops, and sixteen chains of 600 hold 9,600, so no
order of stitching can meet the limit. The stitch still balances the chains
and writes the database, and the chain check of the scan targets fails on
it. The slice must lose at least 511 flip-flops for the limit to hold, and
the plan's budget of 8,600 leaves 1,511 to find.

3 Not yet checked
-----------------

The chains were stitched, but no scan shift simulation has run on them in
this record. Hold on the shift paths is repaired in the ``func`` session,
where the scan-in timing checks of the flip-flops stay active under the
case analysis of ``scan_en``. The crossing from the core flip-flops to the
APB flip-flops at the top is only timed in ``shift``, where the final
timing report of the top reads it.
