==========================================
Slice mutants and planted faults
==========================================

1 Mutants at the slice level
============================

The slice's mutants check draws 30 mutants over all modules of
``cmc_slice`` and 20 more in its control logic, and runs the whole bench of
``fairway_cmc_tb`` on each, with the mutant in all four slice instances.
The first run of this pass was made on the RTL with the collars gated by
``mbist_mode`` and the bench as it stood, with the command below.

::

    signoff run signoff/cmc_slice.toml --only mutants -j 4

The draw of the ``all`` set did not move with the RTL change. The control
set drew the new collar enable as mutant 93. The run reported the
following.

::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    note: survivor 93 (control): rtl/slice/cmc_slice.sv:112: bist_enable_q inverted in
          'bist_enable_q & mbist_mode', in the logic of collar_enable

Each survivor was then run alone on the built mutant bench
(``+signoff_mutant=N``) and traced to the case that should have caught it.
The findings and the bench changes that followed are listed below.

====  ===========================================  ==========================================
No.   Mutant                                       Finding and answer
====  ===========================================  ==========================================
4     ``result_way[1]`` inverted as the select of  The hit update of the pseudo-LRU in set 2
      the hit update of ``lru[set][1]``            skips the left subtree. The replacement
      (``cmc_meta_cache.sv``)                      pattern of the model cases numbers the ways
                                                   from an assumed start state, and from half
                                                   of the start states the pattern did not
                                                   tell the mutant apart. Three steps (4, 1,
                                                   2) were added, after which every start
                                                   state shows it.
19    ``arrive_valid && !arrive_error`` stuck at   A new arrival no longer clears the tail
      0 in the line tail (``cmc_request_queue``)   flag of the older request to its line, so
                                                   the youngest request is taken as the one
                                                   at the highest queue index. New case
                                                   ``line order`` (model cases): a slow read
                                                   at entry 5, then an outgrowing write that
                                                   waits for a chunk and a read of the line
                                                   at entries 0 and 1. The case passes on the
                                                   RTL but did not catch the mutant, and was
                                                   not traced further in this pass.
29    ``candidate[14]`` stuck at 0 in the          Entry 14 drops out of the write batch of
      write batch of the scheduler                 the current bank. New case ``bank order``
                                                   (model cases): with commands held, two
                                                   writes of one bank at entries 14 and 15
                                                   wait together, and must leave oldest
                                                   first, as the plan's scheduler does.
20    ``outcome == OUT_WAIT_FILL`` inverted in     A lookup that does not wait keeps a
      the blocker flag                             blocker. No directed case was written in
                                                   this pass.
2     bit 14 of the second-burst compare of        A read passes a waiting two-burst write
      write line 0 inverted                        line to its second burst. Reads of the
                                                   same line wait in the queue for the write,
                                                   so only a read of another line in that
                                                   burst can pass, and its bytes are not
                                                   written. The mutant changes command order
                                                   and no data. No test.
18    ``entry_phase[0]`` stuck at 1 in             Requests waiting for a fill replay while
      ``fill_pending``                             its read waits in the scheduler and wait
                                                   again. This costs metadata port cycles and
                                                   changes no data. No test.
3     ``bist_read | bist_write`` stuck at 1 in     The write buffer macro is read in idle
      the write buffer's collar                    MBIST cycles. The collar loads only after
                                                   a BIST read, so nothing reaches a port. No
                                                   test, and no proof was run.
10    ``bist_read_q`` stuck at 0                   No BIST read reaches the collars, so no
                                                   fail bit can be set. With the fault-free
                                                   macro models of the bench every March C-
                                                   read matches, so the fail bits stay 0
                                                   either way. No test, and no proof was run.
====  ===========================================  ==========================================

Mutants 3 and 10 (and 93 in the control set) can only be seen with a macro
that stores a wrong value, which the bench cannot make because it does not
reach inside the design. They stay listed as misses. An equivalence proof
of these mutants would need an invariant that ties the macro contents to the
March element, and has not been attempted.

2 Sharpened review cases and planted faults
===========================================

Cases A2, A4, B1, B2 and E1 of the design review (section 3) had not been
seen to fail on a faulty design. A faulty copy of the RTL was written for
each, as a patch in ``tests/cases/``, and the bench was run on it first as
it stood. The cases were then sharpened as follows.

- B1: every write that relocates its line is checked, when answered, to
  have had the write command of its metadata burst taken at the DRAM port
  since it was accepted. Half of the held rounds of case B1 now hold the
  command channel instead of write data.
- A4: the DRAM model fails a read of any other burst between the two reads
  of a straddling slot that the bench names. Case A4 names its two slots.
- E1: the core reset is started at 17 points from 25 ns ahead of the
  push's completion to 23 ns after it. Every STATUS read until the host
  port opens must show ``push_busy`` at 0 with ``core_reset_seen`` at 1,
  and CHUNK_COUNT 0 must read 0 after the reset.

The faulty copies and the result of ``test=review_cases`` on each are
listed below. The faults are planted by the ``faults`` check of the slice's
configuration (A2 to B2) and of the top's (E1).

====================================  =====================  ==============================
Patch                                 Bench before           Sharpened bench
====================================  =====================  ==============================
``fault_a2_demand_from_command``      fails in A2 and A3     fails in A2 and A3
``fault_a4_read_between_bursts``      not run                fails in A4
``fault_b1_lock_released_early``      passes                 fails in B1 (and R6)
``fault_b2_stale_entry``              not run                fails in B2 (and R2, R4)
``fault_e1_push_kept_in_reset``       passes                 fails in E1
====================================  =====================  ==============================

Case B2 now runs first in ``test=review_cases``, and reads both lines
again after each round. On an earlier copy of this fault the lost flags
made case R6 relocate lines again until the chunks ran out, so the run
hung before B2 was reached. The first lines of the E1 run on its copy were
as follows.

::

    ERROR (E1): core reset 6.0 ns after the push started: push_busy read 1 with core_reset_seen
    ERROR (E1): core reset 6.0 ns after the push started: CHUNK_COUNT 0 reads 1, expected 0

The A4 copy was first written to free the read slot after the first burst
of any straddling slot. It hung case R1 at once, so it was narrowed to
slots whose second burst is in the next bank, which is the case of the
review finding. The runs were made with the commands below.

::

    signoff run signoff/cmc_slice.toml --only lock,design,bench,faults -j 4
    signoff run signoff/fairway_cmc.toml --only faults -j 4
    signoff run signoff/fairway_cmc.toml --only lock,design,bench -j 4

3 Result
========

The final mutants run on the changed bench reported the following.

::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The figures before and after are listed below.

=====================================  ==================  ==================
Figure                                 Bench before        Bench after
=====================================  ==================  ==================
Mutants caught, all modules            22 of 30 (73.3%)    24 of 30 (80.0%)
Mutants caught, control logic          17 of 20            17 of 20
Survivors, all modules                 2, 3, 4, 10, 18,    2, 3, 10, 18, 19,
                                       19, 20, 29          20
Review faults caught (of 5)            1 (A2)              5
Bench runs, summed walltime            about 14 s          about 18 s
Bench check, build and runs            80 s                80 to 90 s
=====================================  ==================  ==================

The bench passes on the RTL at both levels (14 of 14 items for the slice,
15 of 15 for the top), with every figure as before. The slice's mutants
check stays open at 24 of 30, below the specification's 26. Mutants 19
and 20 are the next to answer with a test. Mutants 2 and 18 change only
command order and metadata port use, and 3 and 10 only MBIST reads of
fault-free macros. No equivalence proof was run for any survivor.
