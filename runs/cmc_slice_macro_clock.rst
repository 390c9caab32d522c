Slice, SRAM clock advance
=========================

The design plan clocks the slice's SRAMs 50 to 100 ps ahead of its
flip-flops. The clock tree step builds the register tree and then feeds
the SRAMs separately, and ``clock_skew.rpt`` gives the result for every
macro. Advances are the flip-flops' mean arrival less the macro's, at the slow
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
from the tree buffer that promised the best arrival, gave advances from -41 to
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

The real slice, with the present constraints, needed three buffers at the
root:

.. code-block:: text

   macro clock: register tree root delayed by 3 buffers for 64.0 ps
   macro clock pass 1: group 0, 1 pins, 5 delay buffers, 361.2 ps, target 363.6

=======================================  ==============  ==============
Figure                                   Placeholder     Slice RTL
=======================================  ==============  ==============
Flip-flop mean, slow / fast (ps)         272.0 / 152.7   438.6 / 226.2
Root delay (buffers, ps)                 2, 56.4         3, 64.0
Advance, stock tree (ps)                 -42 to 26       not run
Advance, taps on the tree (ps)           -41 to 89       not run
Advance, chains from the port (ps)       65 to 87        49 to 77
Setup slack after repair (ps)            20.1            1.0
Hold slack after repair (ps)             8.8             10.0
Hold buffers after the tree              1,065           2,399
=======================================  ==============  ==============

The tag and data macro of way 3 came out at 49.3 and 50.1 ps, at the edge of
the plan's range, because the root delay was rounded to the nearest buffer
and the head delay can only add. The root delay is now rounded up, so that
the latest group gets at least its advance, and the slice has not been run
with that change yet. An earlier run on the same placement, before a change
of the constraints, gave a flip-flop mean of 341.5 ps and advances of 55 to
81 ps with two root buffers.

4 Notes
-------

The advance is smaller at the fast corner (28 to 39 ps on the slice RTL),
because every delay in it scales with the corner. The figures rest on
placement parasitics and on the typical-only fakeram views, so they are
estimates. The routed advance is read from the final database only by
sign-off's clock checks, which this record does not include.
