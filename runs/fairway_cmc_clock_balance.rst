Top, clock balance against the slices
=====================================

The top's tree must reach each slice's clock pin earlier than its own
flip-flops by the slice's insertion delay, which the slice's timing view
gives as its ``max_clock_tree_path``. This was worked out on the
port-complete placeholder of both levels, with the placeholder slice's
final views. Times are at the slow corner with placement parasitics.

1 Stock tree
------------

The tree builder, given the slices' insertion delay, put the four slices on
a macro tree of their own and the top's flip-flops on a register tree. The
slices then ran about 160 ps early against their flip-flops, which made the
links from the top to the slices a hold problem on every bit:

=================================  ============
Point                              Arrival (ps)
=================================  ============
Slice clock pins                   154 to 165
Slice flip-flops (pin plus 127)    281 to 292
Top flip-flops                     425 to 475
=================================  ============

2 Chains from the clock port
----------------------------

The slices' clock pins are now treated as the SRAMs are inside the slice
(see the record of the slice's SRAM clock advance), with the slice's insertion
delay as the advance. The clock port feeds each slice through its own chain of
repeaters, the register tree's root is delayed until the latest slice
lines up, and the early slices get delay buffers at the head of their
chain. With the placeholder slice's final view (insertion 341.2 ps), the
root needed nine buffers:

.. code-block:: text

   macro clock: register tree root delayed by 9 buffers for 228.3 ps

===============  ============  ==============  ==============
Clock pin        Arrival (ps)  Advance (ps)    Planned (ps)
===============  ============  ==============  ==============
``u_slice0``     202.2         348.8           341.2
``u_slice1``     218.0         332.9           341.2
``u_slice2``     212.4         338.6           341.2
``u_slice3``     202.5         348.4           341.2
===============  ============  ==============  ==============

3 Cost and open points
----------------------

The top's flip-flops now sit at 551 ps, of which 228 ps are the root delay.
Every part of that delay that two flip-flops share is taken back by the
reconvergence credit, but the host inputs and outputs are timed from a
flip-flop near the mean and see the whole skew of the top's tree at FF.
Their hold repair put 2,548 buffers into the placeholder top, 11.8% of its
small cell area, against the specification's 10%. The real top has about
ten times the cell area, so the share is expected to be lower, but it has
not been measured. Flat timing across both levels is the check of this
balance, and it has not been run on routed real databases.
