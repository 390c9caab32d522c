Gate-level MBIST, scan and reset checks on the final netlists
=============================================================

The three simulation checks of ``checks/`` were reworked and run on the
final netlists and databases of the last complete build of both levels.
That build is the frozen RTL (commit 1d792a3, routed, ECO skipped, see the
record ``frozen_rtl_signoff``). The hashes of ``rtl/lib/cmc_sram.sv`` and
``rtl/slice/cmc_slice.sv`` in the slice's ``synth.inputs`` are those of
that commit, so neither the collar fix (design review, finding F1) nor the
later collar gating by ``mbist_mode`` is in these netlists.

Every run is one Icarus 13.0 simulation of the top's ``final.v`` with the
slice's ``final.v`` for its four instances, the ASAP7 cell models and the
behavioural SRAM models of ``models/``. No SDF is read. Cells are zero
delay and every flop and latch output has 10 ps, which each run states in
its log::

    NOTE delay model: no SDF, zero-delay cells with 10 ps on every flop and latch output, SRAM models zero delay

The commands were the ``checks.mk`` targets with ``BUILD`` set to a
folder outside the repository and ``NETLIST``, ``SLICE_NETLIST``, ``DB``
and ``SLICE_DB`` set to the build's ``final.v`` and ``final.odb`` of each
level.

1 MBIST
-------

The check compiles the design once and runs three simulations in
parallel. Each applies a core reset, waits out the tag sweep, starts March
C- over APB, polls STATUS until mbist_done and reads MBIST_FAIL 0 to 3. The
run fails unless the 40 fail bits read equal the expected set exactly and
mbist_fail_any agrees with them.

Defects are planted in the simulation models, not in the design. The check
wraps every SRAM model in ``checks/sram_defect.sv``, which reads the
plusarg ``+sram_defect`` and applies a defect to the one macro whose
instance path it names: a read-data bit stuck at a value, or an address
bit that the decoder ignores, so that each word with that bit set aliases
to the word without it. The slice instances are read from the top
netlist, and the macros and their fail bits from the slice netlist (the
kit macro, and for the metadata macros the way index in the instance
name). A defect that no macro takes fails the run, and so does a defect
taken by a macro that was not named. Each defect run holds one defect in
every slice, each in a different kit macro, so every slice has exactly one
bit to set. The defects of the three runs are listed below.

=========================  =====  ============================  ==================  ========
Run                        Slice  Macro                         Defect              Fail bit
=========================  =====  ============================  ==================  ========
``clean``                  all    none                          none                none
``stuck_data_bits``        0      ``g_way[3].u_data`` (256x64)  bit 63 stuck at 0   3
``stuck_data_bits``        1      ``g_way[3].u_tag`` (256x32)   bit 30 stuck at 1   17
``stuck_data_bits``        2      write buffer (64x256)         bit 253 stuck at 0  28
``stuck_data_bits``        3      free-chunk buffer (64x28)     bit 24 stuck at 1   39
``aliasing_address_bits``  0      free-chunk buffer (64x28)     address bit 0       9
``aliasing_address_bits``  1      write buffer (64x256)         address bit 1       18
``aliasing_address_bits``  2      ``g_way[0].u_tag`` (256x32)   address bit 2       24
``aliasing_address_bits``  3      ``g_way[0].u_data`` (256x64)  address bit 3       30
=========================  =====  ============================  ==================  ========

The fail bits are numbered as one 40-bit word, slice k at bits 10k to
10k + 9. The masks expected and read over APB are listed below.

=========================  ============  ============
Run                        Expected      Read
=========================  ============  ============
``clean``                  0000000000    0000000000
``stuck_data_bits``        8010020008    8010020008
``aliasing_address_bits``  0041040200    0041040200
=========================  ============  ============

Every run took 2,616 core cycles from the start write to the done read.
The check's last lines::

    NOTE stuck_data_bits: fail bits 8010020008, expected 8010020008
    NOTE aliasing_address_bits: fail bits 0041040200, expected 0041040200
    FIGURE mbist_cycles 2616
    FIGURE mbist_runs 3
    FIGURE mbist_planted_defects 8
    FIGURE mbist_failures 0
    CHECK PASS

The check took 6 min 58 s, with three simulations of about 1.9 GB each.

1.1 Failing inputs
^^^^^^^^^^^^^^^^^^

Two runs were made on bad inputs, from copies outside the repository.
With a copy of ``mbist_gate.py`` whose fail-bit map exchanges the data and
tag macros and the two 64-word macros, every one of the eight defects is
expected at a wrong bit::

    FAIL stuck_data_bits: fail bits 8010020008 differ from the expected 4020002080 in bits c030022088
    FAIL aliasing_address_bits: fail bits 0041040200 differ from the expected 0400180100 in bits 04411c0300
    FIGURE mbist_failures 2
    CHECK FAIL

With a copy of the slice netlist in which ``bist_fail[3]`` is tied low
instead of driven by its output buffer, the defect in way 3's data macro
of slice 0 is missed::

    NOTE stuck_data_bits: fail bits 8010020000, expected 8010020008
    FAIL stuck_data_bits: fail bits 8010020000 differ from the expected 8010020008 in bits 0000000008
    FIGURE mbist_failures 1
    CHECK FAIL

A first try of that copy declared the new net after its use, and Icarus
stopped with ``Net cut_output_net is not defined in this context``. The
check ended on ``FAIL the check stopped on an exception`` and
``CHECK FAIL``.

2 Scan
------

The chain order, lengths and inversions still come from the databases,
traced by ``scan_chains.py``. The check now also fails on a chain over 600
flops or on a chain count other than 16 for the slice and 72 for the top.
Given ``NETLIST`` on the make command line it simulates the named
netlists instead of the databases' own, so a netlist that disagrees with
its database fails the shift. The testbench now samples ``scan_out``
before each shift clock. The previous version shifted once between the
capture and its first sample and never observed the 72 flops next to the
``scan_out`` ports. Every unknown bit of the unload is named by the flop
that captured it.

The results on the final netlists are listed below.

===========================  =========  =========
Figure                       Slice      Top
===========================  =========  =========
``chains``                   16         72
``longest_chain``            521        521
``scan_flops``               8,328      37,359
``checked_bits``             2,064      9,522
``shift_mismatches``         0          0
``unloaded_bits``            8,328      37,359
``unknown_captures``         4          60
Run time                     3 min      16 min
===========================  =========  =========

Every chain shifts at both levels. The capture leaves unknown bits, so
both runs end on ``CHECK FAIL``. Every unknown bit comes from a collar
compare flag, ``collar_one_reg`` or ``collar_zero_reg``. The slice alone
gives those of the write buffer and the free-chunk buffer::

    FAIL capture: scan_out[13] unloads x at step 226, captured by u_write_buffer.u_sram.collar_zero_reg
    FAIL capture: scan_out[13] unloads x at step 228, captured by u_write_buffer.u_sram.collar_one_reg
    FAIL capture: scan_out[9] unloads x at step 231, captured by u_chunk_buffer.u_sram.collar_zero_reg
    FAIL capture: scan_out[13] unloads x at step 347, captured by u_chunk_buffer.u_sram.collar_one_reg

At the top the 60 are both flags of all ten collars in ``u_slice0``,
``u_slice1`` and ``u_slice2``, and none in ``u_slice3``, for example::

    FAIL capture: scan_out[21] unloads x at step 226, captured by u_slice0/u_write_buffer.u_sram.collar_zero_reg
    FAIL capture: scan_out[9] unloads x at step 246, captured by u_slice0/u_meta_cache.g_way[2].u_data.collar_one_reg
    FAIL capture: scan_out[42] unloads x at step 308, captured by u_slice2/u_meta_cache.g_way[0].u_tag.collar_one_reg

In the frozen RTL a collar loads its flags whenever ``read_issued`` is 1,
and in ``test_mode`` its macro is idle and the model's output is unknown.
Synthesis merged the identical ``read_issued`` flops, so each slice has
two: ``u_meta_cache.g_way[0].u_data.read_issued_reg`` drives the eight
metadata collars and ``u_chunk_buffer.u_sram.read_issued_reg`` the two
64-word collars. When the flush pattern leaves a 1 in one of them, the
capture clock loads unknown values into every flag that it drives, which
gives groups of 16 and 4 flags. A probe added to a copy of the testbench
read both flops just before the capture clock of the slice run (QN 1 on
the metadata flop, QN 0 on the 64-word flop), which matches the 4 flags
found. The fix is finding F1 of the design review (the flags hold in
``test_mode``), which is in the RTL since commit 7e4b00d but in no routed
netlist yet. The miss stays in ``signoff/pending``.

2.1 Failing input
^^^^^^^^^^^^^^^^^

A copy of the slice's ``final.v`` with the ``SI`` pin of
``u_read_path.data_q[253]_reg`` (flop 260 of chain 5) tied low was
simulated against the intact databases' chain order, alone and under the
top's ``final.v``. The slice run::

    FAIL flush: scan_out[5] is 0 at clock 521, expected 1
    FIGURE shift_mismatches 62
    CHECK FAIL

The top run, where the cut is in chain 5 of every slice (ports 13, 29, 45
and 61)::

    FAIL flush: scan_out[29] is 0 at clock 521, expected 1
    FAIL flush: scan_out[45] is 0 at clock 521, expected 1
    FAIL flush: scan_out[13] is 0 at clock 522, expected 1
    FIGURE shift_mismatches 282
    CHECK FAIL

3 Reset
-------

The four-state reset check needed no change beyond the shared simulation
code. On both final netlists together::

    FIGURE core_samples 601
    FIGURE core_unknown_samples 0
    FIGURE apb_samples 76
    FIGURE apb_unknown_samples 0
    CHECK PASS

4 Before and after
------------------

The figures of the previous runs (record ``checks``, section 5) and of
these runs are compared below.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
``mbist_cycles``                2,616               2,616
MBIST defect runs               read data of 20     8 planted defects,
                                macros forced to    4 kit macros
                                0, two runs
MBIST result                    pass                pass
Flops observed in the unload    slice 8,312,        slice 8,328,
                                top 37,287 (one a   top 37,359
                                chain fewer)
``unknown_captures``            slice 4, top 60     slice 4, top 60
Chain limits checked            floorplan check     floorplan and scan
                                only                checks
``core_unknown_samples``        0                   0
==============================  ==================  ==================

5 Open and unchecked
--------------------

- The scan capture loads unknown values (4 in the slice, 60 at the top)
  until the RTL with finding F1 is routed. The checks were not run on the
  RTL after the freeze, since it has no final netlist.
- The captured values are checked for being known, not against an
  expected response. There is no ATPG pattern set.
- The simulations use no SDF, so they show function, not timing. Hold in
  the shift mode is left to static timing.
- The eight defects are one stuck data bit and one aliasing address bit
  for each kit macro, each in one macro. The four defects of one run sit
  in four slices, so a defect that set the fail bit of another slice's
  defective macro would go unseen. Separate runs for each defect would
  take about 20 minutes.
- The stuck bit is modelled at the read output and the alias by forcing
  one address bit to 0. Other decoder faults and coupling faults were not
  planted.
- The top's scan run takes 16 minutes, and the MBIST check about 7
  minutes with three simulations at once.
