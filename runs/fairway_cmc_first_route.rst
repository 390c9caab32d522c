Top, first detailed route and views
===================================

The top of the frozen RTL (commit 1d792a3) was routed against the slice
views written after the slice's clock tree. It reached no violation in
about 140 minutes on four threads and used up to 22 GB. The first try
beside the slice's route was stopped by the kernel for lack of memory.
The ECO stage was skipped (``make fairway_cmc-views ECO=none``), and the
final database renamed 11 nets that shared a delay buffer's name.

The views were written against the routed slice's own views. The table
gives the figures of ``flow/final.tcl`` by mode and corner.

==========  ==========  ==========  ==========  ==========
Mode        Setup SS    Hold SS     Setup FF    Hold FF
==========  ==========  ==========  ==========  ==========
func        -40.7       +2.6        +217.7      -5.7
mbist       -40.7       +2.6        +217.7      -5.7
shift       +3,139.8    -65.2       +3,664.0    -30.8
==========  ==========  ==========  ==========  ==========

Times are in ps. Global route had 24 overflow cells and -6.95 ps after
repair, so extraction and the routed slice views cost about 34 ps of
setup. Hold in shift comes from the scan enable, which the flow holds at
0 and so never repairs. The top's whole sign-off run and flat timing are
not recorded here.

Whole sign-off run
------------------

``signoff run signoff/fairway_cmc.toml -j 4`` on this database was killed
by the kernel for lack of memory after 25 minutes, while its routing, IR
and DRC checks ran: its own process held 40 GB of the machine's 47 GB. It
gave no verdict. Before that it reported lock, design, size, bench,
coverage, gatesim, equiv, rtl, antenna, grid, placement, macros,
parasitics, corners and power as passed (the last nine failed only on
pending rows under which nothing failed). Its misses are listed below.

===========  ===============================================================
Check        Miss
===========  ===============================================================
structure    ``apb_prdata[31]`` constant, ``apb_pwdata[30:31]`` unread, not
             yet listed with a reason
crossings    256 crossings without a ``[[crossing]]`` entry
electrical   130 pins over the 0.32 ns slew limit at SS, one over its
             capacitance limit
slack        setup -40.1 ps at SS from ``dram0_wready`` into slice 0, output
             setup -7.0 ps, hold -6.7 ps at FF
===========  ===============================================================

Routing, IR, DRC, LVS, clocks, the SDC checks, levels, goals and record
were not reported. They stand in the pending list with a reason that
starts with "tool:". Flat timing across both levels was not run.
