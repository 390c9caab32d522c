Slice, placement in the CI target
=================================

``make ci-flow`` was run on a later revision of the slice RTL, which had
changed the request queue, the scheduler, the read path and the DRAM port.
Every stage ran again because its inputs had changed, so the run stands for
a CI run from an empty ``build/``. It passed its checks in 977 s: synthesis
about 3 minutes, global placement about 11, and the floorplan, grid, scan
replacement and checks the rest.

The table compares this revision with the first placement.

==============================  ==============  ==============
Figure                          First           This run
==============================  ==============  ==============
Cells after synthesis           74,227          75,348
Flip-flops                      10,111          10,152
SLVT share of cells             12.9%           12.2%
Slice die                       183.1 x 175.0   183.6 x 175.5
Worst setup slack               -58.4 ps        -67.3 ps
Total negative slack            -570 ps         -614 ps
Failing setup endpoints         12              13
Worst hold slack                -9.3 ps         -9.3 ps
Final placement overflow        0.098           0.100
Design area                     15,634 um2      15,823 um2
Utilization after placement     49%             50%
==============================  ==============  ==============

The failing paths still end at the scheduler's bank register, now from
``job_index`` (29 cells, fanout 75 on the first net):

.. code-block:: text

   job_index[1]_reg/QN (SDFHx1)                   62.5
   place6194/Y (BUFx10, fanout 75)                99.9
   _099932_/Y (INVx2)                            250.0
   ...
   u_scheduler.bank[0]_reg/D                    1251.1
   slack (VIOLATED)                              -67.3

The worst SRAM slack is 155 ps into the write buffer and 274 ps out of the
way 0 tag macro, so every SRAM path keeps its 40 ps. These figures rest on
the typical-only fakeram views and are estimates.

The same placed slice was also timed in the other two modes, in sessions of
their own. In ``mbist`` the slack equals that of ``func`` (-67.3 ps, 13
endpoints). In ``shift`` the worst slack is -13.2 ns on 7,382 endpoints, all
scan-enable pins: the scan replacement ties every SE pin to ``scan_en``,
and that net (10,152 sinks) has no buffer before the scan chains are
stitched and the design is repaired, so its estimated slew is far out of the
tables. The top shows the same on its 3,990 SE pins (-225 ns). Shift paths
are not judged until the scan enable has its buffer tree.

The checks found no name that matches nothing, no unconstrained endpoint in
any mode, no illegal macro and no open supply pin, and ``check_power_grid``
traced VDD and VSS.
