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
