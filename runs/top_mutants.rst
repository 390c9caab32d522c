==================================
Whole-design mutants and survivors
==================================

1 Survivors
===========

The top's mutants check draws 30 mutants over all modules of
``fairway_cmc`` and 20 more in its control logic, and runs the bench of
``fairway_cmc_tb`` on each. A mutant inside a slice sits in one slice
instance only. The last run of the check on this RTL, made with the
command below, left seven survivors, so 26 of 30 and 17 of 20 were caught.

::

    signoff run signoff/fairway_cmc.toml --only mutants

Each survivor was traced from the RTL to the ports, and each mutation was
applied by hand to a scratch copy of the RTL, in the one instance that the
check named, so that the bench could be run on it alone. The findings are
listed below.

====  ============================================  =============================================
No.   Mutant                                        Finding
====  ============================================  =============================================
91    ``entry_way`` of queue entry 1 in slice 3     A relocation from entry 1 reads and writes its
      loads ``result_way`` in every cycle           entry in the way of the last tag compare, not
      (``cmc_request_queue.sv``)                    in its own. Caught by the new case
                                                    ``relocation across entries`` (section 2)
5     Address clear of the MBIST sequencer moved    The address is cleared in IDLE and held in
      from CLEAR to IDLE (``cmc_mbist.sv``)         CLEAR. A run starts only from IDLE, so the
                                                    first operation is at address 0 either way.
                                                    Proved equivalent (section 3)
17    ``mbist_mode`` inverted in the collar enable  March C- does not reach the macros of slice 1.
      of slice 1 (``cmc_slice.sv``)                 Seen only with a faulty macro. Listed miss
                                                    (section 3)
19    ``~empty`` stuck at 1 in the chunk pop grant  The relocation engine asks for a chunk only
      of slice 0 (``cmc_chunk_buffer.sv``)          when the buffer holds one. Proved
                                                    equivalent (section 3)
20    ``total[2]`` stuck at 0 in the send flag of   Slice 0 keeps four write-buffer credits. The
      the write-buffer credits of slice 0           queue credits always run out first, so no
      (``cmc_credit_counter.sv``)                   port of the top changes. Proved equivalent
                                                    at a queue depth of 24 (section 3)
92    ``~macro_block`` stuck at 1 in the tag        Tag macros of slice 0 are enabled by the
      enable of slice 0 (``cmc_meta_cache.sv``)     functional port while MBIST owns them. No
                                                    legal sequence reaches a port. Proved
                                                    equivalent under the MBIST entry and exit
                                                    rules (section 3)
108   ``test_mode`` inverted in the read flag of    The collar of that macro loads only in
      the collar of tag way 3 in slice 0            ``test_mode``, so its fail bit cannot set.
      (``cmc_sram.sv``)                             Seen only with a faulty macro. Proved
                                                    equivalent with fault-free macros
                                                    (section 3)
====  ============================================  =============================================

2 Relocation across queue entries
=================================

A relocation reads its metadata entry again (``update_read``) and writes
the changed entry (``update_write``) in the way that its lookup found,
several cycles after the lookup. Under mutant 91 the way of entry 1 in
slice 3 follows ``result_way``, which idle cycles load with 0 because no
tag matches then. The same mutation in every slice fails case C3 at once,
but C3 relocates in slice 0, and no case relocated from entry 1 of slice 3
with its block in another way.

The new case ``relocation across entries`` (``test=model_cases``) first
takes a core reset, which clears the pseudo-LRU state, and fills one set
of every slice with four new blocks, one fill at a time. Under the plan's
tree pseudo-LRU the last three sit in the ways that the first fill does not
take. With commands held, reads of a filler block then take the queue
entries below an outgrowing two-sector write to a line of one of the
three, so that every slice relocates from each entry from 0 to 23. After
each round the relocated line and a line of the first block are read back.
The expectation is that of the interface specification (sections 5.1 and
5.2): the relocated line returns four sectors with the written data, the
other lines are unchanged, and the storage check finds every entry as the
reference model has it.

The mutation was applied to a scratch copy of ``cmc_request_queue.sv`` for
entry 1 of the instance ``u_slice3`` only. ``test=model_cases`` of the
bench before this change passes on that copy, and that of the changed
bench fails in the new case. The first
lines of the failing run are as follows.

::

    ERROR t=58068000 cycle=46454 (relocation across entries): tag 18c sectors 1, expected 4:
          op=0 addr=001b1d6d8 sectors=3 serial=2635 accepted at 46421
    ERROR t=58096000 cycle=46477 (relocation across entries): tag 18d sectors 4, expected 1:
          op=0 addr=001b196d8 sectors=4 serial=2636 accepted at 46422
    ERROR t=67789000: model_cases: slice 3 block 00d8eb6 entry 9999999100407740, expected
          9999999900407740

The relocated line still reads as one sector from its slot, and the line
of the block in the way that was wrongly written now reads as relocated.
The results of ``test=model_cases`` are listed below.

================================  ======================  ======================
Design                            Bench before            Bench after
================================  ======================  ======================
Unchanged RTL                     pass, 40,407 cycles     pass, 54,224 cycles
Mutant 91 applied by hand         pass, 40,407 cycles     fail, 6 errors
Mutated netlist of the check, 91  survived (all runs)     fail
================================  ======================  ======================

The case adds 13,817 cycles, 1,572 requests and 96 relocations to
``test=model_cases``.

3 Survivors that no port shows
==============================

The other six survivors change no port of ``fairway_cmc`` in any operation
that the interface specification allows. Record ``mutant_proofs`` proves
mutants 5, 19, 20, 92 and 108 equivalent to the RTL, each over the group of
modules that its argument below needs and under the specification's rules
(``test_mode`` held within a mode for 5 and 19, the MBIST entry and exit
rules for 92 and 108). Mutant 17 stays a listed miss, since the macro
contents that it changes reach every unit of slice 1. Each was applied by
hand to its own instance, and all eleven runs of the bench passed on each copy, as
they did in the mutants check. ``test=model_cases`` of the changed bench
also passes on the check's mutated netlist with each of them switched on. A monitor bound into the testbench of a
scratch build, outside the repository, counted the internal conditions
below over the same runs.

====  ==================================================  =========  ======
No.   Condition over the eleven runs                      Unchanged  Mutant
====  ==================================================  =========  ======
19    Cycles with a chunk pop requested from an empty     0          0
      buffer, every slice
20    ``req_wcredit`` pulses of slice 0 after a reset,    32         28
      before the host port opens
20    Least write credits minus queue credits that the    8          4
      top holds for slice 0
92    Cycles with a tag access of slice 0 while           0          0
      ``macro_block`` is high
5     Cycles of ``test=mbist``                            6,836      6,836
5     Figure ``mbist_cycles``                             2,616      2,616
====  ==================================================  =========  ======

Mutant 5 moves the address clear of the MBIST sequencer from the CLEAR
state to IDLE, and only while ``mbist_mode`` is high. A start is taken only
in IDLE, where the mutant clears the address on the same edge, so element 1
begins at address 0 in both designs. The address differs only in IDLE and
CLEAR, where ``bist_write`` and ``bist_read`` are 0, and ``cmc_sram``
enables its macro, and loads its collar, only for one of them. The proof
of record ``mutant_proofs`` (section 3.3) takes the sequencer with the
slice's BIST entry registers and one collar of each macro size, with the
invariant that the addresses agree in RUN and DRAIN. It passes when
``test_mode`` and ``mbist_mode`` are never 1 together, and fails when
they are, since the bypass registers then capture the BIST address.

Mutants 17 and 108 keep March C- away from macros or collars of one
slice, so only a fail bit can show them, and with fault-free macro models
every March read matches its background. The bench may not plant a defect
in a macro model. The contents that MBIST would have written are never read
afterwards, because leaving MBIST is followed by a core reset, whose tag
sweep rewrites every tag, and data, write-buffer and chunk words are always
written before they are read. The slice's extra bench ``cmc_slice_bist_tb``
reads with the wrong background and fails on both mutations applied to the
slice alone (``bist_fail 000`` and ``37f``, expected ``3ff``), but the top's
configuration runs no extra bench. Record ``mutant_proofs`` (section 3.6)
proves mutant 108 with the tag macro modelled as a fault-free memory at
one free address, so that the original's collar never mismatches, and
argues from there to every address. Mutant 17 also changes what slice 1's
macros hold after MBIST, since March C- never writes them, and the ports
agree only because every unit of the slice writes a word before it reads
it after the core reset that follows. That is a property of the whole
slice, no proof was written, and mutant 17 stays a listed miss (record
``mutant_proofs``, section 5.1).

Mutant 19 removes ``~empty`` from the chunk pop grant. The relocation
engine raises ``pop_request`` only in R_POP, which it enters from R_IDLE
only when the buffer is not empty. The count falls only by a pop grant,
which also ends R_POP, so the count is at least 1 whenever
``pop_request`` is 1 and the term is redundant. Record ``mutant_proofs``
(section 3.4) proves this on ``cmc_relocation`` and ``cmc_chunk_buffer``
from a core reset, with the invariant that R_POP implies a count above
zero.

Mutant 20 stops the write-buffer credit counter of slice 0 from sending
when exactly four credits are pending. After a reset the slice then pulses
``req_wcredit`` 28 times instead of 32 (section 8.2 of the interface
specification), and from then on it returns each credit in the same cycle
as before, so the top holds four fewer write credits for slice 0. A write
needs a queue credit as well, and with ``QUEUE_DEPTH`` at 24 the top holds
at least 8 more write credits than queue credits, and still 4 more under
the mutant. A write credit therefore never decides whether a request is
sent. The change is visible at the slice's ``req_wcredit`` port only.
``cmc_slice_bist_tb`` now counts the credit pulses after each reset, which
must be 24 queue credits and 32 write-buffer credits by the end of the tag
sweep. It passes on the slice and fails on the mutation applied to the
slice alone (``tag sweep: 24 queue and 28 write-buffer credits, expected
24 and 32``), which covers such mutants in the slice's own mutants check
but not in the top's. Record ``mutant_proofs`` (section 3.5) proves the
mutant equivalent at the top with such an invariant over the top's two
credit counts, the pending counts of both slice counters and the queue
occupancy. With ``QUEUE_DEPTH`` at 29, which the interface specification
allows, the invariant fails in the mutant, so the margin of the depth of
24 is what hides it.

Mutant 92 enables the tag macros of slice 0 from the functional port while
``macro_block`` is high. During a run the collars take the BIST side and
ignore the functional enable. Outside a run, with ``mbist_mode`` high, the
functional port is active only for a request in flight when
``mbist_mode`` rises, which the specification excludes since MBIST is
entered with the host port idle, or for one operation registered on the
edge at which it rises. That can be a tag sweep write after a core reset,
which the original skips and the mutant makes. The sweep otherwise pauses
while ``macro_block`` is high and the host port stays closed, and the core
reset that must follow MBIST sweeps every set again. Record
``mutant_proofs`` (section 3.7) proves this over the metadata cache and
the sequencer, with the mode rules as assumptions (``mbist_mode`` rises
only with no request outstanding and falls only into a core reset) and
the tag words of one free set held in both designs. The proof compares the
cache's result fields only with ``result_valid``, and that the slice takes
them only then is argued there from the RTL.

4 Result
========

The bench passes on the RTL at both levels with the commands below, with
every figure as before (``bench_host_accept_pct`` 98.09,
``bench_mbist_cycles`` 2,616). ``test=model_cases`` now runs 54,224 cycles.

::

    signoff run signoff/fairway_cmc.toml --only lock,design,bench -j 2 --out build/signoff/bench_check
    signoff run signoff/cmc_slice.toml --only lock,design,bench -j 2 --out build/signoff/bench_check_slice

They reported the following.

::

    PASS  bench        15 of 15 items passed, 83 s      (fairway_cmc)
    PASS  bench        14 of 14 items passed, 83 s      (cmc_slice)

The bench check does not run the extra bench ``cmc_slice_bist_tb``. It was
run by hand on the slice RTL in a scratch build, where it passes with all
three start states (651 cycles), and on the hand-mutated copies of
section 3.

The mutants check was not run again for this record. With mutant 91
caught, the whole design is expected to reach 26 of 30 and 18 of 20, with
survivors 5, 17, 19, 20, 92 and 108, of which record ``mutant_proofs``
proves all but 17 equivalent. The changed bench
was also built on the mutated netlist of that run and run alone with
``+signoff_mutant=91``. ``test=model_cases`` fails there with the same
first lines as on the copy mutated by hand, and passes with no mutant
switched on.

Note that a tag sweep write registered on the edge at which ``mbist_mode``
rises is dropped, so that set keeps its old tag until the next core reset.
This is harmless only because leaving MBIST must be followed by a core
reset.
