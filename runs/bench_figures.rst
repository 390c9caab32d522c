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
figures are the lowest share over the four ports, in beats per cycle, so
100% is one burst every two cycles. The figures of ``test=workload`` are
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
``dram_burst_pct``                      ``test=workload``         300 reads of two-sector lines that straddle
                                                                  two bursts, to each pair of ports; from the
                                                                  64th request taken until the last is taken
``write_burst_pct``                     ``test=workload``         160 writes of the same lines to each pair of
                                                                  ports, same window
``write_full_burst_pct``                ``test=workload``         120 four-sector writes to each pair of ports,
                                                                  same window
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
``reads_beside_slow_chunks_cycles``     ``test=review_cases``     Case A2. Cycles until 24 reads of slices 2
                                                                  and 3 are answered, while six relocated
                                                                  reads in slices 0 and 1 wait 600 cycles
                                                                  more for their chunk data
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
aabc7ae (after), equal at both levels and in both commits.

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
  cycles is the bench's own and stays.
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
