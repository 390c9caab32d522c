Rails at the core edge
======================

The first floorplans put the slice core exactly on the die. The power grid
stage then dropped every via of the outer rails, because half of each rail
lay outside the die:

.. code-block:: text

   [WARNING PDN-0195] Removing 3957 via(s) between M1 and M2 at (71.2260 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (0.3000 um, 0.0010 um) for VSS

The bottom VSS rail was left floating, and with it the supply of the first
row. The core now sits 0.432 um (eight sites) inside the die in x and
0.540 um (two rows) in y. Macros that are flush with a core edge are placed on
the M4 pitch, so they may stand off the edge by less than 0.048 um.

The table gives the grid stage before and after the change.

=====================================  ===========  =======
Figure                                 Before       After
=====================================  ===========  =======
M1 to M2 vias removed on the rail      3,957        0
M2 to M5 vias removed on the rail      7 a strap    0
Floating rails                         1            0
=====================================  ===========  =======

These runs were made during bring-up of the flow on a port-complete
placeholder of the slice RTL, before the RTL was written. The grid was
traced again at global placement of the slice (``make ci-flow``), where
``check_power_grid -floorplanning`` is clean on VDD and VSS.
