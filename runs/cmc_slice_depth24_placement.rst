Slice at QUEUE_DEPTH 24, global placement
=========================================

The slice RTL of commit c6c5022 (QUEUE_DEPTH 24, 62,010 cells and 8,324
flip-flops after synthesis) was taken through ``make ci`` in a clean clone.
Its core shrank from 184.2 x 175.8 um to 172.3 x 164.4 um at the same 53%
planned utilization.

1 Floorplan fault
-----------------

The CI floorplan check failed on that outline:

.. code-block:: text

   FAIL macro u_meta_cache.g_way\[3\].u_data.g_256x64.u_macro keeps 5.960 um to the next macro on its east side, neither flush nor 6.0 um
   FAIL way 3 pair channel is 5.960 um, not 6.0 um

The fourth tag macro is flush with the east edge, and its data macro was
placed from the previous way and then snapped, which narrowed the pair
channel by 40 nm. Commit 0d43017 places that data macro from its tag
macro, and the check then passed (all pair channels 6.014 um, band 41.8
um).

2 Timing at global placement
----------------------------

The two placements differ only in that macro's position, but their timing
does not:

==============================  ===================  ===================
Figure                          c6c5022 (5.96 um)    0d43017 (6.014 um)
==============================  ===================  ===================
Worst setup slack               -15.1 ps             -117.7 ps
Total negative slack            -29 ps               -22,239 ps
Failing setup endpoints         3                    587
Design area                     14,081 um2 (50%)     14,084 um2 (50%)
Worst SRAM slack, in and out    203 ps, 205 ps       216 ps, 205 ps
==============================  ===================  ===================

The worst paths of the second run run from ``u_meta_cache.fill_set`` through
the metadata port's priority logic to the address and write-data registers
of way 0, 21 cells and 1.30 ns:

.. code-block:: text

   u_meta_cache.fill_set[5]_reg/QN (SDFHx1)       141.2
   place5292/Y (BUFx2, fanout 12)                 226.5
   ...
   u_meta_cache.g_way[0].u_data.addr[3]_reg/D    1303.5
   slack (VIOLATED)                              -117.7

This path is about 1.1 ns of logic, so where the placer puts it decides the
slack. It is an RTL cause: the set compare of a pending fill against the
port's users and the port arbitration sit in one cycle ahead of the macro
address register. The fix is to register that compare a cycle earlier, which
has not been made yet. The miss is above the 5% bar (-62 ps) at placement.

3 Not checked
-------------

The top has not been placed again with this slice. No later stage was run
on this RTL.
