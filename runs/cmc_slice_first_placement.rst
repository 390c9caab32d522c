Slice, first placement of the RTL
=================================

The first complete slice RTL was taken through synthesis, floorplan, power
grid, scan replacement and global placement (``make cmc_slice-place``), and the
checks of ``make ci-flow`` passed on it. Timing is at the slow corner in the
``func`` mode, with ideal clocks, 5% OCV and 35 ps setup uncertainty.

1 Size
------

Synthesis gave three times the planned cell count. The outline follows the
synthesized area at 53% utilization, so the slice grew from the plan's
estimate to the figures below.

==============================  ==============  ==============
Figure                          Plan estimate   Measured
==============================  ==============  ==============
Cells after synthesis           25,000          74,227
Flip-flops                      8,600 or fewer  10,111
SLVT share of cells             28% or less     12.9%
Standard-cell area (synthesis)  (4,500 placed)  9,016 um2
Scan growth                                     737 um2
Slice core                      143 x 137 um    182.3 x 173.9 um
Slice die                                       183.1 x 175.0 um
Planned utilization             53%             53.0%
==============================  ==============  ==============

A per-module synthesis of the same RTL puts most of it in the request queue
(27,000 generic gates and 3,900 flip-flops), the read path (13,000 and 2,100),
the metadata cache (9,200) and the scheduler (6,200). The 10,111 flip-flops
exceed the plan's 8,600 and also the 9,600 that sixteen chains of 600 can
hold.

2 Timing
--------

The worst paths all start at the scheduler's bank register and return to it
through the bank compare against the queue entries, 26 cells deep:

.. code-block:: text

   u_scheduler.bank[0]_reg/QN (SDFHx1)            56.9
   place4992/Y (BUFx6f, fanout 33)               102.2
   _120670_/Y (XOR2x2)                           205.7
   _120674_/Y (OR5x1)                            307.6
   ...
   u_scheduler.bank[3]_reg/D                    1244.0
   slack (VIOLATED)                              -58.4

Every path into and out of an SRAM has more than the required 40 ps. The
table gives the worst slack at each macro.

==================================  ===========  ===========
Macro                               In (ps)      Out (ps)
==================================  ===========  ===========
Data, ways 0 to 3                   258 to 309   713 to 748
Tag, ways 0 to 3                    303 to 360   341 to 391
Write buffer (64x256)               215          639
Free-chunk buffer (64x28)           414          823
==================================  ===========  ===========

The hold misses (-9.3 ps) are DRAM read-data inputs with a 0 ps minimum
input delay straight into their flip-flops, before any hold repair.

3 Runtime
---------

An earlier run of an earlier revision of the same RTL used two timing-driven
passes of the placer. Each pass repaired and rebuffered the whole netlist,
which took most of its 14 minutes of placement. The placer now makes one pass,
at 30% overflow, and the stage takes 10 minutes. A second run of the same
netlist and settings gave the same slack to the picosecond. That run reached +54 ps and
this one -58 ps, on different RTL revisions, so the two figures do not compare
the settings.

4 Figures
---------

===============================  ==========
Figure                           Value
===============================  ==========
Worst setup slack                -58.4 ps
Total negative slack             -570 ps
Failing setup endpoints          12
Worst hold slack (ideal clocks)  -9.3 ps
Failing hold endpoints           843
Final placement overflow         0.098
Design area                      15,634 um2
Utilization after placement      49%
===============================  ==========

Not yet run: clock tree, routing, and the ``shift`` and ``mbist`` modes'
slack (their constraints pass ``check_setup``). The SRAM figures rest on the
typical-only fakeram views and are estimates.
