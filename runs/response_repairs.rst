==================================================
Repairs of the DRAM port, response slots and APB
==================================================

1 Faults
========

Release 1.0 had the faults listed below. Each was found by reading the RTL
against the interface specification, or by a bench probe, and each now has
a check in the design's own bench that fails on release 1.0.

=====================================  =======================================  ==========================================
Fault                                  Cause                                    Check
=====================================  =======================================  ==========================================
Write data stops for good under        ``owed`` in ``cmc_dram_port`` counted    ``test=backpressure``: in-place writes of
``dramK_wready`` back-pressure         at most seven beats, and eight can be    straddling two-sector slots with
                                       owed                                     ``dramK_wready`` low 5 / high 1 and low 1
                                                                                to 8 at random
STATUS.mbist_done reads 1 after a      The core's ``done`` crossed late, and    ``test=mbist``: five more runs (second
second start and after ``presetn``     the held fail bits followed it           start, ``presetn`` after a run, core
                                                                                reset, pairing of done and fail_any)
Reads of three or four sectors in one  ``rsp_demand`` dropped a beat an edge    ``test=workload``, read backlog on every
burst at 66.7% of two-cycle slots      before the top's h_k, so one slice       line shape
                                       could not hold a credit every cycle
A pair of ports with such reads at     Eight response slots carry 0.89          ``test=workload``, read backlog on a pair
80%                                    two-beat responses a cycle, and the      of ports
                                       pair needs one
Writes of one or two sectors in one    A write line's row read waited for a     ``test=workload``, write backlog on every
burst at 83.3%                         free line place, and a lost buffer       line shape
                                       cycle was never made up
Writes of three or four sectors at     A two-row line held both staging rows    ``test=workload``, write backlog from
33.3% from full queues                 until its last beat, and arriving        full queues
                                       beats took the buffer's port ahead of
                                       the next line's row reads
CHUNK_COUNT can read 127 at a core     The Gray register cleared two bits in    RTL assertion ``chunk_count_gray_step``
reset                                  one edge                                 in ``cmc_cfg_bridge``
``rsp_valid`` budget                   The slice was signed off with 850 ps     ``make budgets`` on the next layout
                                       behind ``rsp_valid``, the top took
                                       967.3 ps
=====================================  =======================================  ==========================================

2 Fixes
=======

``cmc_dram_port`` counts up to eight owed write beats. The head write line
gives up its place when its last beat but one is loaded, and the next line
reads its row in that cycle, so the write buffer's one port is busy in
every cycle of a backlog of one- or two-sector lines. A line may also read
into a staging row that the head line's last beat still needs, and the
capture is kept only if that beat is loaded in the same cycle, so a
two-row line no longer holds rows that its last beat does not use. A
two-row line at burst offset 1 ends with a beat of its sectors 1 and 2.
Its sector 1 is copied into a 128-bit spare register while its beat before
last is loaded, and the last beat takes that sector from the register, so
the line's first row is free for the next line one beat earlier (129
flip-flops).

``cmc_response_link`` keeps a beat in ``rsp_demand`` until the edge at
which the top writes it into its slot, the same edge at which h_k drops it.
``cmc_read_path`` counts a line in one burst from the cycle of its first
beat. The top holds ten slots, and a slice holds at most eight of them.
Each slot takes its load enable from a registered one-hot select of the
slice's next beat, so ``rsp_valid`` no longer fans out to the 273 flops of
each slot. The slice's SDC gives ``rsp_valid`` and ``rsp_last`` an output
delay of 950 ps.

The APB block keeps its own MBIST done bit and fail bits. A start taken
while the core reports itself ready clears them at once, they are loaded
once a run when the synchronized done has been seen low and then high, and
``presetn`` clears them. The Gray register of each CHUNK_COUNT steps down
one bit a cycle during a core reset.

3 Figures
=========

The backlog figures of the bench's ``test=workload`` before and after are
listed below, as the lowest share of two-cycle slots over one port alone
and one pair of ports. The release 1.0 column comes from the present bench
on the RTL of release 1.0 (record ``bench_figures``), and the other from
the sign-off command's bench run at the commit that adds this record.

=====================================  ===========  ========  ====
Shape                                  Release 1.0  Repaired  Bar
=====================================  ===========  ========  ====
Reads, one sector                      100.0        100.0     95
Reads, two sectors, in one burst       100.0        100.0     95
Reads, three sectors, in one burst     66.7         100.0     95
Reads, four sectors, in one burst      66.7         100.0     95
Reads, straddling two bursts           100.0        100.0     95
Reads, sizes 1 to 4 mixed              92.4         100.0     95
Writes, one or two, in one burst       83.3         100.0     100
Writes, two, straddling                100.0        100.0     100
Writes, three, in one burst            50.0         50.0      50
Writes, four, in one burst             50.0         50.0      50
Writes, three or four, straddling      57.4         83.9      50
=====================================  ===========  ========  ====

Writes of three sectors in one burst read 48.0% before the spare register
of section 2 was added (commit 0e5920e), and 50.0% in all three windows
after it. Seeds 2 to 5 of the same bench also gave 50.0% for three- and
four-sector lines in one burst. Four-sector lines sit exactly at their bar,
which the single-port write buffer sets.

A trace of slice 1 before the spare register showed why the figure
depends on how a window starts. With the queue full, each new write
arrives only after an answer frees an entry, 7 cycles after the data beat
that completes the previous write is taken. That loop fits a 4-cycle
rhythm, in which the arriving beats land in the two cycles that a long
line leaves the buffer's port free (50%), and also a 6-cycle rhythm, in
which they land on the next line's row reads and push them back (33.3%).
Both hold themselves once set. Holding back slice 1's credit for one cycle
at the start of the window moved that window from 33.3% to 50.0%. The
answer path already runs at the least that its registers allow, so the
mend belongs in the DRAM port: the next long line must read its rows while
the current line's command and last beats go out, so that the buffer's
port stays busy whatever the timing of arrivals. The spare register does
that for lines at burst offset 1, the one shape that held both rows. No
bench run with arrivals shifted against the window start was made, so the
figures rest on seeds 1 to 5 of the bench as it stands.

Synthesis gave the slice 60,743 cells and 8,384 flip-flops (23.6% SLVT)
before the last two changes to the DRAM port, 62,145 cells and 8,513
flip-flops (16.6% SLVT) with the spare register, against the slice's
budget of 8,600, and the top 33,472 cells and 4,725
flip-flops with ten slots, against the top's chain capacity of 4,800. A
mutants run of the whole design, on the repaired top with an earlier state
of the DRAM port and with the backlog bars printed but not enforced,
caught 26 of 30 and 17 of 20.

4 Slice layout
==============

The slice of commit 44a2069 was built from synthesis with the flow of
that commit, in one ``make cmc_slice-views`` in the build folder. Its
figures at each stage are in the table of runs: setup +40.7 ps after
placement, +26.9 ps after the clock tree and -9.8 ps (TNS -13 ps) after
repair at global route, with no overflow. The detailed route ended with no
DRC violation and no antenna violation, and the first extracted round of
the ECO stage read -42.7 ps (TNS -89 ps) and hold +10.4 ps. The ECO stage
was still running when this record was written.

5 Top with ten slots
====================

The top of commit 4a67911 (ten response slots) was placed, given its
clock tree and routed globally in a build folder of its own, against the
views of the slice layout of section 4 (its second ECO round, filled and
written as the slice's final views). The slice of that commit differs from
the present one only in the DRAM port, whose pins and timing arcs it does
not change. After repair at global route the top read -12.7 ps (TNS -281
ps), and every worst path ran from ``host_rsp_ready`` into the response
arbiter. The first of them, from the global-route database with placement
parasitics:

::

  560.0 1164.4 v input external delay
   20.1 1184.5 v host_rsp_ready (in)
   ...
   34.7 1476.6 v _59138_/Y (XNOR2x2_ASAP7_75t_SL)
   ...
   20.8 1741.3 ^ _35567_/Y (OA21x2_ASAP7_75t_SL)
        1741.3 ^ u_response.order[25][0]_reg/D
        -14.6   slack (VIOLATED)

The handshake chose between the two free sets before the lowest and
highest free slots were compared and the grants enabled, so the compare,
the grant enables and the decode of the busy set all sat behind the late
input (order entries, grant pointers and ``slot_busy``). Commit f987910
makes each of these decisions for both free sets and lets
``host_rsp_ready`` select the finished results last. A sequential
equivalence check of the arbiter against its previous version (Yosys
``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) proved
all 5,626 equivalence cells, and the same check with one compare altered
left one unproven. The bench gives the same figures as before.

The same build from synthesis at commit f987910 gave the figures below.

========================  ==================  ==================
Stage                     Commit 4a67911      Commit f987910
========================  ==================  ==================
Synthesis, cells          33,472              33,346
Synthesis, SLVT           15.2%               13.6%
Place, WNS / TNS (ps)     -116.7 / -27,392    -76.2 / -695
Clock tree, WNS / TNS     -17.4 / -375        +20.5 / 0
Global route, before      -40.2 / -1,411      -47.4 / -3,283
Global route, repaired    -12.7 / -281        -4.0 / -7
Global route overflow     0                   0
========================  ==================  ==================

Hold stayed positive at every stage (+8.8 and +9.1 ps after repair at
global route), the eight chains hold at most 585 of the top's 4,675 scan
flip-flops, and the design area after placement is 120,168 um2 (73%). With
placement parasitics the arbiter's worst path now has +37.4 ps, and the
worst path of ``clk`` is a ``host_rsp_data`` output at +27.3 ps. This top
was not routed in detail, because the slice it sits on is not the one to
be signed off. The top's share behind ``rsp_valid`` and ``rsp_last``
(``make budgets``) needs final views of both levels and was not measured.

6 Not done
==========

The repaired RTL is not yet laid out or signed off, and the layouts of
release 1.0 predate every fix above. The slice was routed at commit
44a2069 and the top placed and routed globally on its views (sections 4
and 5). The two later changes to the DRAM port (commits 4a67911 and
0e5920e) synthesize, 62,145 cells and 8,513 flip-flops at the second, but
are not timed: the spare register adds a fifth term to lane 0 of the
write-data register's AND-OR and a gate from ``pop`` to the sector select.
The proofs of ``make mutant-proofs`` were not run on the repaired RTL, and
the miters of mutants 5, 92 and 108 copy logic that the MBIST repair
changed.
