Slice, SRAM clock lead
======================

The design plan clocks the slice's SRAMs 50 to 100 ps ahead of its
flip-flops. The clock tree step builds the register tree and then feeds
the SRAMs separately, and ``clock_skew.rpt`` gives the result for every
macro. Leads are the flip-flops' mean arrival less the macro's, at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics.

1 Stock tree
------------

On the port-complete placeholder of the RTL, the tree builder left on its
own put the ten SRAMs on a macro tree of their own beside the register
tree. It reached them as late as the flip-flops or later:

.. code-block:: text

   g_way[0].u_data.g_256x64.u_macro/clk    303.1
   g_way[1].u_tag.g_256x32.u_macro/clk     251.7
   u_write_buffer.g_64x256.u_macro/clk     235.4
   bist_fail[0]_reg/CLK                    261.3

2 Taps on the register tree
---------------------------

The SRAM clock pins were then taken off before the tree was built and
joined afterwards to a buffer of the register tree. The register tree is an
H-tree, so its early buffers stand near the middle of the slice, while the
metadata macros sit along the north edge. A buffer beside each macro, fed
from the tree buffer that promised the best arrival, gave leads from -41 to
89 ps, because a long wire from a middle tap to the edge cost more than any
tap saved.

3 Chains from the clock port
----------------------------

Each group of macro clock pins (the data and tag macro of a way face each
other and share one group) now gets a chain of BUFx12 repeaters from the
clock port, the first beside the port, one every 100 um and the last at the
pins. Where the latest chain still arrives after the flip-flop mean less
75 ps, the register tree's root is delayed by BUFx4 buffers ahead of it.
Chains that then arrive early get BUFx4 delay buffers at their head. The
port budgets count from the flip-flop mean, so they follow the delayed
root.

The real slice needed two buffers at the root:

.. code-block:: text

   macro clock: register tree root delayed by 2 buffers for 47.7 ps
   macro clock pass 1: group 0, 1 pins, 5 delay buffers, 286.4 ps, target 266.5
   macro clock pass 1: group 1, 2 pins, 0 delay buffers, 260.6 ps, target 266.5

=======================================  ==============  ==============
Figure                                   Placeholder     Slice RTL
=======================================  ==============  ==============
Flip-flop mean, slow / fast (ps)         272.0 / 152.7   341.5 / 187.2
Root delay (buffers, ps)                 2, 56.4         2, 47.7
Lead, stock tree (ps)                    -42 to 26       not run
Lead, taps on the tree (ps)              -41 to 89       not run
Lead, chains from the port (ps)          65 to 87        55 to 81
Setup slack after repair (ps)            20.1            0.9
Hold slack after repair (ps)             8.8             10.0
Hold buffers after the tree              1,065           1,884
=======================================  ==============  ==============

4 Notes
-------

The lead is smaller at the fast corner (28 to 38 ps on the slice RTL),
because every delay in it scales with the corner. The figures rest on
placement parasitics and on the typical-only fakeram views, so they are
estimates. The routed lead is read from the final database only by
sign-off's clock checks, which this record does not include.
