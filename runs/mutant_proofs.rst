=============================
Equivalence proofs of mutants
=============================

1 Proofs
========

The mutants checks of both levels leave survivors that the bench cannot
catch because no port shows them: slice mutants 3 and 102 (record
``slice_survivors``) and top mutants 5, 17, 19, 20, 92 and 108 (record
``top_mutants``, section 3). Each of the five listed below was answered by
a sequential equivalence proof of the original RTL against a copy with the
mutation, over the smallest group of modules that the survivor's argument
needs. The proofs are in ``checks/mutant_proofs/``, one miter (``.sv``)
and one SymbiYosys file (``.sby``) for each, and ``make mutant-proofs``
runs them all.

The results of the run of ``make mutant-proofs`` at commit 437ecdc are
listed below. Every proof passed and every negative case failed, as they
must.

======  ==========================  =====================================  ============  ========
Mutant  Group in the proof          Assumptions (interface specification)  Result        Time (s)
======  ==========================  =====================================  ============  ========
102     ``cmc_sram`` 256x64         ``test_mode`` static (2.1, 8.1, 11)    proved (abc   0.7
        (metadata data way 0)                                              pdr)
3       ``cmc_write_buffer`` and    ``test_mode`` static                   proved        151.2
        its reader                                                         (smtbmc z3,
        ``cmc_dram_port``                                                  k-induction)
5       ``cmc_mbist``, the slice's  ``test_mode`` static, and              proved (abc   69.9
        BIST entry registers, one   ``test_mode`` and ``mbist_mode``       pdr)
        wrapper of each macro size  never both 1 (2.1, 11)
19      ``cmc_relocation`` and      ``test_mode`` static                   proved (abc   22.4
        ``cmc_chunk_buffer``                                               pdr)
20      ``cmc_host_ingress``, both  core reset at least 32 cycles          proved        108.7
        credit counters of slice    (12.1), an entry freed only after      (smtbmc z3,
        0, the reset path to the    it was taken, and no more credits      k-induction)
        slice                       than entries (8.2)
17      not run                     needs macros that hold contents        listed miss   --
92      not run                     needs the tag macro contents           listed miss   --
108     draft only (section 5)      needs macros that hold contents        listed miss   --
======  ==========================  =====================================  ============  ========

The command and its totals were as follows, with 26 GB of the machine in
use by a sign-off run beside it, on three cores. The time of a proof
covers all its tasks, which SymbiYosys runs side by side.

::

    /usr/bin/time -v make mutant-proofs

    FIGURE mutant_proof_slice102_seconds 0.700
    FIGURE mutant_proof_slice3_seconds 151.200
    FIGURE mutant_proof_top5_seconds 69.900
    FIGURE mutant_proof_top19_seconds 22.400
    FIGURE mutant_proof_top20_seconds 108.700
    FIGURE mutant_proofs_peak_mb 523
    CHECK PASS
    Elapsed (wall clock) time (h:mm:ss or m:ss): 5:53.07
    Maximum resident set size (kbytes): 535780

The times vary with the load of the machine. The largest process is the
Z3 search of the negative case of mutant 20.

2 Terms common to all proofs
============================

2.1 Designs and start
---------------------

The runner (``checks/mutant_proofs/run.py``) copies the RTL files of each
group into the build folder and writes the mutated module as a copy with
exact text replaced and the module renamed (``_mutant``). Each replaced
text must occur exactly once, so a changed RTL file stops the check
instead of proving another design. The mutations are listed below.

======  ===============================  ==============================================
Mutant  Place                            Copy
======  ===============================  ==============================================
102     ``cmc_sram.sv`` lines 115, 116   ``if (test_mode)`` becomes ``if (1'b1)``
3       ``cmc_sram.sv`` line 52          ``(bist_read | bist_write)`` becomes ``1'b1``
5       ``cmc_mbist.sv`` lines 79 to 91  ``address <= '0`` moves from CLEAR to IDLE
19      ``cmc_chunk_buffer.sv`` line 40  ``~empty`` removed from ``pop_grant``
20      ``cmc_credit_counter.sv`` line   ``total[2]`` taken as 0 in ``send``
        22
======  ===============================  ==============================================

Mutant 5 is written from the description of record ``top_mutants``
(cleared in IDLE and held in CLEAR, only while ``mbist_mode`` is high),
since the check names it by its compare in the address register's case
decode and its mutated netlist was not at hand. In the group of mutant 3
the original ``cmc_write_buffer`` instantiates ``cmc_sram`` and the copy
``cmc_sram_mutant``. The RTL assertion ``slot_for_request`` of
``cmc_host_ingress`` is left out of the copy that proof 20 reads, as the
mutants check reads the RTL without assertions.

Both designs start from one state: every register of the group is equal
in the two, at any value. Where the group has a reset, the core reset is
held in the first two cycles (32 in proof 20, the specification's
minimum), and the outputs are compared from the first cycle after it.
Every input is free and common to both designs. Unknown values of the RTL
(a select beyond an array) are taken as 0 in both designs alike.

2.2 Macros
----------

The kit macros are cut out. A stand-in of each has its read port left
undriven, which the proof script turns into a free input of every cycle
and counts (``select -assert-count``), so that a script that ties the
ports to a constant stops. The module ``macro_pair`` then asserts that both designs write their
macro alike (enable, address and data), which keeps the two contents
equal, and takes the two read words as equal after an equal access at the
last edge, both idle included. After any other access the two words are
unrelated. No proof needs the contents of a macro.

2.3 Assumptions and proof terms
-------------------------------

Each assumption on the inputs cites the interface specification in a
comment of its miter. ``test_mode`` is held over the whole trace, since it
is static within a mode (sections 2.1, 8.1 and 11). Proof 5 also excludes
``test_mode`` and ``mbist_mode`` both at 1, which is no mode of section 11.
Proof 20 holds every core reset for 32 cycles (section 12.1), models the
queue entries of slice 0 as two counters that the top's requests fill and
that free an entry, with its write-buffer line for a write, only while
one is held (section 8.2), and lets slices 1 to 3 return a credit only
while the top holds fewer than the queue depth or 32 (section 8.2).

Three further terms are proof steps, not input rules, and each is sound
because the state it names stays equal until the first cycle in which an
assertion fails:

- the read words of ``macro_pair`` (section 2.2);
- in proof 20, the payload registers of the two request slots (1,122
  flip-flops) are taken as equal, with their capture flags asserted
  equal;
- in proof 20, the credit invariant of section 3.5 is proved on each
  design alone (task ``credits``) and taken as given in the miter (task
  ``proof``).

Most miters also assert an invariant beside the outputs (registers equal,
counts in range). Those assertions are proved with the outputs and guide
the solver. The negative cases leave them out, so that only an output can
fail there. The proofs run on abc pdr, or by k-induction on Z3 for
mutants 3 and 20. Each negative case is a bounded model check on Z3 (12
cycles, 40 for mutant 20), except the depth case of mutant 20 (70 cycles
on Yices).

3 Results
=========

3.1 Slice mutant 102, scan bypass of metadata data way 0
--------------------------------------------------------

The miter compares ``rdata`` and ``bist_fail`` of the wrapper in every
cycle. With ``test_mode`` at 0 the bypass register is never read, and at
1 both designs load it at every edge from an equal start, so the proof is
immediate.

The negative case lets ``test_mode`` change. It fails at step 1, the first
cycle of ``test_mode``, where the original returns the bypass copy of its
last scan session and the mutant the copy of the last functional edge.
This is the difference that record ``slice_survivors`` (section 3.1)
traced. Whether a lookup can be in flight when ``test_mode`` rises is a
property of the whole slice, which the proof does not cover.

::

    slice102 proof: engine_0 (abc pdr) returned PASS
    slice102 negative: engine_0 (smtbmc z3) returned FAIL
    slice102 negative: failed assertion slice102._witness_.check_182 at slice102.sv:112.5-112.39 step 1

3.2 Slice mutant 3, write buffer read in idle BIST cycles
---------------------------------------------------------

The write buffer's one reader is the DRAM port, which takes
``buffer_data`` only in the cycle after ``buffer_grant``. The group holds
both, with the collar enable and the macro block formed from the slice's
registered BIST enable as in ``cmc_slice`` (lines 105 and 112), and every
output of the DRAM port and the buffer's fail bit is compared in every
cycle. A grant needs the macro block low, so the collar enable is low in
that cycle and the two macros make the same access. The invariant states
that every register of the DRAM port and of the collar agrees, and so
does the read data in each cycle in which the port captures it.

The negative case lets ``test_mode`` change. It fails at step 5: an idle
BIST cycle in ``test_mode`` loads the mutant's access bit into the bypass
register, ``test_mode`` falls and rises again, and the port captures that
register two cycles later.

::

    slice3 proof: engine_0 (smtbmc z3) returned pass for basecase
    slice3 proof: engine_0 (smtbmc z3) returned pass for induction
    slice3 negative: engine_0 (smtbmc z3) returned FAIL
    slice3 negative: failed assertion slice3._witness_.check_2560 at slice3.sv:307.7-307.47 step 5

3.3 Top mutant 5, MBIST address cleared in IDLE
-----------------------------------------------

The group is the sequencer, the slice's eight BIST entry registers, its
collar enable, macro block and fail clear (``cmc_slice`` lines 94 to
116), and one wrapper of each of the four macro sizes with free functional
inputs. Every wrapper of one size takes the same bus and differs from the
others only in its functional inputs, so the four stand for all 40. The
compared outputs are ``done``, ``fail``, the macro block, and the read
data and fail bit of every wrapper. The invariant holds the two addresses
equal in RUN and DRAIN and the BIST address equal wherever a read or
write uses it, at the sequencer and after the entry register.

The negative case allows ``test_mode`` and ``mbist_mode`` at 1 together.
It fails at step 10 on the read data of all four wrappers: a run starts,
``mbist_mode`` falls and rises again, the mutant clears its address in
IDLE, and the collars' bypass registers capture the two different BIST
addresses.

::

    top5 proof: engine_0 (abc pdr) returned PASS
    top5 negative: engine_0 (smtbmc z3) returned FAIL
    top5 negative: failed assertion top5._witness_.check_1213 at top5.sv:312.7-312.55 step 10

3.4 Top mutant 19, chunk pop grant without the empty term
---------------------------------------------------------

Every output of the pair that leaves it in ``cmc_slice`` is compared
(fail bit, empty flag, count, chunk wait, engine jobs, entry updates and
done). The invariant is that of record ``top_mutants``: R_POP implies a
count above zero, so the two pop grants agree and so does every register.

The negative case gives both designs a relocation engine that enters
R_POP without the ``!chunk_empty`` condition. It fails at step 4: the
mutant pops the empty buffer and its count wraps to 127.

::

    top19 proof: engine_0 (abc pdr) returned PASS
    top19 negative: engine_0 (smtbmc z3) returned FAIL
    top19 negative: failed assertion top19._witness_.check_1335 at top19.sv:228.7-228.47 step 4

During development the same miter, started without the test_mode rule,
failed at step 6. The mutant grants a pop in the first reset cycle from a
start state in R_POP with an empty buffer, and its bypass register keeps
that access bit when ``test_mode`` falls inside the reset and rises again.
Such a start state is reached only by a scan load, and the RTL has no
chains.

3.5 Top mutant 20, write-buffer credits of slice 0
--------------------------------------------------

The proof has two tasks, both by k-induction (depth 6, Z3). Task
``credits`` proves on each design alone that whenever the top holds a
queue credit for slice 0 it also holds a write credit, now and in the
count that it predicts for the next cycle. It rests on conserved sums
(the top's credits, those pending or in flight in the slice and the
entries held add up to the queue depth, and to 32 for lines), on the
slice's pending write credits exceeding its pending queue credits by at
most eight, and on the top's slot and link-select state. Task ``proof``
takes that invariant as given and compares every output of the host port
and the four request links, with every register equal but the write
credits of slice 0.

The negative case runs the miter without the credit invariant on a
counter with ``total[5]`` taken as 0, which holds all 32 write credits. It
fails at step 36, just after the 32-cycle reset, at the outputs: the
original sends a write to slice 0 on its first write credit, and the
mutated design holds none. The depth case (task ``depth``) runs
mutant 20 with ``QUEUE_DEPTH`` at 29, which section 8.1 allows. It fails
at step 63: with 27 writes held and one taken, the top of the mutant still
holds a queue credit for slice 0 but predicts no write credit, so the next
write to slice 0 would wait in the mutant and not in the original. That
last step is inferred, since the depth case was not run on the miter.
Mutant 20 is therefore equivalent only because ``QUEUE_DEPTH`` is 28 or
less, and it becomes a real difference at 29 to 32. At such a depth a
bench case that keeps 29 writes to one slice outstanding (its
``dram_cmd_ready`` held low) and checks that the 29th is taken would catch
it. The bench cannot set the parameter (it does not override
parameters), and with the depth at 24 no test can show the mutant.

::

    top20 credits: engine_0 (smtbmc z3) returned pass for basecase
    top20 credits: engine_0 (smtbmc z3) returned pass for induction
    top20 proof: engine_0 (smtbmc z3) returned pass for basecase
    top20 proof: engine_0 (smtbmc z3) returned pass for induction
    top20 negative: engine_0 (smtbmc z3) returned FAIL
    top20 negative: failed assertion top20._witness_.check_1420 at top20.sv:362.5-362.45 step 36
    top20 depth: engine_0 (smtbmc yices) returned FAIL
    top20 depth: failed assertion top20._witness_.check_1409 at top20.sv:307.7-307.36 step 63

A first form of this proof, a single miter under abc pdr, did not finish
in 300 s (``TIMEOUT``), and the runner failed it.

4 The check
===========

``make mutant-proofs`` runs ``checks/mutant_proofs/run.py`` in the pattern
of the other own checks. It prints each solver's result lines, a time for
each proof and the peak memory of its solver processes, and ends on
``CHECK PASS`` only when every proof task reports a pass and every
negative task a failure with a counterexample trace. A timeout, an
undecided induction (``UNKNOWN``), an elaboration error, a missing
``sby`` or a missing text to change fails it. It was seen to fail as
follows:

- a miter with a macro argument that shadowed a port name did not
  elaborate (``top5 proof: ERROR, a pass was expected``, ``CHECK FAIL``);
- the first form of proof 20 timed out (``top20 proof: TIMEOUT, a pass
  was expected``, ``CHECK FAIL``);
- a scratch copy of the repository with ``cmc_sram.sv`` line 116 changed
  stopped the runner (``text to change found 0 times``, ``CHECK FAIL``);
- a scratch copy with the line that frees the read ports removed from
  ``slice102.sby`` stopped both tasks (``selection contains 0 elements
  instead of the asserted 2``, ``CHECK FAIL``);
- ``run.py --only top19 --limit 5`` stopped sby and its solvers after 5 s
  (``top19: sby did not finish within 5 s``, ``CHECK FAIL``).

Until commit 0a850da every macro read 0 in the proofs. read_slang drives
an undriven output with x, and the script's first ``setundef -zero``
turned that into 0 before the read ports were made free. The fault was
found when the negative case of a draft proof of mutant 108 (a planted
defect in one word) passed, since no read could then mismatch. After the
fix the proofs of mutants 102, 5 and 19 pass as before (proof 20 has no
macro), the proof of mutant 3 timed out on abc pdr (300 s) and now runs by
k-induction, and no figure of an earlier run is used in this record. The
proof of mutant 102 fails, as it must, when ``macro_pair`` no longer ties
the two read words.

5 What stays open
=================

The survivors and their standing after this record are listed below.
The mutants check does not read these proofs and still counts all eight
as survivors.

======  ======================================================================
Mutant  Standing
======  ======================================================================
3       Equivalent within each mode (proof 3.2)
102     Equivalent within each mode (proof 3.1). A change of ``test_mode``
        while a lookup is in flight is not covered
5       Equivalent within the modes of section 11 (proof 3.3)
19      Equivalent within each mode, from a core reset (proof 3.4)
20      Equivalent at ``QUEUE_DEPTH`` 24 (proof 3.5). Observable at 29 to 32
17      Listed miss, not proved
92      Listed miss, not proved
108     Listed miss, not proved
======  ======================================================================

The following failed or went unchecked.

- Every proof holds ``test_mode`` over the whole trace. A change of
  ``test_mode`` is covered by none of them, and the negative cases of
  mutants 102 and 3 show that the bypass registers tell the designs apart
  across such a change. The rule that it changes only with the block
  idle (integration notes, sections 5 and 7) needs the whole slice and
  was not proved.
- The slice's BIST entry registers (proof 5) and its collar enable and
  macro block (proof 3) are written again in the miters from
  ``cmc_slice``, not read from it, and would not follow a change there.
- Proof 20 models slice 0's request queue as two counters under the rule
  of section 8.2. That the queue RTL keeps the rule was not proved.
- The mutation of mutant 5 is written from its description, not taken
  from the check's mutated netlist.
- Unknown values are taken as 0 in both designs, so a difference that
  rests only on an unknown value would not be seen.
- Mutants 17 and 108 need macros that hold their contents and an
  argument that a fault-free collar never mismatches. A draft proof of
  mutant 108 held one word of the tag macro exactly (at an address free
  but fixed over the trace) and took every other read as matching its
  March C- background. With free read data it did not finish in 300 s on
  abc pdr, either as proof or as negative case, and it is not part of the
  check. Mutant 92 needs the tag contents of one set (a sweep write that
  only the mutant makes) and two mode rules as assumptions: ``mbist_mode``
  rises only with no request outstanding and falls only into a core
  reset. Neither was written.
