Top, routing on the placeholder
===============================

The placeholder top, with the placeholder slice's final views, was taken
through the clock tree and into routing on M2 to M7. It did not finish,
and the run was stopped in the first round of detailed routing.

1 Global route
--------------

With the reserve of 0.10 that the slice uses, the top's first global route
left 13 cells of overflow at a usage of 13%, all in single tracks, and the
flow's stop on congestion ended the run (GRT-0116):

.. code-block:: text

   M3              922535        237385           25.73%             0 /  1 /  1
   M4              732493        114186           15.59%             1 /  0 /  9
   M5              662427         67680           10.22%             0 /  1 /  3
   Total          4185519        555730           13.28%             1 /  2 / 13

Global routing now allows congestion and reports the overflow left after
repair in ``route_timing.rpt``, so that a few cells go to the detailed
router. After repair at global route the top had 169.8 ps of setup slack
and 7.6 ps of hold slack.

2 Detailed route
----------------

The router could not reach the slices' M6 pins, which lie off the top's M6
tracks:

.. code-block:: text

   [WARNING DRT-0418] Term u_slice0/req_addr[0] has no pins on routing grid
   (940 such terms)
       Completing 80% with 26724 violations.

A trace of every slice pin against the top's track grids gave the table
below. The top's M6 tracks start at 16 nm on a 64 nm pitch, and the slices'
M6 pin centres stand half a pitch or more off them, so no M6 pin is on a
track in any orientation.

============  ===========  ===========  ===========  ======================
Instance      Orientation  M4 on track  M5 on track  M6 on track (offset)
============  ===========  ===========  ===========  ======================
``u_slice0``  R0           964 of 964   68 of 68     0 of 239 (32 nm)
``u_slice1``  MX           964 of 964   68 of 68     0 of 239 (40 nm)
``u_slice2``  MY           964 of 964   68 of 68     0 of 239 (32 nm)
``u_slice3``  R180         964 of 964   68 of 68     0 of 239 (40 nm)
============  ===========  ===========  ===========  ======================

3 Open
------

The fix lies in the floorplan of the two levels (the slices' M6 pins, the
slices' origins and the top's M6 tracks). The top has not been routed, so
its final views and flat timing across both levels rest on no routed top
database yet.
