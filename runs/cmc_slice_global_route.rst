Slice, global route reserve
===========================

The first slice placed from the full RTL (74,227 cells after synthesis,
10,111 scan flip-flops, core 182.3 x 173.9 um) was taken through the clock
tree and into global routing on M2 to M6 with the platform's reserve of
0.25 on every layer. Global routing did not converge. After 50 extra
rounds it started another 50, and the run was stopped after 27 minutes.

1 Cause
-------

The same clock-tree database was routed again with five extra rounds and
congestion allowed, to read the map. The overflow was spread over all five
layers, in small spots with at most 5 tracks missing in a cell, while M5
and M6 were barely used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              646248        331658           51.32%             5 /  0 / 127
   M3              871649        432062           49.57%             0 /  5 / 75
   M4              674363        269290           39.93%             4 /  0 / 131
   M5              724111         99155           13.69%             0 /  4 / 46
   M6              517760        117478           22.69%             3 /  0 / 29
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%

2 Fix
-----

Two reserves were tried on the same database. A reserve graded from 0.35
on M2 through 0.30 on M3 and 0.20 on M4 to 0.10 on M5 and M6, meant to push
wiring upwards, still overflowed. A reserve of 0.10 on every layer routed
with no overflow in 40 s. The flow's global route now uses 0.10 on every
routing layer, at both levels.

============================  ==========  ==========  ==========  ==========
Reserve                       Overflow    M2 usage    M3 usage    Runtime
============================  ==========  ==========  ==========  ==========
0.25 on M2 to M6 (platform)   408         51.3%       49.6%       3 min 53 s
0.35, 0.30, 0.20, 0.10, 0.10  313         52.0%       50.1%       34 s
0.10 on M2 to M6              0           48.3%       43.9%       40 s
============================  ==========  ==========  ==========  ==========

3 Not yet checked
-----------------

The comparison was run before timing repair at global route. In the
slice's route stage that followed, the design was routed again after the
repair, with its new setup and hold buffers, and still had no overflow at
0.10:

.. code-block:: text

   global route overflow cells 0
   global route, after repair
   worst slack max -12.11
   worst slack min 8.26
   tns max -158.41

Whether detailed routing closes with this reserve is not known yet, since
the slice's detailed routing had only started when this record was written.
