===============================
Untraced slice mutant survivors
===============================

1 Survivors
===========

At the release bars, where only the design's own bench ``fairway_cmc_tb``
counts, the slice's mutants check of record ``slice_mutants`` (section 1.3)
left three survivors that had not been traced: mutant 3 of the ``all``
draw and mutants 102 and 109 of the control draw. Mutant 3 is traced and
proved equivalent in record ``mutant_proofs`` (section 3.2). The other two
and their outcome are listed below.

====  ============================================  ===================================
No.   Mutant as drawn                               Outcome
====  ============================================  ===================================
102   ``test_mode`` stuck at 1 as the load enable   No legal input sequence shows it at
      of ``bypass_q`` in                            a port (section 3). Proved
      ``u_meta_cache.g_way[0].u_data``              equivalent within each mode in
      (``cmc_sram.sv``, line 116)                   record ``mutant_proofs``
109   The update value of ``next_base`` stuck at    Caught by a new check of the write
      0 in ``u_dram_port`` (``cmc_dram_port.sv``,   backlog in ``test=workload``
      line 692)                                     (section 2)
====  ============================================  ===================================

Each mutant was read from the check's mutated netlist and applied by hand
to a scratch copy of the RTL in the build folder, in all four slice
instances, as the slice's check places it. The bench was built on each copy
with the bench check's Verilator command and run with its eleven plusargs
entries.

2 Mutant 109, staging row of the next write line
================================================

2.1 Trace
---------

The DRAM port holds up to two write lines and stages their 256-bit rows in
two staging rows used as a ring. ``next_base`` names the row at which the
next line taken starts. It toggles after a line of one or two sectors,
which takes one row, and holds after a line of three or four sectors, which
takes both. While the head line sends its beats from one row, the next
short line therefore reads its row from the write buffer into the other.

The check's description reads like a changed reset value, but that value is
0 already. In the mutated netlist, where ``_057033_`` selects the mutant,
it sits on the register's input after the ``take_any`` multiplexer and
ahead of the reset gate.

::

    assign _056987_ = _051418_ & ~(_057033_[109]);   // take_any ? next_base ^ ~new_pair : next_base
    assign _051480_ = _050544_ & _056987_;           // reset_n
      _050610_ <= _051480_;                          // next_base

``next_base`` is therefore 0 in every cycle, and every line starts at row 0.
A short line behind another short line can read its row (``read_tail``)
only after the head line has loaded its last beat and left. The take,
row-held and capture logic all use the same ``next_base``, so no held row
is overwritten and every write still carries its own data and strobes.
Only timing changes, and with it the rate of a write backlog of short
lines. Full lines take both rows in either design, and reads do not
pass the staging rows, so both of those rates are unchanged.

The bench printed the figure that shows it, ``write_burst_pct``, but checked
no bar on it, so every run passed.

2.2 New check
-------------

The plan's budgets (section 10, write bandwidth) state that a write backlog
moves one burst every two cycles for lines of one or two sectors and one
every four cycles for lines of three or four, and the interface
specification (section 7) that the port moves one burst every two cycles.
``test=workload`` now fails when its backlog of two-sector lines that
straddle two bursts moves a burst in fewer than 95% of two-cycle slots on
any port, and when its backlog of full lines does so in fewer than 47.5%.
The write rates are stated without a margin, so the read backlog's bar of
95% of the stated rate is taken for both. The check adds no cycles, since
both windows were already run. The full-line bar does not see mutant 109
and was added because the same budget line states it.

2.3 Runs on the copy
--------------------

The results of the eleven runs on each design are listed below.

=====================  ===========================  ===========================
Design                 Bench before                 Bench after
=====================  ===========================  ===========================
Unchanged RTL          11 of 11 pass,               11 of 11 pass,
                       ``write_burst_pct`` 100.00   ``write_burst_pct`` 100.00
Mutant 109 by hand     11 of 11 pass,               ``test=workload`` fails,
                       ``write_burst_pct`` 61.72    the other 10 pass
=====================  ===========================  ===========================

The failing run printed the following lines.

::

    bench: write backlog port 0: 188 beats in 303 cycles, 62.0% of slots
    bench: write backlog port 1: 187 beats in 303 cycles, 61.7% of slots
    bench: write backlog port 2: 188 beats in 303 cycles, 62.0% of slots
    bench: write backlog port 3: 187 beats in 303 cycles, 61.7% of slots
    FIGURE write_burst_pct 61.72
    ERROR t=7763000 cycle=6210: a write backlog of two-sector lines moved a burst in 61.7% of
          slots, the specification asks one every two cycles
    BENCH FAIL

On the unchanged RTL each port moves 172 beats in 172 cycles.

3 Mutant 102, scan bypass of metadata data way 0
================================================

3.1 Trace
---------

In ``test_mode`` each SRAM wrapper holds its macro idle and returns
``bypass_q``, a register of the macro's inputs folded to the word width, as
read data. ``bypass_q`` loads only while ``test_mode`` is 1 and is read only
then. Under the mutant the bypass register of data way 0 loads in every
cycle. Functional and MBIST cycles read the macro's own output, the
collar included, so they cannot tell the two apart, and from the first edge
in ``test_mode`` on both registers hold the fold of the last edge. The
designs differ only in the read data of that way in the first cycle after
``test_mode`` rises, before the first edge at which it is 1. There the RTL
returns the copy from the end of the last scan session (or the power-up
value) and the mutant a copy of the inputs at the last functional edge.

In that cycle ``data_rdata[0]`` reaches only ``selected`` and, at the next
edge, ``result_entry`` (``cmc_meta_cache.sv``, line 397). ``result_entry``
is used only under ``result_valid``: by the lookup outcome of the request
queue (``decide``, ``slot_base``) and by the relocation engine's read of its
entry. ``result_valid`` is 1 then only when the metadata port made a read, a
lookup or a relocation's update read, at the last edge before ``test_mode``
rose. The unqualified copies (``result_entry``, ``slot_base``) are loaded
again in every following cycle, and ``scan_out`` is 0 in the RTL. The
mutant can therefore reach a port of the slice or of the top only when
``test_mode`` rises while a request is being looked up.

3.2 No legal sequence
---------------------

The interface specification makes ``test_mode`` a static input (sections
2.1 and 8.1) that changes only between modes (section 11), and the
integration notes (sections 5 and 7.2) change it only while the block is
idle and start every pattern with a shift of a whole chain. With the block
idle no metadata read is in flight, so no port can differ. If
``test_mode`` rose during a lookup all the same, the specification gives no
outcome for that request, and both designs take a bypass copy in place of
the stored entry. A test could take no expectation from the specification
there, so no case was written.

The bench already makes a legal entry. ``test=reset_apb`` ends by raising
``test_mode`` for about 20 cycles once the block is idle and reading APB
registers on ``clk``, and the mutant passes it.

3.3 Scratch experiment
----------------------

A scratch copy of the bench, outside the repository, printed a hash of
every output of ``fairway_cmc`` at every falling edge of ``clk``. It was
built on the RTL and on a copy with mutant 102 applied by hand to data way
0 of all four slices. The legal run brings the block up, runs mixed traffic
with relocations, waits until the block is idle, and applies three scan
patterns (600 shift cycles, one capture, 600 shift cycles), with traffic,
read-back and storage checks between them. The other run raises
``test_mode`` for one cycle right after a relocation's update read of way
0, which it finds by looking inside the design. The results are listed
below.

============================  ===============  ================  ==========================
Run                           RTL              Mutant 102        Outputs
============================  ===============  ================  ==========================
Scan patterns, block idle     pass             pass              equal in all 11,527
                                                                 cycles, 3,606 of them in
                                                                 ``test_mode``
``test_mode`` raised after    fail, 41 errors  fail, 40 errors   first differ at cycle
an update read (illegal)                                         4,927, nine cycles after
                                                                 the first raise
============================  ===============  ================  ==========================

Both designs fail the illegal run in the same way, with status 3 and lost
data for lines whose entry the bypass copy replaced, and the errors differ
only in detail (27 and 40 lines with status 3). The specification's
outcomes therefore do not separate them there either.

3.4 Proof that would settle it
------------------------------

A sequential equivalence proof over ``cmc_slice`` would settle the mutant,
with the following terms.

- Designs: the slice RTL and the same RTL with ``bypass_q`` of
  ``u_meta_cache.g_way[0].u_data`` loaded in every cycle, both from the
  same start state.
- Compared outputs: every output of ``cmc_slice`` (``req_credit``,
  ``req_wcredit``, ``rsp_``, ``cfg_``, ``bist_fail``, ``dram_`` and
  ``scan_out``), in every cycle.
- Macros: the four kit models as memories of their own in each design, or
  cut out with their outputs taken as free inputs common to both.
- Assumption: ``test_mode`` is constant over the trace, since the interface
  specification makes it a static input (sections 2.1, 8.1 and 11).
- Invariant for induction: all state of the two designs is equal except
  ``bypass_q`` of that wrapper, and that register is equal too while
  ``test_mode`` is 1.

With ``test_mode`` at 0 the register is never read, and at 1 both designs
load it at every edge, so the invariant is inductive in one step. A
stronger form lets ``test_mode`` change at an edge only when no request is
outstanding at the slice's ports (every request taken has sent the last
beat of its response), which is the integration notes' idle block. It needs
a further invariant that ties that count to an empty request queue and a
metadata port that made no read at the last edge.

The first form was run on the wrapper alone, with its macro cut out and
both outputs (``rdata`` and ``bist_fail``) compared in every cycle, since
with ``test_mode`` held nothing else in the slice can differ (record
``mutant_proofs``, section 3.1). It passes, and it fails as it must when
``test_mode`` may change. The stronger form was not written, so a change
of ``test_mode`` with a lookup in flight is still covered only by the
argument of section 3.2.

4 Result
========

The slice's mutants check was run on the changed bench with the command
below, in 506 s.

::

    signoff run signoff/cmc_slice.toml --only mutants -j 4 --out build/mutants_slice

It reported the following.

::

    PASS  mutants      2 of 2 items passed, 505 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 3 (all): rtl/lib/cmc_sram.sv:52: 'bist_read | bist_write' stuck at 1,
                in the logic of u_write_buffer.u_sram.bist_access
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
          note: survivor 102 (control): rtl/lib/cmc_sram.sv:116: u_meta_cache.g_way[0].u_data.test_mode
                stuck at 1 as the condition of 'bypass_q <= bypass_fold;', in the logic of
                u_meta_cache.g_way[0].u_data.bypass_q

Mutant 109 is now caught by ``test=workload`` with the line of section 2.3.
The top's mutants check was run once with the command below, in 1,008 s.
Its draw holds neither mutant, and every verdict and catching run is as in
the last whole run: survivors 5, 17, 19 and 20 of the ``all`` draw and 92
and 108 of the control draw, which record ``top_mutants`` answers.

::

    signoff run signoff/fairway_cmc.toml --only mutants -j 4 --out build/mutants_top

The results of both levels before and after the change are listed below.
"Before" is the last whole run on the same RTL.

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
Slice, all modules                     29 of 30 (96.7%)    29 of 30 (96.7%)
Same, own bench alone                  28 of 30 (93.3%)    28 of 30 (93.3%)
Slice, control logic                   18 of 20 (90%)      19 of 20 (95%)
Same, own bench alone                  17 of 20 (85%)      18 of 20 (90%)
Slice survivors                        3, 102, 109         3, 102
Top, all modules                       26 of 30 (86.7%)    26 of 30 (86.7%)
Top, control logic                     18 of 20 (90%)      18 of 20 (90%)
Top survivors                          5, 17, 19, 20, 92,  5, 17, 19, 20, 92,
                                       108                 108
=====================================  ==================  ==================

The bench passes at both levels with the commands below, 14 of 14 items
for the slice in 89 s and 15 of 15 for the top in 85 s.

::

    signoff run signoff/cmc_slice.toml --only lock,design,bench -j 4 --out build/bench_slice
    signoff run signoff/fairway_cmc.toml --only lock,design,bench -j 4 --out build/bench_top

Every figure is as before at both levels, as listed below. The bench
prints no ``cycles`` figure, so there is no ``bench_cycles``. Every run ends
at the same simulated time as before, and the eleven runs took 21.1 s
together at the slice and 20.0 s at the top, against 14.3 s and 15.3 s in
the last whole run, while other jobs ran on the machine.

==========================================  ==========  ==========
Figure                                      Before      After
==========================================  ==========  ==========
``bench_host_accept_pct``                   98.09       98.09
``bench_metadata_hit_pct``                  93.6        93.6
``bench_workload_cycles``                   2,100       2,100
``bench_dram_burst_pct``                    100         100
``bench_write_burst_pct``                   100         100
``bench_write_full_burst_pct``              50          50
``bench_same_block_write_accept_pct``       27.84       27.84
``bench_four_sector_read_rsp_pct``          70.42       70.42
``bench_mbist_cycles``                      2,616       2,616
``bench_config_transfer_cycles``            72          72
``bench_apb_push_retries``                  124         124
``bench_hit_command_edges``                 8           8
``bench_slot_bound_response_pct``           99.4        99.4
``bench_slot_bound_trickle_response_pct``   99          99
``bench_reads_beside_slow_chunks_cycles``   104         104
``bench_writes_answered_with_data_held``    2           2
==========================================  ==========  ==========

The following failed or went unchecked.

- The proof of section 3.4 was run in its first form only (record
  ``mutant_proofs``, section 3.1). The stronger form, with ``test_mode``
  changing while the block is idle, was not written, and the scratch
  experiment covers one seed.
- In the top's mutants check the step that sets aside survivors whose
  differences no output uses did not run. Its Yosys process was stopped
  by the machine's out-of-memory killer at 10.9 GB while other jobs held
  most of the memory (``yosys exited with -9``). In the last whole run the
  same step ran to its end (13.6 GB peak) and set no survivor aside, so the
  counts are not affected.
- The bars of section 2.2 are checked on the bench's one seed, in windows
  of 160 and 120 writes on each pair of ports.
- Mutant 3 was not traced here. Record ``mutant_proofs`` (section 3.2)
  traces it and proves it equivalent within each mode.
