=======================================
Project checks: first runs and failures
=======================================

1 Checks
========

The project's own checks cover the targets that the sign-off command does
not measure. Each prints its figures as ``FIGURE name value`` lines and ends
on ``CHECK PASS`` or ``CHECK FAIL``. A missing file, an unread section or a
crash ends on ``CHECK FAIL`` as well, and the make recipe also fails a run
whose last line is not ``CHECK PASS``. The checks and their targets in
``checks/checks.mk`` are listed below.

======================  ============================  =========================================
Target                  Script                        Limit
======================  ============================  =========================================
``check-floorplan``     ``floorplan_targets.py``      Utilization, keep-outs, macro
                                                      orientation, pin sides and bands,
                                                      channels and notch, layers, chains
``check-utilization``   ``utilization.py``            53% planned, at most 53% plus the
                                                      flow's growth allowance measured
``check-vt-share``      ``vt_share.py``               SLVT at most 28% of the cells
``check-hold-buffers``  ``hold_buffers.py``           Hold buffers under 10% of cell area
``check-sram-slack``    ``sram_slack.tcl``            40 ps setup slack into and out of
                                                      every SRAM in ``func``
``check-reset-x``       ``reset_xcheck.py``           No control output unknown after the
                                                      minimum resets
``check-scan-flush``    ``scan_flush.py``             Every chain shifts, before and after
                                                      one capture clock
``check-mbist-gate``    ``mbist_gate.py``             March C- on 40 macros in 4,000 cycles,
                                                      every fail bit read over APB
======================  ============================  =========================================

Hold buffers are recognized by the name ``hold<N>`` that ``repair_timing
-hold`` gives every buffer it inserts, or by a list of names that the flow
writes (``HOLD_LIST``). A database named ``floorplan``, ``pdn``, ``scan`` or
``placed`` has had no hold repair, so none found there is a note. On any
later database none found is a failure.

The SRAM slack is taken at the slow corner with the ``func`` constraints.
The script sets the 5% derate and the 10% SRAM derate again after reading
them, so that the figure never rests on constraints that have lost them.
Without a SPEF it estimates parasitics from placement and prints
``NOTE estimate``. It also marks ideal clocks while no tree is built.

The scan check traces each chain in the stitched database, from
``scan_in[k]`` through buffers and inverters to ``scan_out[k]`` (at the
top, through each slice's own chain), and writes the netlist from the same
database, so chain order and netlist always agree. No chain file from the
flow is needed.

2 First measurements
====================

No database of the full design existed when the checks were written. They
were first run on the flow's bring-up database of the slice, which has the
specified ports, the ten macros and placeholder logic (8,413 cells after
synthesis, 2,294 flops). The top was checked on a floorplan built by hand
around four copies of that slice's abstract. The figures below are
therefore figures of the checks, not of the design.

==============================  ============  =====================================
Figure                          Value         Remark
==============================  ============  =====================================
``utilization_pct``             38.3          Placeholder logic, limit 65.0
``narrowest_macro_channel_um``  6.000         All sides flush or 6 um and over
``way0_pair_channel_um``        6.014         Ways 1 and 2 alike, way 3 6.068
``band_height_um``              42.504        Over 42 um, see section 4
``corner_span_um``              24.840
``slvt_pct``                    5.5
``hold_buffer_area_pct``        3.97          After a trial ``repair_timing -hold``
``sram_in_slack_ps``            310.2         Estimate, ideal clocks
``sram_out_slack_ps``           635.0         Estimate, ideal clocks
``longest_chain``               144           Trial stitching into 16 chains
==============================  ============  =====================================

The RTL as it stood was also synthesized by the flow's own script, outside
the build folder, to run the netlist checks. The figures of those netlists
are listed below.

==============================  ============  =====================================
Figure                          Value         Remark
==============================  ============  =====================================
Slice cells                     73,622        Plan about 25,000
Slice flip-flops                9,653         Over 16 chains of 600 (9,600)
Top cells                       27,966        Plan about 16,000
Top flip-flops                  4,037         Budget 4,300
Slice ``slvt_pct``              15.0          From the netlist
``core_unknown_samples``        0             601 samples after the core reset
``apb_unknown_samples``         0             76 samples after the APB reset
``mbist_cycles``                2,616         Start write to done read over APB
``mbist_failures``              0             Clean run and two fault runs
==============================  ============  =====================================

The first floorplan of the real slice was checked as soon as the flow wrote
it, with the results below.

==============================  ============  =====================================
Figure                          Value         Remark
==============================  ============  =====================================
``utilization_pct``             46.9          Before scan, taps and repair
``narrowest_macro_channel_um``  6.000
``way0_pair_channel_um``        6.014         Way 3 6.068
``band_height_um``              42.504        Over 42 um, see section 4
``corner_span_um``              24.900
Flip-flops (floorplan report)   10,111        Over 16 chains of 600 (9,600)
==============================  ============  =====================================


3 Failing inputs
================

Every check was run once on an input made bad on purpose, and each
failed. The inputs were copies outside the repository. The lines that
each run printed are given below.

3.1 Utilization
---------------

A copy of the slice settings with ``utilization 0.60``::

    FAIL settings plan utilization 0.6, the specification's is 0.53
    CHECK FAIL

A copy with a growth allowance of -0.20, which puts the limit below the
measured figure::

    FIGURE utilization_pct 38.271
    FIGURE utilization_limit_pct 33.000
    FAIL utilization 38.27% is above 33.00% (the target plus the flow's growth allowance)
    CHECK FAIL

3.2 Keep-outs, orientation and pins
-----------------------------------

The tag macro of way 1 moved 3 um east::

    FAIL macro g_way\[1\].u_tag.g_256x32.u_macro keeps 3.004 um to the next macro on its east side, neither flush nor 6.0 um
    FAIL macro g_way\[2\].u_data.g_256x64.u_macro keeps 3.004 um to the next macro on its west side, neither flush nor 6.0 um
    FAIL way 1 pair channel is 9.014 um, not 6.0 um

The data macro of way 2 turned to R0 in place::

    FAIL macros g_way\[2\].u_data.g_256x64.u_macro and g_way\[2\].u_tag.g_256x32.u_macro overlap
    FAIL data macro g_way\[2\].u_data.g_256x64.u_macro is R0, not MY
    FAIL data macro of way 2 has pins on ['west']

``dram_wdata[0]`` moved to the east edge::

    FAIL pin dram_wdata[0] on the east edge, not west

A database path that does not exist::

    FAIL floorplan_targets stopped on an exception
    CHECK FAIL

3.3 Top floorplan
-----------------

The hand-built top with a 14 um channel on each side and ``pclk`` 5 um off
the notch edge::

    FAIL west channel between partitions is 14.000 um, over 12.0 um
    FAIL east channel between partitions is 14.000 um, over 12.0 um
    FAIL u_slice1 band pins reach 1.270 um below the top of the notch
    FAIL u_slice3 band pins reach 1.270 um below the top of the notch
    FAIL pin pclk is not on the notch edge

3.4 Chains
----------

One flop's ``SI`` disconnected in the middle of chain 3::

    FAIL scan_in[3]: chain stops at net _00897_ after 35 flops
    FAIL 144 scan flops are on no chain

The same flops stitched into three chains::

    FAIL chain 0 holds 765 flops, over 600
    FAIL chain 1 holds 765 flops, over 600
    FAIL chain 2 holds 764 flops, over 600
    FAIL 3 complete chains, the level needs 16

One flop's ``SE`` moved to ``mbist_mode``, which the scan flush holds low,
so the chain traces but cannot shift::

    FAIL flush: scan_out[12] is x at clock 158, expected 0
    FIGURE shift_mismatches 128
    CHECK FAIL

3.5 Threshold share, hold buffers and SRAM slack
------------------------------------------------

35% of the LVT and RVT cells swapped to their SLVT twins::

    FIGURE slvt_pct 38.551
    FAIL SLVT share 38.55% is over 28.0%

The placed database taken as one that has been through hold repair, and a
repaired database with a list that names every buffer and inverter::

    FAIL no hold buffer found in a database that has been through hold repair
    FAIL hold buffers take 11.69% of the cell area, the limit is under 10.0%

The ``func`` constraints with the clock period cut to 700 ps::

    FIGURE sram_in_slack_ps -239.8
    FAIL paths into the SRAMs keep -239.8 ps, under 40 ps

3.6 Reset check
---------------

The synthesized top netlist with the feedback of ``host_req_ready_reg``
taken from its own output instead of its reset logic::

    FAIL host_req_ready is unknown at 39.375 ns
    FIGURE core_samples 601
    FIGURE core_unknown_samples 601
    CHECK FAIL

3.7 MBIST
---------

The synthesized top netlist with fail bits 3 and 4 of ``u_slice2`` crossed
on their way to the APB registers::

    FAIL faults on even macros: fail bits 5554d55555, expected 5555555555
    FAIL faults on odd macros: fail bits aaab2aaaaa, expected aaaaaaaaaa
    FIGURE mbist_cycles 2616
    CHECK FAIL

3.8 Flat timing
---------------

Flat timing (``flow/flat_timing.tcl``, not a check of ``checks/`` but run by
``make signoff``) reads each SPEF and fails when drivers are left without
parasitics. With a copy of the slice's fast SPEF that keeps only its first
net, the run of ``func`` at FF printed::

    FIGURE flat_unannotated_drivers_func_fast 264742
    FIGURE flat_partially_unannotated_drivers_func_fast 4944
    FAIL flat timing: 264742 drivers without parasitics

The first flat run, before this test existed, read the SPEF files with
``-corner`` and left 234,240 drivers without parasitics, which made its
figures wrong; see the record ``frozen_rtl_signoff``.

4 Findings
==========

The spine-side band of the bring-up slice reaches 42.504 um up the east
edge. The flow spreads the band over ``band_height`` measured from the core
edge, so the core margin (0.48 um) and half a pin come on top. The 42 um is
the part of the southern slices' inner edge above the notch and is counted
from the slice's own edge, so the check measures from the die edge. The
fix belongs in the pin placement (start the band at the die edge or
shorten it by the margin).

In the flow's top floorplan the die stays a rectangle and the notch is a
hard blockage with obstructions, and the notch-edge pins sit at the top of
the notch, inside the die outline. The check accepts either a notched die
outline or such a blockage. A notched outline (``initialize_floorplan
-die_area`` with eight corners, which this OpenROAD accepts) would put those
pins on the die boundary.

The flow's top floorplan of four bring-up slices passes every pin and
partition check (channels 10.2 um, notch 99.564 by 95.310 um), but the band
pins of ``u_slice1`` and ``u_slice3`` reach 0.078 um below the top of the
notch. This is the same 0.5 um of band overrun seen from the top.

The slice as synthesized holds more flip-flops than 16 chains of 600 can
take (9,653 in the netlist here, 10,111 in the flow's floorplan report), so
the chain check will fail on the first stitched database unless the RTL
loses about 500 flip-flops or the chain count changes.

On the bring-up slice the scan flush shifts every chain correctly, but the
capture clock loads unknown values, because its placeholder logic reads
the SRAM output while the macro is idle in ``test_mode``. The real slice
bypasses its macros in ``test_mode``, so this is expected to pass there.

5 Final layouts of the frozen RTL
=================================

Every check ran on the final databases and netlists of the frozen RTL
(commit 1d792a3, routed, ECO skipped, decap fill by ``flow/fill.py``), in
the build made at commit 4c1e8e6 of the flow. The figures are below.

==================================  ==========  =========  ======================================
Check and figure                    Slice       Top        Verdict
==================================  ==========  =========  ======================================
``utilization_pct``                 51.7        --         pass (53% planned, 65% at most)
channels between partitions (um)    --          10.2       pass (12 at most)
``slvt_pct``                        5.7         7.5        pass (28% at most)
``hold_buffer_area_pct``            3.08        0.44       pass (under 10%)
``sram_in_slack_ps``                19.9        --         **fail** (40 ps)
``sram_out_slack_ps``               223.1       --         pass
chains, longest chain               16, 521     8, 506     pass (floorplan check)
``shift_mismatches``                0           0          pass
``unknown_captures``                4           60         **fail** (design review, F1)
``core_unknown_samples``            --          0          pass (601 samples)
``apb_unknown_samples``             --          0          pass (76 samples)
``mbist_cycles``, failures          --          2,616, 0   pass (4,000 at most, gate level)
==================================  ==========  =========  ======================================

The scan check shifts every chain of both levels cleanly, but its capture
clock loads unknown values from the idle SRAM macros into the collar
flags (design review, finding F1). The SRAM input slack of 19.9 ps is
under the 40 ps target. Both stand in ``signoff/pending`` under the
project's own keys.

6 Not run yet
=============

- ``check-reset-x`` on the RTL: Icarus stops on 280 elaboration errors in
  the slice RTL (variable array indices in constant contexts, for instance
  in ``cmc_read_path``), so that run fails. The check passes on the
  synthesized and final netlists instead.
- The checks on the RTL after the freeze (findings F1 and F2): its layout
  has not been built; the scan check ran on its stitched slice only (see
  ``frozen_rtl_signoff``).
