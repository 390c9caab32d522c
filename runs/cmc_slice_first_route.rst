Slice, first detailed route
===========================

The slice RTL of commit 0d43017 with the side pins on M4 alone (commit
9efd0fe) was the first real design taken through detailed routing. It ran
ahead of the fixes of the design review, to find the back-end's faults
while the RTL was being changed, so its figures are not those of the
current RTL.

1 Stages
--------

The table gives the slow-corner figures of each stage. Hold after the
clock tree is at the fast corner after hold repair.

===========================  ===========  ==========  ==========
Stage                        WNS (ps)     TNS (ps)    Hold (ps)
===========================  ===========  ==========  ==========
Global placement             -77.7        -11,408     --
Clock tree, after repair     +6.1         0           +10.0
Global route, before repair  -114.3       -50,416     +1.1
Global route, after repair   -17.5        -311        +10.7
Routed, extracted            -48.6        -5,644      -3.6
===========================  ===========  ==========  ==========

Global routing had no overflow with the reserve of 0.10 on every layer.
The SRAM clock pins were 51 to 66 ps ahead of the flip-flop mean (75 ps
planned).

2 Detailed routing
------------------

Detailed routing reached no violation after about 105 minutes on four
threads and used up to 26 GB. The first pass left 31,406 markers, almost all on
M2 (end-of-line keep-out and shorts), and the next passes left 5,870,
128, 1 and 0:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   2358      0    513      0    144
   Short                0   3649    171   1001     31    169
   eolKeepOut           0  11373      0   1667      0    636

Wire length was 617 mm, 25% of it on M2 and 37% on M3, with 866,000 vias.

3 Timing after extraction
-------------------------

Extraction took 31 ps off the setup slack of global route. The worst
paths were the write job's address select in the DRAM port and, on this
older RTL, the fill set compare that the current RTL registers a cycle
earlier:

.. code-block:: text

   job_write_index[1]_reg -> u_dram_port.line_addr[0]_reg      -48.6
   u_meta_cache.fill_set[0]_reg -> u_meta_cache.lru[651]_reg   -45.4

4 Faults found
--------------

The routed database needs a repair stage of its own, because 48 ps of
setup are lost after global route. ``flow/eco.tcl`` now extracts the routed
database in one session and repairs, places and reroutes in another. Its
first trial on this database repaired 82 cells and then had to be stopped:
its detailed route used 28 GB while the next slice's route was running,
and that route was killed for lack of memory. Two detailed routes of the
slice must not run at once on this machine.
