Both levels placed after the review fixes
=========================================

The RTL of commit 1d792a3 holds the fixes of the review of the changed
architecture and the cut of the metadata-port path. Both levels were taken
through global placement and the clock tree at 1.25 ns in one build, with
the slice's side pins on M4 alone.

1 Slice
-------

The pending fill set compare is registered a cycle earlier, and beat 0 of
a write is loaded once its command is in the command register, which
takes ``dram_cmd_ready`` off the 288 load enables of the write-data
register. The table compares the slice before the cut with two runs after
it. The second also carries the response-link change of design review A3.

===============================  ============  ============  ============
Figure                           0d43017       51a9573       1d792a3
===============================  ============  ============  ============
Cells after synthesis            62,010        62,619        62,848
Flip-flops                       8,324         8,328         8,328
Global placement, WNS (ps)       -117.7        +19.1         -55.5
Global placement, TNS (ps)       -22,239       0             -507
Failing endpoints                587           0             10
Worst SRAM slack in, out (ps)    216, 205      166, 246      129, 250
Clock tree, WNS (ps)             --            --            +0.4
Clock tree, hold (ps)            --            --            +10.0
===============================  ============  ============  ============

The last run's worst paths run from ``u_dram_port.read_busy_reg`` to the
scheduler's bank registers (ten endpoints, -55.5 to -48.6 ps). The read
slot's busy flag now also waits for the burst compare against older write
lines (design review B1), and the scheduler's pick reads it. The miss is
within the 5% bar (-62 ps), and repair after the clock tree closed it.
The placer moves this slack by about 70 ps between netlists that differ in
a few cells, so a margin at placement is not a stable figure here.

2 Top
-----

The top RTL carries the slot loop of design review A1 and the APB fixes
(D1, D2, D4, E1). It was placed against the slice views written after the
slice's clock tree.

===============================  ==============  ==============
Figure                           f33f427         1d792a3
===============================  ==============  ==============
Cells after synthesis            27,232          27,797
Flip-flops                       4,036           4,096
Die (um)                         510.4 x 365.0   479.7 x 342.9
Global placement, WNS (ps)       -21.4           -14.3
Global placement, TNS (ps)       -360            -260
Clock tree, WNS (ps)             --              -0.8
Clock tree, hold (ps)            --              +5.2
===============================  ==============  ==============

The slices' clock pins stand 367 to 391 ps ahead of the top's flip-flop
mean, against 380.6 ps that the slice views give for the slice's own
insertion delay.

3 Not checked
-------------

The top's figures use the slice's views from its clock tree, not from the
routed slice. The slice's flip-flop count and cells are from synthesis,
before scan and repair.
