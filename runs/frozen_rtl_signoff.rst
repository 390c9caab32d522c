Both levels of the frozen RTL: fill, whole sign-off runs, flat timing
=====================================================================

The routed databases of the frozen RTL (commit 1d792a3, see the records
``cmc_slice_first_route``, ``cmc_slice_signoff`` and
``fairway_cmc_first_route``) were taken through the final stages again
with the flow of commit 4c1e8e6: ``make views ECO=none``, then the
sign-off command on each level, flat timing and the project's own checks.
Nothing before the routed databases was run again.

1 Fill
------

The top's first whole run was killed by the kernel for lack of memory.
Its routed database held 955,000 instances, 927,000 of them two-site
fillers. ``flow/fill.py`` now fills the rows after the ECO stage: decap
cells of 4 to 22 sites first, in every free stretch of a row that no signal
shape on M1 comes within 54 nm of, then plain fillers. A ``check_drc``
window of a trial fill of the slice's routed database gave the same 83 markers as the same window
without fill (markers of the database without the router's patches, not
of the fill).

=====================  ==========  ==========
Figure (fill.rpt)      Slice       Top
=====================  ==========  ==========
DECAPx10               13,684      68,284
DECAPx6 to DECAPx1     41,873      25,808
decap area (um2)       9,479.5     25,214.2
plain fillers          107,024     54,874
instances              233,615     190,190
instances before       490,883     955,202
=====================  ==========  ==========

The ECO stage was tried on the slice (``ECO=repair``, with a new
``repair_design`` before timing repair): its repair reached +0.8 ps of
estimated setup slack with 33 resized cells and 17 buffers, but the
detailed route of the ECO stopped with ``DRT-1231 Pin rsp_data[85]_reg/SE
does not have access point`` on a flop that the ECO had not moved. The
ECO stays skipped (``ECO=none``) in this pass; the cause is open.

2 Timing of the final views
---------------------------

``flow/final.tcl``, one mode a session, slow and fast corners (ps):

==========  =========  ==========  ==========  ==========  ==========
Level       Mode       Setup SS    Hold SS     Setup FF    Hold FF
==========  =========  ==========  ==========  ==========  ==========
cmc_slice   func       -69.6       +26.7       +187.0      +9.9
cmc_slice   shift      +2,123.3    -25.2       +2,910.8    -21.8
fairway_cmc func       -40.7       +2.6        +217.7      -5.7
fairway_cmc shift      +3,139.8    -65.2       +3,664.0    -30.8
==========  =========  ==========  ==========  ==========  ==========

``mbist`` reads as ``func`` at both levels.

3 Flat timing
-------------

``make flat-timing``: both levels' final netlists and SPEF in sta, one
mode and one corner a session. A first run read each SPEF with
``-corner`` and left 234,240 drivers without parasitics
(``report_parasitic_annotation``), so its figures (hold -93.1 ps at FF,
among others) were wrong. The script now reads each SPEF plain, counts the
drivers without parasitics (2 in every session) and fails above 16. The
figures of the corrected run (ps):

=========  =========  ======================  ======================
Mode       Corner     Setup, flat (top)       Hold, flat (top)
=========  =========  ======================  ======================
func       SS         -121.3 (-40.7)          -49.0 (+2.6)
func       FF         +198.7 (+217.7)         -27.0 (-5.7)
mbist      SS         -121.3 (-40.7)          -49.0 (+2.6)
mbist      FF         +198.7 (+217.7)         -27.0 (-5.7)
shift      SS         +911.4 (+3,139.8)       -110.9 (-65.2)
shift      FF         +2,052.6 (+3,664.0)     -51.6 (-30.8)
=========  =========  ======================  ======================

The worst flat setup path runs from a top register of the host slots
(``u_ingress.slot_addr[1][4]_reg``, clock latency 627 ps at SS) into a
write-data register of slice 3 (latency 479 ps), through four hold buffers
at the slice's input. The top's register tree arrives about 150 ps after
the slices' registers at SS and about 85 ps after at FF, and the top's own
run, which sees the slices through their timing views, reads these paths
about 80 ps better. The balance of the top's tree against the routed
slice, and the slice views' interface arcs, are open.

4 Own checks
------------

The figures are in the record ``checks``, section 5. Utilization,
channels, SLVT share, hold buffers, chains, the four-state reset check and
MBIST at gate level (2,616 cycles, no failure) pass. The SRAM input slack
(19.9 ps, target 40 ps) and the scan capture (4 unknown bits in the slice,
60 at the top) fail.

5 Whole sign-off runs
---------------------

``signoff run signoff/LEVEL.toml -j 4`` on each level, at commit 48ea3b1
of the configuration (the top's crossings and allowed constant and unread
APB bits listed). The verdict lines were:

.. code-block:: text

   SIGNOFF OPEN cmc_slice (not signed off): 22 passed; open: mutants, routing, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN fairway_cmc (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 48 minutes and up to 14.9 GB. The top's run took 2
hours 3 minutes, and its own process reached 41.8 GB during the routing
check. With the machine's 47 GB alone it was killed twice by the kernel
(once before the fill, once after it at 38.7 GB beside 9 GB of other
runs). It completed with a 32 GB swap file added to the machine by hand,
of which it used up to 11 GB. The repository does not make that file.

The open items are listed below.

============  ===========  ==============================================================
Level         Check        Miss
============  ===========  ==============================================================
cmc_slice     mutants      17 of 30 caught (56.7%, at least 85%) at the slice level;
                           22 of 30 at commit 312fbba, with the bench of 9d73d49 (run of its own)
cmc_slice     routing      20 shorts of VDD to the M2 obstructions of the SRAM macros
cmc_slice     ir           2.59% on VDD, 2.61% on VSS (at most 1.0%)
cmc_slice     slack        setup -69.6 ps at SS (func, mbist), shift hold -28.3 ps
cmc_slice     electrical   346 pins over the 0.32 ns slew limit at SS
fairway_cmc   routing      8 shorts of VDD and VSS to each slice's M2 obstruction
fairway_cmc   ir           8.67% on VSS (at most 2%), VDD passes
fairway_cmc   lvs          1 short joining VDD, VSS, ``bist_fail[0]`` and ``bist_fail[10]``
fairway_cmc   drc          V1 spacing and width near the east edge (1.9 million markers),
                           V6 spacing in the grid's via arrays (45,579)
fairway_cmc   slack        setup -40.1 ps at SS, output setup -7.0 ps, hold -6.7 ps at FF
fairway_cmc   electrical   130 pins over the slew limit at SS, one over its capacitance
both          record       no passing run with ``--record`` yet
fairway_cmc   levels       the slice's run is open
============  ===========  ==============================================================

Every other check passes at both levels, among them equiv, gatesim,
bench, coverage, crossings, structure, placement, grid, macros, power,
parasitics, corners, clocks, sdc, constrained and exceptions, and drc at
the slice. The LVS short and the VSS drop at the top are probably one
fault: the top grid's M2 rails reach into each slice's M2 obstruction,
which the routing check reports at the same four places, and the slices'
own metal then joins the nets. This has not been traced.

6 RTL after the freeze
----------------------

The two RTL changes of the design review's section 4 were placed and given
their clock tree in a build of their own, at the frozen outline (die
173.556 x 165.780 um, planned utilization 52.5%). Setup slack at SS:

=====================  ==============  ===============
Stage                  Frozen RTL      After the fixes
=====================  ==============  ===============
Global placement       -55.5 ps        +10.8 ps
Clock tree             +0.4 ps         +4.3 ps
Hold after the tree    +10.0 ps        +10.0 ps
=====================  ==============  ===============

The scan check on the stitched slice of this RTL shifts every chain and
captures no unknown bit (before: 4). Its routing, views and sign-off runs
were not made.
