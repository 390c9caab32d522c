==============================
Bench figures and their bars
==============================

1 Figures
=========

The top-level bench ``fairway_cmc_tb`` prints each measurement as a line
``FIGURE name value``, and the sign-off command records it as
``bench_name`` at both levels. Sixteen lines are measurements and two
(``workload_start_ns`` and ``workload_end_ns``) mark the times at which the
mixed workload starts and its last request is offered. A bar is a check in
the run that computes the figure and fails that run through the bench's
``fail()``. Each figure, its run and its window are listed below. Backlog
figures are the lowest share over the line shapes and ports of section 7,
in beats per cycle, so 100% is one burst every two cycles. The figures of ``test=workload`` are
computed in the task ``test_workload`` (the backlog shares in
``backlog_window``), those of the review cases in ``test_review_cases``
and the tasks it calls, and the others in the task of their run.

======================================  ========================  ==============================================
Figure                                  Run                       Window
======================================  ========================  ==============================================
``workload_start_ns``                   ``test=workload``         Time at which the mixed workload starts
``workload_end_ns``                     ``test=workload``         Time at which its last request is offered
``host_accept_pct``                     ``test=workload``         2,000 requests, two thirds reads, on 32
                                                                  blocks a slice; requests taken over cycles
                                                                  offered, until the last is taken
``metadata_hit_pct``                    ``test=workload``         The same 2,000 requests; metadata burst
                                                                  reads on the four ports until idle, as a
                                                                  share of the requests, taken from 100
``workload_cycles``                     ``test=workload``         Cycles from the workload's start until idle
``dram_burst_pct``                      ``test=workload``         Reads of every line shape (section 7), one
                                                                  port alone and one pair; from the last of
                                                                  32 warm-up requests a port taken until the
                                                                  last request is taken
``write_burst_pct``                     ``test=workload``         In-place writes of lines of one or two
                                                                  sectors, every layout, same windows
``write_full_burst_pct``                ``test=workload``         In-place writes of lines of three or four
                                                                  sectors, every layout, same windows
``same_block_write_accept_pct``         ``test=workload``         120 four-sector writes to the eight lines of
                                                                  one block of slice 0; requests taken over
                                                                  cycles offered
``four_sector_read_rsp_pct``            ``test=workload``         200 four-sector reads over the four slices;
                                                                  responses per cycle until idle
``mbist_cycles``                        ``test=mbist``            ``clk`` cycles from the end of the APB write
                                                                  of CTRL.mbist_start to the end of the STATUS
                                                                  read that shows mbist_done
``config_transfer_cycles``              ``test=reset_transfer``   ``clk`` cycles from the end of an APB write of
                                                                  CAPACITY to the end of the STATUS read that
                                                                  shows config_delivered
``apb_push_retries``                    ``test=backpressure``     CHUNK_PUSH writes refused with
                                        ``+seed=7``               ``apb_pslverr`` and repeated, whole run
``hit_command_edges``                   ``test=review_cases``     Edges from the host taking a read that hits,
                                                                  design idle, to the load of the DRAM command
                                                                  register
``slot_bound_response_pct``             ``test=review_cases``     Case A1. Responses per 100 cycles in a
                                                                  500-cycle window of a stream of 1,200 reads
                                                                  (a third of them two-beat), 300 cycles after
                                                                  it starts, the first 200 of them with
                                                                  ``host_rsp_ready`` low
``slot_bound_trickle_response_pct``     ``test=review_cases``     Case A3. The same window with slice 3 given
                                                                  one request in 16
``dram_burst_beside_slow_chunks_pct``   ``test=review_cases``     Case A2 (section 12). Reads of full lines
                                                                  in one burst on ports 2 and 3 while three
                                                                  relocated reads a slice in slices 0 and 1
                                                                  wait 600 cycles more for their chunk data,
                                                                  then on port 3 beside slices 0 to 2; read
                                                                  beats in 200 cycles from full queues
``writes_answered_with_data_held``      ``test=model_cases``      Case C1. Writes answered within 300 cycles
                                                                  (four in place, one outgrowing) while
                                                                  subchannel 1 holds ``dram1_wready`` low
======================================  ========================  ==============================================

2 Bounds and bars
=================

The bound that the documents state for each figure, the bar of the bench
before and after this change, and the figure on the unchanged RTL are
listed below. The design plan is cited as "plan" and the interface
specification as "interface". Bars are given as the passing range. The
values come from the commands of section 5 at commit 5353855 (before) and
aabc7ae (after), equal at both levels and in both commits. The three
backlog figures were then measured on one line shape each, and section 7
gives them on every shape.

======================================  ============================  ============================  ===========  ===========  ========
Figure                                  Stated bound                  Where stated                  Bar before   Bar after    RTL
======================================  ============================  ============================  ===========  ===========  ========
``workload_start_ns``                   None                          --                            None         None         420.37
``workload_end_ns``                     None                          --                            None         None         2,968.75
``host_accept_pct``                     95% of offered requests       Plan, section 10 (host        >= 95        >= 95        98.09
                                                                      throughput)
``metadata_hit_pct``                    90% or more, a condition of   Plan, section 10 (host        None         >= 90        93.6
                                        the workload on which the     throughput); design review,
                                        host rate is stated           section 1 (M3)
``workload_cycles``                     None                          --                            None         None         2,100
``dram_burst_pct``                      95% of two-cycle slots        Plan, section 10 (DRAM        >= 95        >= 95        100
                                                                      throughput)
``write_burst_pct``                     One burst every two cycles    Plan, section 10 (write       >= 95        >= 100       100
                                        (100%)                        bandwidth); interface,
                                                                      section 7
``write_full_burst_pct``                One burst every four cycles   Plan, section 10 (write       >= 47.5      >= 50        50
                                        (50%)                         bandwidth)
``same_block_write_accept_pct``         None                          --                            None         None         27.84
``four_sector_read_rsp_pct``            None                          --                            None         None         70.42
``mbist_cycles``                        4,000 cycles                  Interface, section 10.1;      <= 4,000     <= 4,000     2,616
                                                                      plan, section 10 (MBIST)
``config_transfer_cycles``              None                          --                            None         None         72
``apb_push_retries``                    None                          --                            None         None         124
``hit_command_edges``                   10 edges                      Plan, sections 2.3 and 10     <= 10        <= 10        8
                                                                      (hit latency)
``slot_bound_response_pct``             0.95 responses a cycle in     Plan, section 2.4             >= 95        >= 95        99.4
                                        the mix's response beats
``slot_bound_trickle_response_pct``     As above                      Plan, section 2.4             >= 95        >= 95        99
``reads_beside_slow_chunks_cycles``     None                          --                            <= 300       <= 300       104
``writes_answered_with_data_held``      None                          --                            None         None         2
======================================  ============================  ============================  ===========  ===========  ========

Figures with no stated bound keep no bar, or the bench's own where it had
one, for the reasons below.

- ``same_block_write_accept_pct``. The plan (section 10, write bandwidth)
  asks the bench to measure the same-block stream under a figure of its
  own but gives no bound.
- ``four_sector_read_rsp_pct``. The plan (section 2.4) gives 1.09
  responses a cycle for two-beat responses as a ceiling of eight slots,
  not as a rate the design must reach.
- ``config_transfer_cycles``. The interface specification (section 9.3)
  gives the delivery handshake but no time for it. The run uses the figure
  only to place its resets across a transfer.
- ``apb_push_retries``. The interface specification (section 9.4) says
  that a push while push_busy is 1 is refused and pushes nothing, but sets
  no count. The bench fails a push refused 100 times in a row, which is a
  watchdog and not a bar on the figure.
- ``reads_beside_slow_chunks_cycles``. The interface specification
  (section 8.3) gives the rule that case A2 tests (a read line is counted
  from the first burst that carries its data), not a time. The bar of 300
  cycles was the bench's own. Section 12 replaces the figure by one with a
  stated bound.
- ``writes_answered_with_data_held``. The interface specification
  (sections 6 and 12.2) says when a write is answered and which lines are
  undefined after a core reset, not how many writes a controller that holds
  its write data lets through.
- ``workload_start_ns``, ``workload_end_ns`` and ``workload_cycles`` are
  times and lengths of the run.

3 New and tightened bars
========================

``test=workload`` now fails in the three cases below. Each message names
what the documents ask.

- The metadata hit rate of the mixed workload is under 90%. The plan states
  the host rate of 95% on a workload with a hit rate of 90% or more, so a
  run below it measures the host rate on another workload than the stated
  one. The unchanged RTL reaches 93.6%, 128 metadata reads in 2,000
  requests.
- The write backlog of two-sector lines moves a burst in fewer than 100% of
  two-cycle slots on any port, where the bar was 95%.
- The write backlog of full lines does so in fewer than 50%, where the bar
  was 47.5%.

The bars of 95% and 47.5% took the read backlog's margin of 5% for the
writes, as record ``slice_survivors`` (section 2.2) explains. The plan
states the write rates without a margin, so those bars were looser than the
statement. The unchanged RTL moves exactly one beat a cycle in every
two-sector window (172 beats in 172 cycles on each port) and one every two
cycles in every full-line window (56 beats in 112 cycles). The workload
run was repeated with ``+seed`` 2, 3, 5, 7, 11, 13, 17, 19, 23 and 29 on
the unchanged RTL, and
``write_burst_pct`` read 100.00 and ``write_full_burst_pct`` 50.00 in every
run, with ``host_accept_pct`` from 97.47 to 98.81 and ``metadata_hit_pct``
93.60. With ``+verilator+seed`` 1 to 12 every figure was as with the
defaults, because the bench seeds ``$urandom`` from its own ``+seed``. The
figures and their windows are unchanged, and the checks add no cycles.

4 Faults seen to fail
=====================

Each new bar was seen to fail on a fault applied by hand to a scratch copy
of ``rtl/`` in the build folder, in the module that all four slices share.
The bench was built on each copy with the bench check's Verilator command,
and ``test=workload`` was run with the check's plusargs
(``+verilator+seed+1 +test=workload +period_ns=1.25``). The faults are
listed below.

======  ================================  ===============================================
Fault   Module                            Change
======  ================================  ===============================================
H       ``cmc_meta_cache``                The hit of way 0 is ignored when cache tag bit
                                          4, or bits 3 and 2 together, are set
                                          (``read_line[15] | (read_line[14] &
                                          read_line[13])``), 20 of the 32 workload blocks
                                          of each slice
W       ``cmc_dram_port``                 A write command of the line in queue entry 0
                                          waits while any beat is owed
                                          (``issue_write`` also needs ``~((issue_index
                                          == '0) & (owed != 3'd0))``)
F       ``cmc_write_buffer``              The buffer's read grant of slot 0 is withheld
                                          in the cycle after a beat has arrived
======  ================================  ===============================================

The results are listed below. "Old bars" is the outcome that the bars of
commit 5353855 give on the printed figures. The other figures with a bar
stayed within it, and among them only ``host_accept_pct`` moved (97.75
under fault W, 98.18 under fault F). Only ``test=workload`` was run on the
copies.

======  ================================  ========================  ======================
Fault   Figures                           Old bars                  New bars
======  ================================  ========================  ======================
H       ``metadata_hit_pct`` 89.60,       Pass                      Fail on
        ``host_accept_pct`` 95.28                                   ``metadata_hit_pct``
W       ``write_burst_pct`` 97.75         Pass                      Fail on
                                                                    ``write_burst_pct``
F       ``write_burst_pct`` 95.45,        Fail on                   Fail on both
        ``write_full_burst_pct`` 46.67    ``write_full_burst_pct``
======  ================================  ========================  ======================

The failing runs printed the lines below. Under fault H the run fails on the
new bar alone, and the host rate stays above its own bar of 95%.

::

    fault H
    FIGURE host_accept_pct 95.28
    FIGURE metadata_hit_pct 89.60
    ERROR t=3129000 cycle=2503: the mixed workload hit the metadata cache on 89.6% of requests,
          the specification's workload has 90% or more
    BENCH FAIL

    fault W
    bench: write backlog port 0: 174 beats in 178 cycles, 97.8% of slots
    bench: write backlog port 1: 175 beats in 178 cycles, 98.3% of slots
    bench: write backlog port 2: 175 beats in 179 cycles, 97.8% of slots
    bench: write backlog port 3: 175 beats in 179 cycles, 97.8% of slots
    FIGURE write_burst_pct 97.75
    ERROR t=7328000 cycle=5862: a write backlog of two-sector lines moved a burst in 97.8% of
          slots, the specification asks one every two cycles
    BENCH FAIL

    fault F
    FIGURE write_burst_pct 95.45
    ERROR t=7376000 cycle=5901: a write backlog of two-sector lines moved a burst in 95.5% of
          slots, the specification asks one every two cycles
    bench: full-line write backlog port 0: 57 beats in 120 cycles, 47.5% of slots
    bench: full-line write backlog port 1: 56 beats in 120 cycles, 46.7% of slots
    FIGURE write_full_burst_pct 46.67
    ERROR t=8140000 cycle=6512: a write backlog of full lines moved a burst in 46.7% of slots,
          the specification asks one every four cycles
    BENCH FAIL

No fault was found that moves ``write_full_burst_pct`` between the old bar
and the new one. Seventeen faults on the write path were tried on a probe
build, and the five that moved the figure gave 46.67% or less, so fault F
fails the old bar of 47.5% as well. The full-line window is 112 cycles, so
one lost beat already reads 49.1%.

5 Runs
======

Both levels build the same bench and run the same eleven plusargs entries,
which the bench entries of ``design.json`` and ``designs/cmc_slice.json``
list. The slice's entry adds the top's RTL to the bench files. The bench
was run at both levels with the commands below, before the change (commit
5353855) and after it (commit aabc7ae).

::

    signoff run signoff/fairway_cmc.toml --only lock,design,bench -j 2 --out build/bench_top
    signoff run signoff/cmc_slice.toml --only lock,design,bench -j 2 --out build/bench_slice

The results are listed below. The times are the sum of Verilator's
walltime over the eleven runs, as each run's log reports it.

===========  ============================  ============================
Level        Before                        After
===========  ============================  ============================
Top          15 of 15 items pass,          15 of 15 items pass,
             11 runs in 19.3 s             11 runs in 24.1 s
Slice        14 of 14 items pass,          14 of 14 items pass,
             11 runs in 16.0 s             11 runs in 21.5 s
===========  ============================  ============================

Every run ends at the same cycle before and after (183,205 cycles over the
eleven runs, 14,893 in ``test=workload``). The "after" runs shared their
three cores with more of the machine's other jobs (load average about 10,
against 1 to 5 for the "before" runs). The two top-level bench binaries
were therefore run again, the eleven runs of each in turn, four times on
the same cores within four minutes. The old bench took 20.2 to 22.8 s and
the new one 21.3 to 23.8 s, so the eleven runs stay well under 40 s.

6 Not checked
=============

- The gate-level, coverage and mutants checks were not run with the new
  bars. The bars are checked on the bench's one seed.
- The tightened write bars fail on one lost beat in windows of 172 and 112
  cycles. The unchanged RTL loses none at eleven seeds, but an RTL change
  that costs one beat in a window fails the run.
- The design review (section 1, R5) expects a same-block stream of full-line
  writes to reach half the host rate. The bench measures 27.84%, near the
  plan's one full line every four cycles (25%). No bound states either, so
  no bar was set and the difference is not traced here.
- The fault files were not kept in the repository, and fault F was not
  added as a planted fault of the sign-off configuration.

7 Backlog bars on every line shape
==================================

The three backlog figures rested on one line shape each: two-sector slots
that straddle two bursts, and full lines for ``write_full_burst_pct``. Such
a request moves two bursts and returns one response beat, so one request
every four cycles filled a port and the response link was never loaded.
``test=workload`` now measures the figures on every shape listed below,
under the conditions that the design plan (section 10) states for them.
The subchannels take every command at once and return read data 24 cycles
after the command, ``host_rsp_ready`` is held at 1, every block is cached
before the windows, and the host offers one request a cycle. A window in
which a metadata burst is read fails the run. Writes are in place, with c
equal to the stored size, and each write beat follows its command.

The shapes are listed below. The lines of each shape come from blocks that
are alone in their metadata set, and each list is shuffled once, so that a
line comes back only after every other line of its list.

=====  ===========================================  =============  ========  =========
Shape  Lines                                        Lines a slice  Read bar  Write bar
=====  ===========================================  =============  ========  =========
0      1 sector                                     64             95%       100%
1      2 sectors in one burst                       192            95%       100%
2      2 sectors straddling two bursts              128            95%       100%
3      3 sectors in one burst                       64             95%       50%
4      3 sectors straddling two bursts              64             95%       50%
5      4 sectors in one burst                       256            95%       50%
6      4 sectors straddling two bursts              64             95%       50%
7      The mixed workload's blocks, sizes 1 to 4    256            95%       None
       at random offsets
=====  ===========================================  =============  ========  =========

Each shape is measured on one port alone and on a pair of ports fed in
turn. Read shape k uses port k mod 4 and the pair k mod 2 (ports 0 and 1,
or 2 and 3), and write shape k uses port (k + 2) mod 4 and the pair
(k + 1) mod 2, so every port and both pairs serve reads and writes. Two
ports fed lines in one burst need a request every cycle, which is all that
the host port takes. Their queues would therefore never fill, and one lost
slot could not be made up. Each window starts from full queues for that
reason. Its ports hold their commands until the host stops taking
requests, then release them, and the window opens once 16 more requests a
port have been taken. It closes when the last request is taken, about 200
cycles at the planned rate (100 bursts a port, or 50 for writes of three or
four sectors).

``dram_burst_pct`` is the lowest share over the eight read shapes,
``write_burst_pct`` over write shapes 0 to 2 and ``write_full_burst_pct``
over write shapes 3 to 6. Every window under its bar fails the run with a
line that names the shape and the port. ``four_sector_read_rsp_pct`` is
kept as it was. It is the response rate of four-sector reads to all four
slices until idle, with read data 16 cycles after the command, and no
backlog shape.

7.1 Figures per shape
---------------------

The figures are listed below as the lowest share over the windows of each
shape, on release 1.0 and on the repaired RTL (section 10). The bars are
those of the table above.

=====  ===========================================  ==========  ==========  ==========  ==========
Shape  Lines                                        Read 1.0    Read now    Write 1.0   Write now
=====  ===========================================  ==========  ==========  ==========  ==========
0      1 sector                                     100.0%      100.0%      83.3%       100.0%
1      2 sectors in one burst                       100.0%      100.0%      83.3%       100.0%
2      2 sectors straddling two bursts              100.0%      100.0%      100.0%      100.0%
3      3 sectors in one burst                       66.7%       100.0%      50.0%       33.3%
4      3 sectors straddling two bursts              100.0%      100.0%      57.4%       57.4%
5      4 sectors in one burst                       66.7%       100.0%      50.0%       33.3%
6      4 sectors straddling two bursts              100.0%      100.0%      57.4%       57.4%
7      Mixed sizes and offsets                      92.4%       100.0%      --          --
=====  ===========================================  ==========  ==========  ==========  ==========

The figures follow from that table, as listed below.

============================  =========  ===========  ========
Figure                        Bar        Release 1.0  Now
============================  =========  ===========  ========
``dram_burst_pct``            >= 95      66.67        100.00
``write_burst_pct``           >= 100     83.33        100.00
``write_full_burst_pct``      >= 50      50.00        33.33
``four_sector_read_rsp_pct``  None       70.42        85.47
============================  =========  ===========  ========

On release 1.0 the run fails with the lines below, one for each window
under its bar.

::

    ERROR t=9979000 cycle=7983: a read backlog of 3-sector lines in one burst moved a burst in
          66.7% of slots on port 3 alone, the specification asks 95%
    ERROR t=10634000 cycle=8507: a read backlog of 3-sector lines in one burst moved a burst in
          66.7% of slots on port 2 beside port 3, the specification asks 95%
    ERROR t=12375000 cycle=9900: a read backlog of 4-sector lines in one burst moved a burst in
          66.7% of slots on port 1 alone, the specification asks 95%
    ERROR t=13030000 cycle=10424: a read backlog of 4-sector lines in one burst moved a burst in
          66.7% of slots on port 2 beside port 3, the specification asks 95%
    ERROR t=14673000 cycle=11738: a read backlog of lines of mixed sizes and offsets moved a
          burst in 93.2% of slots on port 3 alone, the specification asks 95%
    ERROR t=15229000 cycle=12183: a read backlog of lines of mixed sizes and offsets moved a
          burst in 92.4% of slots on port 3 beside port 2, the specification asks 95%
    ERROR t=15729000 cycle=12583: a write backlog of 1-sector lines in one burst moved a burst
          in 83.3% of slots on port 2 alone, the specification asks one every two cycles
    ERROR t=16231000 cycle=12985: a write backlog of 1-sector lines in one burst moved a burst
          in 83.3% of slots on port 2 beside port 3, the specification asks one every two cycles
    ERROR t=16705000 cycle=13364: a write backlog of 2-sector lines in one burst moved a burst
          in 83.3% of slots on port 3 alone, the specification asks one every two cycles
    ERROR t=17208000 cycle=13766: a write backlog of 2-sector lines in one burst moved a burst
          in 83.3% of slots on port 0 beside port 1, the specification asks one every two cycles

7.2 Full lines in one burst after a command stall
-------------------------------------------------

On the repaired RTL the write windows of three and four sectors in one
burst move one burst every six cycles (100 beats in 300 cycles, 33.3%) on
the port alone and on both ports of the pair, under the bar of 50%. The
rate holds for the whole window, so it is a steady state, not the end of
the stall. It is reached only from full queues. The same RTL gives 50.0% in
those windows when the ports do not hold their commands first, and the
earlier bench, which did not fill the queues, reads 50.00 for
``write_full_burst_pct``. The slowdown was bisected by merging this bench
with the main line at several commits. Merged at commit 5fb04a8 the
windows read 50.0%, and merged at commit a66947d (``rsp_demand`` keeps a
beat until the top has written it into its slot) 33.3%. Between the two
lie that commit and a change of documents only. The cause inside
the slice was not traced. A backlog after the subchannel controller has
held its commands is still a backlog, and the plan states one burst every
four cycles for it, so the bar stands and the run fails.

8 Write data under wready back-pressure
=======================================

The interface specification (section 7) lets ``dramK_wready`` stay 0 for
any number of cycles and asks that every write command get its two beats,
and section 3.2 that every request be answered. ``test=backpressure`` now
ends with a case of in-place writes of two-sector slots that straddle two
bursts, 64 to each slice, sent one a cycle as credits allow after the
blocks are cached. Each write is two write commands and four beats. The
subchannels take every command at once and drive ``dramK_wready`` in two
patterns in turn, low 5 cycles and high 1, then low 1 to 8 cycles at random
and high 1. A port that owes beats and takes none for 200 cycles has hung,
and the case names the port with its counts and clears it by a core reset,
so that the rest of the run goes on. Otherwise every write must be answered
and every write command must have its two beats. The subchannel model
reports a write-data gap once, not in every cycle, so that the bench's
error limit is not used up before the case names the hang.

Release 1.0 hangs in both patterns within the first three writes of each
port, with 8 beats owed, as the lines below show. The four slices get the
same traffic, so all four ports hang together in the fixed pattern.

::

    ERROR dram0 t=9741000: write data does not follow its command at once (8 beats owed)
    ERROR t=9990000 cycle=7992 (wready low 5, high 1): write data hung on port 0: 6 write
          commands taken, 8 beats owed and none taken for 200 cycles, 12 of 256 writes answered
    ERROR dram2 t=10624000: write data does not follow its command at once (8 beats owed)
    ERROR t=10873000 cycle=8698 (wready low 1 to 8 at random, high 1): write data hung on port 2:
          6 write commands taken, 8 beats owed and none taken for 200 cycles, 16 of 256 writes
          answered

On the repaired RTL (section 10) both patterns run through. A scratch copy
of release 1.0 with only the count of owed beats in ``cmc_dram_port``
widened from three bits to four did the same.

::

    bench: wready low 5, high 1: 256 writes answered, every write command with its two beats
    bench: wready low 1 to 8 at random, high 1: 256 writes answered, every write command with
           its two beats

9 MBIST status
==============

The interface specification (section 10.1) says that a start clears the
fail bits, mbist_done and mbist_fail_any, and that the results hold until
the next start or ``presetn``. Section 12.3 says that after ``presetn``
alone every register reads its reset value. ``test=mbist`` now runs five
more March C- runs after the first one, which still gives ``mbist_cycles``.
The runs are listed below in order.

=====================================  =======  ========================================
Run                                    Skew     Checks beyond those of every run
=====================================  =======  ========================================
Held run after a finished one          0        Start after a finished run
Fault-free run after a held one        0        Fail bits of a failed run cleared
Held run after a fault-free one        1        Pairing at the end, the other edges
Core reset, then a fault-free run      1        mbist_done 0 and results kept after the
                                                reset, fail bits cleared by the start
Held run, then ``presetn`` for 40 ns   0        Every result 0 after ``presetn``, in
with ``rst_n`` high                             three rounds of reads 8 ``pclk`` cycles
                                                apart
=====================================  =======  ========================================

A held run keeps the macros idle in ``test_mode`` for 5 ``pclk`` cycles in
element 2, over low addresses that the 64-word macros also use. In
``test_mode`` each wrapper holds its macro idle (interface specification,
section 11), so the writes of that stretch are lost and later reads
mismatch (section 8.5). Every slice must then report fail bits, and all
of them read 3ff. Every run is polled in back-to-back APB transfers from
its start until 8 reads past its end. In every run the first STATUS read
after the start must show mbist_done and mbist_fail_any at 0, and MBIST_FAIL
0 to 3 must read 0 in the next four transfers. Every read that shows
mbist_done must carry the run's own mbist_fail_any, which is whether any
fail bit is set after the run. The polls sample every second ``pclk`` edge,
and the skew shifts them by one cycle, so the two runs of each kind sample
every edge around the end between them. After a core reset mbist_done must
read 0 and the fail bits and mbist_fail_any must keep the last run's
values.

Release 1.0 fails on every check but the core reset, with the lines below
(the fail-bit lines of the first round after ``presetn`` are left out).

::

    ERROR t=6820000 cycle=5456: held run after a finished one: STATUS reads 00000f0b in the first
          transfer after the start, where mbist_done and mbist_fail_any must read 0
    ERROR t=10420000 cycle=8336: fault-free run after a held one: MBIST_FAIL 0 to 3 read 3ff 3ff
          3ff 3ff after the start, which clears them
    ERROR t=10440000 cycle=8352: fault-free run after a held one: STATUS reads 00000f13 during a
          run of fault-free macros, mbist_fail_any set
    ERROR t=13800000 cycle=11040: fault-free run after a held one: STATUS read 0 with mbist_done
          (00000f1b) shows mbist_fail_any 1, the run's fail bits give 0
    ERROR t=17310000 cycle=13848: held run after a fault-free one: STATUS read 0 with mbist_done
          (00000f0b) shows mbist_fail_any 0, the run's fail bits give 1
    ERROR t=24750000 cycle=19800: STATUS reads 00000f08 in read 0 after presetn, where mbist_done
          and mbist_fail_any must read 0
    ERROR t=24870000 cycle=19896: MBIST_FAIL 0 to 3 read 3ff 3ff 3ff 3ff in round 0 after presetn
    ERROR t=24980000 cycle=19984: STATUS reads 00000f18 in read 1 after presetn, where mbist_done
          and mbist_fail_any must read 0

On the repaired RTL (section 10) the run passes, with the lines below.

::

    bench: MBIST held run after a finished one: 8 reads with mbist_done, fail bits 3ff 3ff 3ff 3ff
    bench: MBIST fault-free run after a held one: 8 reads with mbist_done, fail bits 000 000 000 000
    bench: MBIST held run after a fault-free one: 8 reads with mbist_done, fail bits 3ff 3ff 3ff 3ff
    bench: MBIST fault-free run after a core reset: 8 reads with mbist_done, fail bits 000 000 000 000
    bench: MBIST held run before presetn: 8 reads with mbist_done, fail bits 3ff 3ff 3ff 3ff
    BENCH PASS

10 Runs of the shape bars
=========================

The bench was run at both levels with the commands below, on this branch
at commit 2ffc5b9 (release 1.0 RTL) and on a scratch branch that merges
that commit with the main line at commit 44a2069, which holds every repair
of the response link, the response slots, the DRAM port and the APB block
(called "the repaired RTL" in sections 7 to 9). The scratch branch was not
kept.

::

    signoff run signoff/fairway_cmc.toml --only lock,design,bench -j 3 --out <folder>
    signoff run signoff/cmc_slice.toml --only lock,design,bench -j 3 --out <folder>

The results are listed below. The times are the sum of Verilator's
walltime over the eleven runs, as each run's log reports it. The machine
was shared with other jobs, and one run (``test=model_cases``, which this
change leaves alone) took from 5.5 s to 7.4 s in repeats. Before this
change the top's eleven runs took 20.9 s on the same machine.

=================  ================================  ================================
Level              Release 1.0                       Repaired RTL
=================  ================================  ================================
Top                Bench fails (workload, mbist,     Bench fails (workload, on
                   backpressure), other eight        ``write_full_burst_pct``), other
                   runs pass, 21.7 s                 ten runs pass, 25.6 s
Slice              As the top, 26.6 s                As the top, 24.5 s
=================  ================================  ================================

``test=workload`` now runs 22,828 cycles on release 1.0 and 22,157 on the
repaired RTL, against 14,893 before, and took 2.5 s and 3.4 s.
``test=mbist`` runs 21,772 cycles (6,836 before) and ``test=backpressure``
16,435 on the repaired RTL (12,454 before), where release 1.0 cuts both
write-data patterns short at their hang.

11 Not checked in the shape bars
================================

- Each shape is measured on one port alone and one pair, rotated over the
  shapes, not on every port and both pairs. The slices are one module, but
  a port that differed from the others on one shape would be missed.
- The windows are measured on the bench's one seed. The bars were not run
  with other seeds, nor at gate level, and coverage and mutants were not
  run.
- Each window starts from full queues after the subchannels have held
  their commands. Backlogs that build up without such a stall are measured
  only by the earlier bench's windows, which this change replaces.
- The four slices get the same traffic in the write-data case, so in the
  fixed wready pattern the four ports are one trial, not four.
- The held MBIST runs change ``test_mode`` during a run, which the
  specification keeps static within a mode. The outcome (lost writes and
  fail bits in every slice) follows from sections 8.5 and 11 of the
  interface specification, but no mode is stated for it.
- The slowdown of section 7.2 was bisected to a commit but not traced in
  the RTL, and no fix was tried.
- The README's targets table on the main line at commit 44a2069 still
  gives the backlog figures of the earlier bench (100.0% for reads, 100.0%
  and 50.0% for writes). It lies outside the bench's files and was not
  changed here.

12 Case A2 beside slow chunk reads
==================================

The planted fault of ``tests/cases/fault_a2_demand_from_command.patch``
counts a read line in ``rsp_demand`` from its DRAM read command, where the
interface specification (section 8.3) counts it from the first beat of the
burst that carries its data. The sign-off's faults check reported that
``test=review_cases`` no longer failed with it. The case was traced on
scratch builds of the RTL with and without the patch, with a probe bound
in the scratch copy only. The earlier case sent three relocated reads to
each of slices 0 and 1, with chunk data 600 cycles late, and then 24 reads
of one-sector lines to slices 2 and 3. Under the fault each of slices 0 and
1 asks for four slots (the cap of ``rsp_demand``) and holds them empty, so
eight of the ten slots are held and two are left. The other reads were
slowed but still answered, as listed below.

=====================================  ============  =============
Seen at the ports                      RTL           Planted fault
=====================================  ============  =============
Host handshakes of the 24 reads        In 26 cycles  In 46 cycles
Cycles with ``dram2_rvalid`` or        0             21
``dram3_rvalid`` at 1 and its
``rready`` at 0
``reads_beside_slow_chunks_cycles``    103           122
=====================================  ============  =============

Both figures lie far under the bench's own bar of 300 cycles, which no
document states. With the earlier eight slots, four for each of the two
slices were every slot. With ten slots and a slice's demand capped at four
they are not.

The case now holds the ports beside the slow reads to the read backlog
rate of the design plan (section 10), a burst in 95% of two-cycle slots
alone or as one of a pair. The rate applies because a read whose chunk
data has not arrived holds no slot, so the other ports find the slots as
they would alone. The ports are backlogged with reads of four-sector lines
in one burst, the case that sizes the ten slots with no margin (plan,
section 2.4), so a slot held empty costs them rate. In a first round
slices 0 and 1 each have three relocated reads waiting and ports 2 and 3
are backlogged as a pair. In a second round slices 0 to 2 wait and port 3
is backlogged alone. Each backlog starts from full queues, as in
``test=workload``, and read beats are counted in 200 cycles. The round
fails when the host queue runs dry, when a relocated read is answered
inside the window, or when a port is under 95%. The figure is the lowest
port. The results are listed below.

======================================  =====================  ==========  =============
Round                                   Port                   RTL         Planted fault
======================================  =====================  ==========  =============
Two slices waiting, pair backlogged     2                      100.0%      0.0%
Two slices waiting, pair backlogged     3                      100.0%      0.0%
Three slices waiting, port alone        3                      100.0%      40.0%
======================================  =====================  ==========  =============

Under the fault every slot is held in the first round. Slices 0 and 1
hold four each, and slices 2 and 3 each hold the first beat of a two-beat
response with no slot for the second, so neither can finish and both
ports stop with ``rready`` at 0 until the chunk data arrives. The fault
run of the sign-off printed the lines below.

::

    ERROR t=22246000 cycle=17797 (A2): a read backlog of full lines moved a burst in 0.0% of
          slots on port 2 beside relocated reads waiting for their chunks, the specification asks 95%
    ERROR t=22246000 cycle=17797 (A2): a read backlog of full lines moved a burst in 0.0% of
          slots on port 3 beside relocated reads waiting for their chunks, the specification asks 95%
    ERROR t=23443000 cycle=18754 (A2): a read backlog of full lines moved a burst in 40.0% of
          slots on port 3 beside relocated reads waiting for their chunks, the specification asks 95%

The patch itself was left as it is, since it still plants the fault. Its
distance of a descriptor from the head is taken in five bits, so a
descriptor stored past the wrap of the 16-entry descriptor FIFO is not
counted. In the second round slices 0 and 1 therefore ask for two slots
each, not four, and port 3 keeps 40% where a four-bit distance gave 0.0%
on a scratch copy.

The bench was run with the commands below on this change. The first
faults run caught the fault and failed only on its pending row, which the
check asks to remove once nothing fails under it. The row was removed and
the faults check run again.

::

    signoff run signoff/cmc_slice.toml --only faults -j 3 --out <folder>
    signoff run signoff/fairway_cmc.toml --only lock,design,bench -j 3 --out <folder>
    signoff run signoff/cmc_slice.toml --only lock,design,bench -j 3 --out <folder>

The results are listed below. The times are the sum of Verilator's
walltime over the eleven runs, on a machine shared with other jobs (load
average about 10).

======  ==================================  ==================================
Level   Check                               Result
======  ==================================  ==================================
Top     Lock, design, bench                 Lock N/A, design 14 of 14, bench
                                            15 of 15, 11 runs in 26.4 s
Slice   Lock, design, bench                 Lock N/A, design 14 of 14, bench
                                            14 of 14, 11 runs in 23.8 s
Slice   Faults                              4 of 4 faults caught, 436 s
======  ==================================  ==================================

``test=review_cases`` now runs 41,782 cycles, against 40,633 before.

The following was not checked:

- The case was run on the bench's one seed, and not at gate level. The
  coverage and mutants checks were not run.
- The earlier case was not run against the eight-slot arbiter, so that it
  caught the fault there rests on the design review's record and the
  arithmetic above.
- The second round's margin under the patch rests on where the descriptor
  FIFO wraps. The first round does not, since under the patch a waiting
  slice asks for at least two slots and the pair needs all ten.
- The probe and the patch with a four-bit distance were scratch copies and
  were not kept.
13 Write answers behind a stream of read lines
==============================================

The interface specification (section 6) answers a write when its last DRAM
command has been taken, and not later. The case at the end of
``test=backpressure`` sends 240 four-sector reads over the four slices with
one write a slice early in the stream. It now runs twice, once with
``host_rsp_ready`` always high as before and once with it high in a
quarter of the cycles, so that every read path holds finished lines until
the stream ends. For each write the bench counts the responses of its
slice that reach the host between the cycle in which the write's command
is taken and its answer. Those can only be responses already in the
slice's slots, of which it holds at most eight (section 8.3), or the line
on the response link, so the bar is 10. The limit of 64 cycles from the
command to the answer still applies in the first round only, since the
second depends on the host's rate.

With top mutant 18, where slice 3 sends a finished read line ahead of
every answer without data, the write of slice 3 waits for the whole
stream. The scratch copy of the RTL below had the mutation on in slice 3
alone, and the lines come from ``+test=backpressure +seed=7``.

=====================  =================================  ==================
Round                  RTL (slices 0 to 3)                Mutant 18, slice 3
=====================  =================================  ==================
Ready always           1, 1, 1, 1 responses, 5 to 8       4 responses, 18
                       cycles                             cycles
Ready in a quarter     1, 2, 1, 1 responses, 22 to 37     56 responses
                       cycles
=====================  =================================  ==================

::

    ERROR t=19234000 cycle=15387: slice 3: 56 responses of the slice passed a write answer,
          host_rsp_ready at 25%
    BENCH FAIL

On the RTL the second round gave at most 2 responses ahead with
``+seed`` 1 to 5, and the mutant gave 56 or 57 with seeds 1, 3 and 7. The
case adds about 0.4 s to the run. Run one after another from the sign-off
run's bench build with nothing else on their cores, the eleven runs took
18.5 s together (``test=backpressure`` 1.4 s). Inside the sign-off run,
beside the coverage and mutant builds, they took 28.7 s.

The top's sign-off run with ``--only lock,design,bench,coverage,mutants
-j 3`` at commit fa43c74 passes design, bench and coverage, and its
mutants check catches mutant 18 in ``test=backpressure +seed=7`` on the
check's mutated netlist. The bar over all modules is then met with 26 of
30 (24 caught and 2 hung), and the control bar as before. The survivors are
listed below.

======  =============================================  =======================================
Mutant  Change                                         Standing
======  =============================================  =======================================
5       MBIST address cleared in IDLE, not CLEAR       Proved equivalent (``mutant_proofs``)
9       ``position[7]`` of ``u_last_beat`` stuck at 0  Replaced as equivalent by the check
                                                       in the run before, not tried here
19      ``~empty`` removed from ``pop_grant``          Proved equivalent
20      ``total[2]`` taken as 0 in ``send``            Proved equivalent at depth 24
======  =============================================  =======================================

In the run before this change the check proved mutant 9 equivalent and
drew mutant 30 in its place (lost reset of ``read_valid``, proved
equivalent in record ``mutant_proofs``, section 3.8). In this run the
check's search for differences that no output uses was killed by the
kernel when the machine ran out of memory (yosys at 8.7 GB), so mutant 9
stayed a survivor and mutant 30 was not drawn. Either draw gives 26 of 30.
The run's only failing item was the row of ``signoff/pending`` for this
bar, which the check asks to remove, and it is removed.
