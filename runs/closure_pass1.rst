RTL after the freeze: slice routed through the ECO, top placed and clock-treed
=============================================================================

The RTL after the freeze (design review, findings F1 to F3) was taken from
synthesis through route, ECO, fill and views at the slice, and through
placement, clock tree and global route at the top, with the flow of commits
5e4e1cf to 4165b39. The slice then had a whole sign-off run. The top's
detailed route was started after the slice's ECO, since two detailed
routes do not fit the machine's memory together, and had not ended when
this record was written. Times are at SS in ``func`` unless named.

1 Power grid, shorts and IR drop
--------------------------------

The rails of both levels were drawn at the grid stage over full rows, and
the rows were cut around the macros only at placement (``tapcell``). The
M1 and M2 rails therefore ran through every macro's and every slice's M1
and M2 obstruction. ``flow/pdn_slice.tcl`` and ``flow/pdn_top.tcl`` now cut
the rows before ``pdngen``, and the slice drops row pieces narrower than
6 um. A script of the session that intersects the supply wires with the
macros' M1 and M2 obstructions found 20 macro overlaps of the frozen
slice's rails on ``pdn.odb`` and none after the change, on ``pdn.odb`` and
on ``routed.odb`` of the slice and on ``pdn.odb`` of the top.

The slice's drop was local. Its 26 nodes over 7 mV all lay in the 2 um row
pieces of the pair channels of the north macro row and on the free-chunk
buffer. The analysis draws a macro's current at one node of its supply
pin, and the free-chunk buffer's 1.4 mA crossed up to 2.7 um of M4 bar to
the nearest M5 strap. The macro grid now adds M5 straps at a 1.8 um pitch
over the SRAMs (doc/plan.rst, section 8).

======================  =========================  =========================
Figure (sign-off)       Frozen RTL                 This pass
======================  =========================  =========================
Slice shorts            20 (VDD to macro M2)       0
Slice drop, VDD         2.59%, 18.1 mV at          0.70%, 4.87 mV at the
                        ``macro_clock_4_3``        free-chunk buffer
Slice drop, VSS         2.61%, 18.3 mV             0.70%, 4.87 mV
======================  =========================  =========================

At the top the same intersection found 8 rail overlaps with each slice's
obstruction on the frozen ``pdn.odb`` and none on the new one. The top's
rails had also stacked vias to M7 inside the slices, and in the merged GDS
those and the rails lay over the slices' own cells: the 1.9 million V1
markers at x 469 to 473 um (inside slices 2 and 3, near their DRAM
edges), the VSS drop of 8.67% and the LVS short that joined VDD, VSS and
two ``bist_fail`` nets. That short was not traced to its shapes before the
change. The stacks' V6 cuts stood 66 nm apart (``via6_7_544_36_1_8_66_66``),
34 nm of space where the deck wants 45, and now stand 80 nm apart. The
top's DRC, LVS and IR figures wait for its routed database. The top's
drop analysis gave the slices no current (the frozen run's ``ir/VDD.tcl``
sets 0.0 W on each ``u_slice``), so each slice now draws 64.6 mW there.

2 Clock structure
-----------------

The top's tree had been balanced against the slice view's
``max_clock_tree_path``, the latest register, measured with a weak driver
on the slice's clock port. Each timing view now writes the mean register
latency on ``clk`` beside itself (``flow/clock_latency.tcl``), and the
top's tree is built against it. The slice's means were:

====================  =========  =========  ==============================
View                  SS (ps)    FF (ps)    Source
====================  =========  =========  ==============================
Clock tree, estimate  355.4      221.6      ``abstract/cmc_slice_*.clock``
Routed, extracted     316.5      190.2      ``views/cmc_slice_*.clock``
====================  =========  =========  ==============================

The top's tree step reached the slice clock pins at 229 to 248 ps, so by
the estimate slice 0 sits on the top's register mean and slices 1 to 3
13 to 18 ps after it. The tree step's own mean still counts the 317 ``pclk``
flip-flops; the ECO evens out each slice against the routed mean with the
top's ``clk`` registers only.

The slice's routed clock nets ran 44% on M2 and 46% on M3, 2% on M5,
while the tree and every repair had estimated them on M5 (19 ohm/um against
36 to 46). The routed macro chains came late: at FF the tag macro of way 1
is clocked 40 ps after ``u_meta_cache.port_tag[14]_reg``, where the tree
step estimated it 32 ps ahead of the register mean, which is the slice's
worst hold path. Clock nets are now routed on M4 and above
(``flow/route.tcl``, ``flow/eco.tcl``); the top's route in progress has it,
the slice was routed before it.

The clock skew check (``make clock-skew``) and the timing model check
(``make model-check``) were written and run on the frozen RTL's build
(record ``clock_skew_check``): the skew check fails there as expected.

3 Timing by stage at the slice
------------------------------

The slice's stages gave (ps, worst slack; hold at FF after repair):

===========================  =========  =========  =============  ==========
Stage                        Setup      Hold       Shift hold     TNS
===========================  =========  =========  =============  ==========
Global placement             +13.3      -10.6      --             0
Clock tree                   +10.6      +9.9       -18.5 -> +10.0 0
Global route, before repair  -53.3      -1.2       --             -11,879
Global route, after repair   -23.8      +7.6       +11.0 -> +15.0 -180
Routed, extracted            -51.8      -31.9      --             -2,998
ECO, estimate                +1.3       +10.5      +6.7 -> +10.1  0
Final views                  -43.6      -23.7      -23.7          -322
Sign-off                     -34.0      -23.7      -23.7          --
===========================  =========  =========  =============  ==========

The detailed route ended with no violation after 8 iterations (33,615,
6,912, 5,827, 351, 69, 24, 23, 23, 0) in 2 hours 28 minutes, at up to
25.0 GB. The ECO (``ECO=repair``) repaired 23 slew nets, 150 setup and 43
hold endpoints and one shift-mode endpoint, changed 115 cells, rerouted
238 nets and routed with no violation. Its detailed route did not stop on
a pin without access point this time, so the retry that it now has was
not exercised.

The ECO's estimate was 45 ps better than the final views. Its worst path
after routing runs from ``dram_wready`` through ``clone10601``, a buffer
that the ECO cloned on the write-data enable tree, whose new net it timed
without parasitics; routed, that buffer takes 199.8 ps. The hold misses
are the macro clock of section 2.

The SRAM input slack is now 263.0 ps (19.9 ps on the frozen RTL): the
collars' BIST select no longer sits on the write buffer's data paths
(F3). The later routed macro clock also adds to it.

4 Sign-off of the slice
-----------------------

``signoff run signoff/cmc_slice.toml -j 4`` on the slice's final database
took 50 minutes. Its verdict line was:

.. code-block:: text

   SIGNOFF FAIL cmc_slice (not signed off): 22 passed; failed: ir, lvs, parasitics, electrical; open: mutants, routing, slack, record; not applicable: frozen, antenna, rebuilt, levels

IR drop and electrical failed only on their pending rows, which nothing
failed under any more; the rows were removed. LVS and parasitics failed on
the ``clk`` open below, which had no row; rows were added. Mutants caught
24 of 30 (80%, at least 85%) and the four planted faults were caught. The
checks that missed are listed below.

============  ==============================================================
Check         Miss
============  ==============================================================
slack         setup -34.0 ps at SS (``dram_wready`` to ``dram_wdata[45]_reg``,
              13 endpoints), hold -23.7 ps at FF in every mode (paths into
              the way-1 tag macro, 50 endpoints)
routing, lvs  ``clk`` open: the port on M4 at (173.456, 19.164) um does not
              reach ``macro_clock_delay_156886/A``. The ECO's detailed route
              changed the net's wire (978 to 944 wire items) though no cell on
              it changed; ``signoff run --only routing`` on ``routed.odb``
              (a configuration of the session naming that database) passed
              with no open, so the ECO's route made it
parasitics    the same ``clk`` net has partial parasitics at every corner
============  ==============================================================

The electrical check passes (346 slew pins over 0.32 ns before), and so do
IR drop and the routing shorts: their pending rows were removed.

5 Own checks of the slice
-------------------------

============================  ==========  ======================
Check                         Result      Figure
============================  ==========  ======================
SRAM path slack               pass        in 263.0, out 233.3 ps
Scan flush with capture       pass        16 chains, longest 524,
                                          0 unknown bits
Utilization                   pass        51.4%
SLVT share                    pass        10.2%
Hold buffers                  pass        3.13% of cell area
Floorplan targets             pass        channels 6.0 um
============================  ==========  ======================

6 Not run
---------

The top's detailed route, ECO, views and sign-off, flat timing, the clock
skew check on the new layout, and the MBIST and four-state checks on the
new final netlists were not run in this pass.
