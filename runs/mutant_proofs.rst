=============================
Equivalence proofs of mutants
=============================

1 Proofs
========

The mutants checks of both levels leave survivors that the bench cannot
catch because no port shows them: slice mutants 3 and 102 (record
``slice_survivors``) and top mutants 5, 17, 19, 20, 92 and 108 (record
``top_mutants``, section 3). Each of the seven listed below was answered by
a sequential equivalence proof of the original RTL against a copy with the
mutation, over the smallest group of modules that the survivor's argument
needs. The proofs are in ``checks/mutant_proofs/``, one miter (``.sv``)
and one SymbiYosys file (``.sby``) for each, and ``make mutant-proofs``
runs them all.

The results of the run of ``make mutant-proofs`` at commit e4ede11 are
listed below. Every proof passed and every negative case failed, as they
must. Mutant 17 stays a listed miss (section 5.1).

======  ==========================  =====================================  ============  ========
Mutant  Group in the proof          Assumptions (interface specification)  Result        Time (s)
======  ==========================  =====================================  ============  ========
102     ``cmc_sram`` 256x64         ``test_mode`` static (2.1, 8.1, 11)    proved (abc   0.9
        (metadata data way 0)                                              pdr)
3       ``cmc_write_buffer`` and    ``test_mode`` static                   proved        154.5
        its reader                                                         (smtbmc z3,
        ``cmc_dram_port``                                                  k-induction)
5       ``cmc_mbist``, the slice's  ``test_mode`` static, and              proved (abc   71.9
        BIST entry registers, one   ``test_mode`` and ``mbist_mode``       pdr)
        wrapper of each macro size  never both 1 (2.1, 11)
19      ``cmc_relocation`` and      ``test_mode`` static                   proved (abc   21.5
        ``cmc_chunk_buffer``                                               pdr)
20      ``cmc_host_ingress``, both  core reset at least 32 cycles          proved        107.8
        credit counters of slice    (12.1), an entry freed only after      (smtbmc z3,
        0, the reset path to the    it was taken, and no more credits      k-induction)
        slice                       than entries (8.2)
108     ``cmc_mbist``, the slice's  ``test_mode`` static, ``test_mode``    proved        153.1
        reset and BIST entry        and ``mbist_mode`` never both 1, and   (smtbmc z3,
        registers, the wrapper of   ``mbist_mode`` falls only into a       k-induction)
        tag way 3, a fault-free     core reset (2.1, 10.1, 11)
        macro at one address
92      ``cmc_mbist``, the slice's  as for 108, and ``mbist_mode`` rises   proved        189.0
        reset and BIST entry        only with the host port idle, so no    (smtbmc
        registers, the metadata     request reaches the metadata cache     yices,
        cache with its eight        (10.1)                                 k-induction)
        wrappers, tag words held
        at one address
17      not run                     needs the contents of every macro of   listed miss   --
                                    slice 1 after MBIST
======  ==========================  =====================================  ============  ========

The command and its totals were as follows, with about 20 GB of the
machine in use by a sign-off run beside it, on three cores. The time of a
proof covers all its tasks, which SymbiYosys runs side by side.

::

    /usr/bin/time -v make mutant-proofs

    FIGURE mutant_proof_slice102_seconds 0.900
    FIGURE mutant_proof_slice3_seconds 154.500
    FIGURE mutant_proof_top5_seconds 71.900
    FIGURE mutant_proof_top19_seconds 21.500
    FIGURE mutant_proof_top108_seconds 153.100
    FIGURE mutant_proof_top92_seconds 189.000
    FIGURE mutant_proof_top20_seconds 107.800
    FIGURE mutant_proofs_peak_mb 524
    CHECK PASS
    Elapsed (wall clock) time (h:mm:ss or m:ss): 11:38.90
    Maximum resident set size (kbytes): 536324

The times vary with the load of the machine. The largest process is the
Z3 search of the negative case of mutant 20. The two new proofs add 5 min
46 s to the 5 min 53 s of the run at 437ecdc. Of proof 108 almost all is
its negative case (abc bmc3 to 270 cycles), and of proof 92 its base case
at depth 5.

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
108     ``cmc_sram.sv`` line 139         ``~test_mode`` becomes ``test_mode`` in
                                         ``read_issued``
92      ``cmc_meta_cache.sv`` line 277   ``~macro_block`` becomes ``1'b1`` in
                                         ``tag_ce``
30      ``cmc_meta_cache.sv`` lines      ``read_valid`` loses its reset
        345 to 349
======  ===============================  ==============================================

Mutant 5 was first written from the description of record ``top_mutants``
(cleared in IDLE and held in CLEAR, only while ``mbist_mode`` is high),
since the check names it by its compare in the address register's case
decode. The check's mutated netlist of a later run (section 6) confirms
it: the compare of the state with CLEAR's code 1, which selects the
address clear under ``mbist_mode``, becomes a compare with IDLE's code 0. In the group of mutant 3
the original ``cmc_write_buffer`` instantiates ``cmc_sram`` and the copy
``cmc_sram_mutant``. The RTL assertion ``slot_for_request`` of
``cmc_host_ingress`` is left out of the copy that proof 20 reads, as the
mutants check reads the RTL without assertions.

Both designs start from one state: every register of the group is equal
in the two, at any value. Where the group has a reset, the core reset is
held in the first two cycles (32 in proof 20, the specification's
minimum, and four in proof 92, section 3.7), and the outputs are compared
from the first cycle after it.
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
unrelated. Proofs 108 and 92 hold the word at one address of a tag macro,
as sections 3.6 and 3.7 describe, and no other proof needs the contents
of a macro.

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
Proofs 108 and 92 take the exit from MBIST as section 10.1, step 5, states
it: ``mbist_mode`` falls only in a cycle in which the core reset is low.
Proof 92 also takes the entry of step 1: ``mbist_mode`` rises only with
the host port idle. With no request outstanding the slice's queue holds
no entry, and the metadata cache gets its lookups, replays, entry accesses
and fills only for queue entries, so the miter holds those five requests
at 0 from two cycles before ``mbist_mode`` rises until the slice's reset
has taken effect. That step from the host port to the cache's inputs is
an argument, not a proof. The request queue starts a lock only on a
decided result (``lock_start``, ``cmc_request_queue.sv`` lines 307 and
401), which proof 92 also assumes.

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
mutants 3, 20 and 108 and on Yices for mutant 92. Each negative case is a
bounded model check on Z3 (12 cycles, 40 for mutant 20), except the depth
case of mutant 20 (70 cycles on Yices) and the cases of mutants 108 (270
cycles) and 92 (12 cycles) on abc bmc3. The group of proof 92 holds no
sum wider than 8 bits, so the fault of the installed Yices with 64-bit
sums does not apply. On Z3 neither its proof nor its negative case
finished in 300 s.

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

3.6 Top mutant 108, tag collar of way 3 in slice 0 loads only in test_mode
--------------------------------------------------------------------------

The group is the sequencer, the slice's two reset registers and its BIST
entry registers, collar enable and fail clear as in ``cmc_slice``, and the
wrapper of tag way 3 with free functional inputs. The other 39 fail bits
are free inputs. The compared outputs are the sequencer's ``done`` and
``fail``, which reach the APB registers, and the wrapper's read data and
fail bit, which are slice ports. The mutant's collar loads only in
``test_mode``, and no mode has ``test_mode`` and ``mbist_mode`` both at 1,
so its fail bit stays 0 after a core reset. The original's stays 0 only if
every compared read matches, and that needs a macro that returns what was
written to it.

The macro is modelled as a fault-free memory at one address. The word at
``tracked_address``, a free input held over the trace, is kept exactly
from the macro's writes, and a read of it returns that word. A BIST read of
any other address returns the background that the read expects (the
sequencer's ``bist_data`` of that read), and a functional read of another
address returns a free word, equal in both designs through ``macro_pair``.

The invariant is March C- at the tracked word. A run is whole while
``mbist_mode`` and the core reset have stayed high since its CLEAR state.
In a whole run, once element 1 has passed the tracked address, the word
holds the background that the current element leaves on the addresses
behind the sequencer and expects on those ahead, after the two operations
still in the BIST pipeline (the sequencer's output register and the
slice's entry register). Every compared read of the tracked word then
expects what it finds, every compare is of a read from a whole run, since
the fall of ``mbist_mode`` comes with a core reset that clears the compare
pipeline, and the original's fail bit stays 0. The proof is by k-induction
on Z3 (depth 4).

The proof covers one address at a time. That it covers every address of a
fault-free memory is an argument, not part of the proof. The writes into
the macro come from the sequencer and the functional inputs and never
depend on read data. Suppose that a trace with a full fault-free memory
had a compared mismatch, and take its first, at address a. Up to that read
every compared read of another address matched, and so returned exactly
its background, which is what the model returns. A read that is not
compared changes no output, because a collar flag is used only in the
cycle after it loads. The model with the tracked address at a then follows
the trace to that read and shows the mismatch, which the proof excludes.

The negative case inverts bit 0 of every read of the tracked word and
compares only the outputs. From the reset, the first compared read comes
after element 1 has written all 256 words. The case therefore fixes the
inputs that its failure does not need (tracked address 0, ``mbist_mode``
and ``start`` at 1, no functional access, the other fail bits 0) and runs
abc bmc3 to 270 cycles. It fails at step 265 on the slice's fail bit, the
original's collar having set it on the first read of element 2. With the
same inputs free it failed at the same step in 281 s, run once by hand.
bmc3 started at frame 256 (``-S 256``) and smtbmc on Yices with the first
262 steps skipped did not finish in 300 s.

::

    top108 proof: engine_0 (smtbmc z3) returned pass for basecase
    top108 proof: engine_0 (smtbmc z3) returned pass for induction
    top108 negative: engine_0 (abc bmc3) returned FAIL
    top108 negative: failed assertion top108._witness_.check_592 at top108.sv:301.7-301.55 step 265

During development the induction failed on states in which the sequencer
was in RUN outside a whole run, and on pipeline states that the sequencer
cannot reach (a read and a write in one cycle, a read in element 1, DRAIN
outside element 6). The invariant now states each of these. Elements are
numbered here as in the interface specification, section 10.1, one above
the sequencer's ``element`` register.

3.7 Top mutant 92, tag enable of slice 0 without the macro block
----------------------------------------------------------------

The mutant enables the four tag macros of slice 0 from the metadata port
while ``macro_block`` is high. The port registers an operation only on an
edge at which ``macro_block`` is low, so the designs can differ only in
the first cycle with ``macro_block`` high and only if an operation was
registered on the edge before. With the host port idle when ``mbist_mode``
rises, that operation is a tag sweep write or none, and the mutant then
writes invalid tags into one set that the original skips. The sweep pauses
in MBIST, the core reset that ends MBIST starts it again from set 0, and
no lookup is taken before it has ended (``port_free`` needs
``sweep_done``). A March C- run writes every word in element 1 before it
reads any. The set that only the mutant wrote is therefore read by
neither design before both have written it again.

The group is the sequencer, the slice's reset and BIST entry registers,
macro block, collar enable and fail clear as in ``cmc_slice``, and
``cmc_meta_cache`` at the slice's queue depth of 24 with its eight
wrappers. The request, entry and lock inputs are free within the rules of
section 2.3, and so are the other 32 fail bits. The data macros are paired
through ``macro_pair``. The tag macros go through ``tag_pair``, which
allows the mutant's extra writes. It holds the word at ``tracked_address``
(free, fixed over the trace) in each design, and every access of that
address returns the word held before the edge, as the kit model does on a
write. An equal access of any other address returns one word in both
designs. In the cycle after an extra write the original's output, unknown
in the kit model because its macro was idle, is taken as the mutant's
word. ``tag_pair`` asserts that every access of the original is also made
by the mutant, that each extra access is a write, and that a read of the
held address finds the same word in both designs.

Every output of the metadata cache is compared in every cycle (fail bits,
``sweep_done``, the three accepts, ``fill_done`` and its owner,
``result_valid``), the result fields while ``result_valid`` is 1, and the
sequencer's ``done`` and ``fail``. The result's hit, way and entry do
differ while ``result_valid`` is 0. In the cycle after a sweep or March
write of the set that only the mutant wrote, the two macros return their
two different old words, and the result register loads them. That the
slice takes these fields only with ``result_valid`` is an argument from
the RTL lines below, not part of the proof:

- ``cmc_request_queue.sv`` line 307 forms ``decide`` from ``result_valid``,
  and every use of the outcome that hit and entry feed is under
  ``decide`` (``lock_start`` line 401, ``slot_valid`` line 416, the fill
  slots line 464, the entry updates lines 504 to 566, where the entry's way
  is taken from ``result_way``);
- the slot registers load in every cycle (lines 420 to 425) and are used
  only with ``slot_valid`` (lines 506 and 568);
- ``cmc_relocation.sv`` lines 108 and 124 take the entry only with
  ``result_valid``;
- in ``cmc_meta_cache.sv`` the replacement update needs ``result_valid``
  (line 409), and the lock set takes ``result_way`` only with
  ``lock_start``, which the proof ties to a decided result.

The invariant states that every register of the two designs agrees, but
the result's hit, way and entry, which agree with ``result_valid``, and
the locked ways, which agree while a fill is installed (they load with
every fill request). A held tag word differs between the designs only
from the mutant's write until the sweep after the core reset, or element 1
of a run, writes it again, and in that time no port read or BIST read
reaches it. The start holds the core reset for four cycles with
``mbist_mode`` and the BIST enable low and no request, so that the cache
is reset behind the slice's two reset registers before the designs can
differ. The step from one held address to every address is the argument
of section 3.6 with a different premise: the first read that returns
different words in the two designs is at some address a, every earlier
read of another address returned equal words as the model states, and the
model with the held address at a follows the trace to that read, where
``tag_pair`` fails.

The proof is by k-induction on Yices at depth 5. On Z3 the base case
passed and the induction did not finish in 300 s, and the runner failed
the check (``top92 proof: TIMEOUT, a pass was expected``). On Yices the
induction first failed on states that the design cannot reach, each of
which the invariant now excludes: a tag word that differs in
``test_mode``, a port operation in a cycle after ``mbist_mode`` or a
raised BIST enable, the sequencer out of IDLE a cycle after ``mbist_mode``
was low, the sweep's last write still pending with ``sweep_done`` already
set, and collar flags of the start that differ between the designs. At
depth 3 it failed, and at depth 5 it passes.

The negative case runs without the start reset and without the rules on
``mbist_mode``, and compares only the outputs. It fails at step 4 on the
fail bits of the metadata macros. It starts with a fill registered and the
BIST enable high, so the mutant writes the fill's tag while the original
leaves the macro to MBIST, and the next BIST access of that set finds
different words in the two designs.

::

    top92 proof: engine_0 (smtbmc yices) returned pass for basecase
    top92 proof: engine_0 (smtbmc yices) returned pass for induction
    top92 negative: engine_0 (abc bmc3) returned FAIL
    top92 negative: failed assertion top92._witness_.check_11925 at top92.sv:529.7-529.49 step 4

A cover run, made once by hand on a copy of the miter with the proof's
assumptions, reached a held tag word that differs between the designs at
step 8. The sweep's write of set 0 is registered as ``mbist_mode`` rises,
the mutant makes it, and ``mbist_mode`` falls into a core reset. The
assumptions therefore allow the mutant's one effect, and the proof is not
vacuous there. The cover is not part of the check, since it would take the
run past 12 minutes.

3.8 Top mutant 30, read_valid of slice 0 without its reset
----------------------------------------------------------

``read_valid`` marks a metadata read whose tag compare is in this cycle,
and it feeds only ``result_valid``, which keeps its reset. Without its own
reset it loads ``port_read`` at the first edge of a reset, when a lookup
may be in flight, but ``port_op`` is reset at that same edge, so the next
edge loads 0. A result can leak out only when the reset is released after
one edge. The group is ``cmc_meta_cache`` at queue depth 24 with its
eight wrappers and every input free, ``reset_n`` included. Both designs
start from one state at any value, and every output is compared in every
cycle. The only rule is that a reset lasts at least two cycles. The
specification asks 32 ``clk`` cycles of ``rst_n`` (section 12.1), and the
top's slice reset register and the slice's entry register pass it on
with its length kept. The invariant holds every register equal but
``read_valid``, which may differ only in the cycle after the first edge of
a reset, with the original's at 0 and ``port_op`` idle. The proof is by
k-induction at depth 2 on Yices, since the group holds no sum wider than
8 bits.

The negative case allows a reset of one cycle and fails at step 2 on
``result_valid``: a lookup is in flight at the one reset edge, and the
mutant raises ``result_valid`` at the first edge after the reset.

::

    top30 proof: engine_0 (smtbmc yices) returned pass for basecase
    top30 proof: engine_0 (smtbmc yices) returned pass for induction
    top30 negative: engine_0 (smtbmc z3) returned FAIL
    top30 negative: failed assertion top30._witness_.check_11424 at top30.sv:256.5-256.53 step 2

The bench resets the core for 32 cycles or more in every run, and no run
can reach the mutant's difference without breaking that rule. A depth of 4
took its base case past the 300 s limit, so the proof runs at depth 2
with a limit of 500 s.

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
  (``top19: sby did not finish within 5 s``, ``CHECK FAIL``);
- the first invariant of proof 108 failed its base case at step 2, since
  the slice clears its fail bit two cycles after the reset
  (``top108 proof: FAIL, a pass was expected``, ``CHECK FAIL``);
- the first form of proof 92, on Z3, timed out in both tasks
  (``top92 proof: TIMEOUT, a pass was expected``, ``top92 negative:
  TIMEOUT, a counterexample was expected``, ``CHECK FAIL``).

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
The mutants check does not read these proofs and still counts every
proved mutant as a survivor.

======  ======================================================================
Mutant  Standing
======  ======================================================================
3       Equivalent within each mode (proof 3.2)
102     Equivalent within each mode (proof 3.1). A change of ``test_mode``
        while a lookup is in flight is not covered
5       Equivalent within the modes of section 11 (proof 3.3)
19      Equivalent within each mode, from a core reset (proof 3.4)
20      Equivalent at ``QUEUE_DEPTH`` 24 (proof 3.5). Observable at 29 to 32
108     Equivalent with fault-free macros, within the modes of section 11
        and with ``mbist_mode`` falling only into a core reset (proof 3.6 and
        its argument over addresses)
92      Equivalent at the ports under the MBIST entry and exit rules, with
        the tag contents and the use of the result fields argued as in
        proof 3.7
30      Equivalent with every core reset two cycles or longer (proof 3.8)
17      Listed miss, not proved (section 5.1)
18      Caught by the bench (record ``bench_figures``, section 13)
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
- Unknown values are taken as 0 in both designs, so a difference that
  rests only on an unknown value would not be seen.
- Proof 3.6 covers one address of the tag macro, and the step to every
  address is the argument of that section, not a proof. Its macro model
  is fault-free by construction, which is what the equivalence rests on.
  Its ``rst_n`` stands for the top's synchronized core reset, which falls
  with the pin because the synchronizer asserts asynchronously. The rule
  that ``mbist_mode`` falls only into a core reset is taken as the reset
  being low in the cycle of the fall, which is how section 10.1, step 5,
  was read.
- The negative case of proof 3.6 reaches its failure only with inputs
  fixed. The free form took 281 s and is not part of the check.
- Proof 3.7 holds at the outputs of the metadata cache. That the slice
  takes the result's hit, way and entry only with ``result_valid`` is
  argued from the RTL lines listed there, and so is the step from the host
  port being idle to the cache getting no request. Neither was proved.
- Proof 3.7 takes the original's unknown macro output after an idle cycle
  as the mutant's word. A gate-level run with an unknown there is not
  covered.
- The slice's BIST entry registers, macro block and collar enable are
  written again in the miters of proofs 108 and 92, as in proof 5.
- Mutant 17 stays a listed miss (section 5.1).

5.1 Mutant 17
-------------

Mutant 17 turns the collar enable of slice 1 off while ``mbist_mode`` is
high and on in the cycles after it falls. During a run the ten macros of
slice 1 then take their functional side, which ``macro_block`` holds idle,
so March C- writes nothing there, while the original leaves every word 0
after a complete run. After ``mbist_mode`` falls, the mutant's collars take
the BIST side for the two cycles in which the slice's registered enable is
still high, and the trailing writes of the run reach its macros. Its
trailing reads are never compared, because the core reset that comes with
the fall clears the sequencer's compare pipeline.

The fail bits could be treated as in proof 3.6. What stops a proof is the
contents. After MBIST the two designs hold different words in every macro
of slice 1, and their ports agree only if the slice writes each word
before it reads it after the core reset that must follow. For the tag
macros that is the sweep (``port_free`` needs ``sweep_done`` in
``cmc_meta_cache``). For the data macros it rests on the tag valid bit that
a fill writes with its entry, for the write buffer on the queue and the
scheduler reading only the lines of their own requests, and for the
free-chunk buffer on its pointers. These are properties of the whole
slice. No group small enough for the time limit of a proof was found, and
no proof was written. The collar enable is also in ``cmc_slice.sv``, which
no proof reads, so the mutation could not be copied from the RTL as in the
other proofs. Closing it would take a proof for each kind of macro that
the slice writes a word before it reads it after a core reset, and a
proof of the fail bits as in section 3.6 on a group that reads the collar
enable from ``cmc_slice.sv``.

6 Run on the repaired RTL
=========================

On the RTL of commit 0e5920e ``make mutant-proofs`` no longer passed. The
copy of proof 5 stopped the runner, because the sequencer's IDLE state now
sets ``ready`` before it tests ``start``::

    RuntimeError: rtl/top/cmc_mbist.sv: text to change found 0 times:
      '        IDLE: begin\n          if (start) begin'

Proof 3 failed its base case at step 2 on the compared outputs, because
the DRAM port has five registers (``spare``, ``spare_select``,
``strobe_q``, ``tail_beat`` and ``tail_rows``) that its start state and
invariant did not hold equal. The mutant draw of that commit also left top
mutant 30 (section 3.8) without a proof. The changes are listed below.

======  ==============================================================
Proof   Change
======  ==============================================================
5       The copy matches IDLE by its ``ready`` line. The sequencer's
        new ``ready`` output is compared and held equal like ``done``
3       The five registers are held equal at the start and in the
        invariant
30      New (section 3.8)
======  ==============================================================

The check's mutated netlist of that run was read for mutant 5. The
address clear under ``mbist_mode`` is selected by ``state == 1`` in the
original and by ``state == 0`` in the mutant, which is the mutation that
proof 5 copies. Proofs 19 and 20 passed unchanged, and their copies are the
changes that the check now names (``~empty`` stuck at 1 in ``pop_grant``,
``total[2]`` stuck at 0 in ``send``).

The full run then passed, with the slice's sign-off bench running beside
it on the same three cores. Every proof passed and every negative case
failed, as they must.

::

    /usr/bin/time -v make mutant-proofs

    FIGURE mutant_proof_slice102_seconds 0.900
    FIGURE mutant_proof_slice3_seconds 188.200
    FIGURE mutant_proof_top5_seconds 35.500
    FIGURE mutant_proof_top19_seconds 10.600
    FIGURE mutant_proof_top108_seconds 121.800
    FIGURE mutant_proof_top92_seconds 199.800
    FIGURE mutant_proof_top30_seconds 246.400
    FIGURE mutant_proof_top20_seconds 80.100
    FIGURE mutant_proofs_peak_mb 524
    CHECK PASS
    Elapsed (wall clock) time (h:mm:ss or m:ss): 14:43.68

The negative case of proof 5 now fails on the read data of all four
wrappers (``top5.sv`` lines 319 to 322, step 10), and that of proof 3 on
its outputs (``slice3.sv`` line 312, step 5). Top mutant 18 is not
equivalent and is caught by the bench (record ``bench_figures``, section
12). Proofs 92 and 108 answer the top's control survivors of the same
numbers in that draw. Its control survivor 102 (``mbist_start_open`` in
``cmc_apb_regs``) is another mutant than slice mutant 102 of proof 3.1
and has no proof, and the control bar is met without it.
