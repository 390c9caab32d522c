# fairway-cmc

fairway-cmc is the compressed-line memory controller of a CXL memory expander.
It takes one host request a cycle, looks up the metadata of the line's
512-byte block in a 4-way cache, and reads or writes the line's one to four
16-byte sectors in DRAM. Four slices, one for each DDR5 subchannel, sit two on
each side of a spine that holds the host port, the response slots, the APB
registers and the MBIST controller. The design is built in ASAP7 at 800 MHz
as two levels: the partition `cmc_slice`, hardened once and placed four times
with mirroring, and the top `fairway_cmc`.

<img src="runs/fairway_cmc_final.png" alt="fairway_cmc, routed" width="360">

## Status

The RTL at this commit repairs faults found in release 1.0. Write data
could stop for good under `dramK_wready` back-pressure, STATUS.mbist_done
read 1 after a second start and after `presetn`, a CHUNK_COUNT read could
return a count that never existed at a core reset, reads of three or four
sectors in one burst moved a burst in only 66.7% of two-cycle slots (80%
for a pair of ports), and writes of one or two sectors in one burst in
83.3%. The DRAM port, the response link, the response slots (now ten), the
response arbiter, the APB block and the CHUNK_COUNT crossing carry the
repairs, and the bench measures every backlog figure on every line shape,
one port alone and a pair, and fails below each bar (records
`response_repairs` and `bench_figures`). Every backlog bar is met on the
RTL. The slice's `rsp_valid` and `rsp_last` get the 950 ps that the top
takes behind them, and scan patterns hold both resets at 1.

Both levels were laid out at this RTL in one fresh checkout whose build
folder was empty when it was laid (record `top_clock_port`). `make
cmc_slice-views fairway_cmc-synth` at commit 98d4d16 built the slice to its
hand-off views, and one `make signoff SIGNOFF_FLAGS=--record` at commit
497a6c0, whose slice inputs equal those of 98d4d16, took the slice as it
was and built the top from its floorplan, ran both sign-off runs and the
project's own checks, in 275 min with 16 of its 17 steps passing. Both
levels are signed off on this build: the slice by that run, the top by a
second full sign-off run at commit c94cde9, after the first had failed
only because the pending list still held its row for `scan_out[7]`, a
miss that this layout no longer has.

- The slice: **SIGNOFF PASS cmc_slice** (29 passed), setup +6.1 ps, hold
  +10.9 ps, static drop 0.70%, 64.2 mW, byte for byte the figures of the
  slice signed off at commit 79a46a2; its six own checks pass.
- The top: `signoff run signoff/fairway_cmc.toml --record` gave **SIGNOFF
  FAIL fairway_cmc**, 29 passed and `crossings` failed with "nothing fails
  under the pending row fairway_cmc:crossings:qualified/push_slice[*]_reg:
  remove the row". Its other 14 crossing items passed, `scan_out[7]` now
  ends on `u_apb.write_ok_reg`. Setup +5.5 ps, hold +3.0 ps, static drop
  1.01% (7.04 mV), 269.5 mW, DRC on 336 of 1,680 windows clean. With the
  row taken off, `signoff run signoff/fairway_cmc.toml --only crossings`
  on the same build passed `crossings` (14 of 14 items); that run is
  partial and signs nothing off. A second full run on the same build with
  the row taken off, `signoff run signoff/fairway_cmc.toml -j 4 --record`
  at commit c94cde9, gave **SIGNOFF PASS fairway_cmc** (30 passed, the same setup +5.5 ps, hold +3.0 ps, drop and power).
- The top's layout: routed with no marker in 42 min, ECO clean after four
  rounds at +0.8 ps, hold +4.3 ps at FF and +3.0 ps at FF in `shift`. By
  the top's own extraction its registers on `clk` have a mean arrival of
  508.0 ps at SS, and the slices lie +3.0 to +12.5 ps from them at SS and
  +12.9 to +19.4 ps at FF.
- On the same build, flat timing across both levels passes in every mode
  at SS and FF: setup +3.5 ps at SS in `func` and `mbist` (the top alone
  +0.8 ps), hold +6.9 ps at FF, and +3.0 ps at FF in `shift`.
- `make clock-skew` passes: the top's registers have a mean arrival of
  **508.0 ps** at SS (505.3 ps in `shift`) against the design plan's
  550 ps, the slices lie +4.4 to +15.7 ps from them at SS and +11.9 to
  +22.3 ps at FF, and the SRAMs 64.7 to 85.8 ps ahead of their slice.
- `make model-check` passes (`doc/timing_model_check.rst`), and the top's
  six own checks pass.
- `make budgets` (`doc/partition_budgets.rst`): the top's share behind the
  slices' response outputs other than `rsp_valid` and `rsp_last` is
  936.0 ps against 850 ps, a **miss of 121.0 ps** in `func` and `mbist`,
  from `rsp_demand` through 12 stages of the response arbiter; the slice's
  share of that path has +118.7 ps of margin and the path itself +32.7 ps.
  Every other share is within its budget.

The top's clock port drives only the chains to the slices' clock pins.
The register tree and the test clock tap sit behind one buffer beside the
port, and the register tree's root delay is trimmed until the slices' mean
register arrival meets the top's registers (commit 497a6c0, record
`top_clock_port`).

`test=errors` writes pairs of chunk pushes, the second after 0, 1, 2
and more idle `pclk` cycles until one is taken, and fails when a push
refused with `apb_pslverr` changes CHUNK_COUNT or when no second push is
taken in 40 rounds. An APB access phase decoded as `apb_psel |
apb_penable` fails it, and that fault is planted for the sign-off's
faults check. The top's sign-off run (the whole design's mutants check, with this commit's bench) caught 26 of 30 mutants (survivors 5, 19, 20 and 30) and 18 of 20 control mutants, with lines at 99.7% and branches at 99.6%. The ECO is the scripted stage `flow/eco.tcl`, and
no script or patch of a hand ECO or metal change is kept. CI
(`.ci/run`) passed at commit 6ccbc82, whose RTL and bench equal this
commit's, in a fresh clone with an empty `HOME` (`make ci` 7 of 7 steps
in 46 min 51 s); the flow changes since then touch no step of `make ci`.

Release 1.0 is commit 1e252df (record `release_1_0` and the release
section below). Both its levels are signed off with the release bars, and
all 15 own checks pass on the same layouts. It lacks the top's part of
every repair above.

The table compares the specification's targets with the measured results.
Figures named "this layout" come from record `top_clock_port` (`make
signoff` at commit 497a6c0 and the checks run after it on its build);
release 1.0 figures come from record `release_1_0`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.25 ns, slack 0 | this layout: slice +6.1 ps, top +5.5 ps (sign-off runs); flat +3.5 ps in func and mbist. Release 1.0: slice +7.9 ps, top +6.1 ps, flat +3.5 ps | record `top_clock_port` (sign-off runs, `make flat-timing`); release 1.0 | met |
| hold at SS and FF, 8 ps uncertainty | slack 0 | this layout: slice +10.9 ps, top +3.0 ps (sign-off runs); flat +6.9 ps at FF, +3.0 ps at FF in shift. Release 1.0: slice +11.3 ps, top +7.8 ps, flat +8.7 ps at FF and +2.4 ps at SS in shift | record `top_clock_port`; release 1.0 | met |
| SRAM path setup slack in func | 40 ps | slice +98.7 ps into and +327.2 ps out of the SRAMs (release 1.0: 186.3 and 254.1 ps), routed and extracted | `check-sram-slack`, records `rebuilt_signoff` and `top_clock_port` | met |
| clock balance (design plan, section 11) | slices within 25 ps of the top's registers; top mean 550 ps at SS; SRAMs 50 to 100 ps ahead | this layout: slices +4.4 to +15.7 ps at SS and +11.9 to +22.3 ps at FF over all modes; top mean 508.0 ps at SS (505.3 ps in shift); SRAMs 64.7 to 85.8 ps ahead. Layout of commit 79a46a2: top mean 561.0 ps. Release 1.0: top mean 533.8 ps | `make clock-skew`, record `top_clock_port` | met |
| partition timing budgets (design plan, section 9) | top 0.95 ns behind `rsp_valid` and `rsp_last`, 0.85 ns behind every other slice port | this layout: top **936.0 ps** behind the response outputs other than `rsp_valid` and `rsp_last` (miss of 121.0 ps in func and mbist; the path has +32.7 ps); every other share within its budget | `make budgets` (`doc/partition_budgets.rst`), record `top_clock_port` | **open** |
| DRC, LVS, routing | clean | both levels pass sign-off's DRC (no rule beyond a stock block's), LVS and routing checks on this layout; the top's DRC reads 336 of its 1,680 windows | sign-off runs, record `top_clock_port` | met |
| SLVT share of cells | 28% or less | slice 9.8% of 65,621 cells; top 9.8% of 38,654 (release 1.0: 10.3% and 3.1%) | `check-vt-share`, record `top_clock_port` | met |
| hold buffers | under 10% of cell area | slice 2.70%; top 0.87%, 637 buffers (release 1.0: 2.79% and 0.61%) | `check-hold-buffers`, record `top_clock_port` | met |
| partition utilization | 53% | 53.0% planned, 51.8% routed (release 1.0: 52.7% and 51.3%) | `check-utilization`, record `top_clock_port` | met |
| channels between partitions | 12 um or less | 10.2 um west and east | `check-floorplan` | met |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | this layout: slice 0.70% (4.87 mV), top 1.01% (7.04 mV); release 1.0 the same | sign-off runs, record `top_clock_port` | met |
| host acceptance, mixed workload | 95% | 98.23% at commit 0e5920e (98.09% on release 1.0) | bench `test=workload` | met on RTL |
| DRAM burst share, read backlog | 95% | 100.0%, the lowest over reads of one to four sectors in one burst and straddling two, and the mixed sizes, each at one port alone and a pair (66.7% on release 1.0, for three or four sectors in one burst) | bench `test=workload` at commit 0e5920e (record `response_repairs`) | met on RTL |
| write backlog, 1-2 and 3-4 sector lines | plan: 100% and 50% of two-cycle slots | 100.0% (83.3% on release 1.0) and 50.0%, the lowest over every size and layout, one port alone and a pair, from full queues: three and four sectors in one burst 50.0%, straddling 83.9% (48.0% for three sectors at commit 4a67911) | bench `test=workload` at commit 0e5920e (record `response_repairs`) | met on RTL |
| metadata hit rate of the mixed workload, on which the host rate is stated | plan: 90% or more | 93.6% at commit 0e5920e | bench `test=workload` (record `bench_figures`) | met on RTL |
| host request to DRAM command on a hit | 10 edges | 8 | bench `test=review_cases` | met on RTL |
| MBIST, March C- on 40 macros | 4,000 cycles | 2,616, no failure, and each of 8 planted SRAM defects sets exactly its macro's fail bit, on the final netlists of both levels | `check-mbist-gate` | met |
| coverage, lines and branches | 90% | whole design 99.7% and 99.6% with this commit's bench; slice level 99.6% and 99.4% at commit 0e5920e | the top's sign-off run, record `top_clock_port`; sign-off `--only lock,design,bench,coverage,mutants` at commit 0e5920e | met on RTL |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | whole design with this commit's bench: 26 of 30 (survivors 5, 19, 20 and 30, proved equivalent by `make mutant-proofs`) and 18 of 20 (survivors 92 and 102); slice level 29 of 30 and 19 of 20 (survivors 3 and 103). Release 1.0: whole design 26 of 30 and 18 of 20 | the top's and the slice's sign-off runs, record `top_clock_port` | met on RTL |
| scan chains | 16 a slice and 8 at the top, 600 flops at most | 72 chains, longest 590 at the top and 533 in the slice, flush and capture with no unknown bit on the final netlists of both levels (release 1.0: at most 524) | `check-scan-flush`, record `top_clock_port` | met |
| cells (estimates) | slice about 25,000, top about 16,000 | slice 60,868 at QUEUE_DEPTH 24, top 28,507 (synthesis) | `closure_pass2` | plan corrected |
| die outline | W = 1.4 H with the notch | 479.7 x 342.9 um (W/H 1.399) | release sign-off run of the top (`die_aspect` goal) | met |

Open items and listed weaknesses of the repaired RTL: the top's share behind the response outputs other than
`rsp_valid` and `rsp_last` is 936.0 ps against 850 ps on this layout; the ECO's clock-pin step has not yet taken a buffer off
or put one in on a layout; the clock port buffer and the balance on the
slices' mean have been through one layout only; ten slots carry a pair of ports with
two-beat reads with no margin, and the top's 4,765 flip-flops after
synthesis sit 35 below its chain capacity; the ECO's route after a stopped
attempt still retries in the same session and relies on the fresh-session
step to clear what that leaves; the clock-tree and global-route stages
still repair shift-mode hold by reading the shift constraints over the
functional ones and report their slack after it, so those stage figures
are read with the port delays that the two reads leave; the slice's
detailed route holds one M4 spacing marker between the `clk` pin, whose non-default rule doubles its spacing, and the
`req_wcredit` pin 24 nm from it (cleared only in the last
iteration, in records `repaired_signoff` and `rebuilt_signoff` alike), since the pin order keeps no clearance
around `clk`; the bench took 38 s of the 40 s that the design
description allows on a loaded machine (27.7 s at the top and 31.7 s at
the slice in record `bench_figures`, section 17); test `reset_apb` raises
`test_mode` and reads APB registers, where the interface specification
defines no APB access in `test_mode`; writes of three or four sectors in one
burst read exactly 50.0%, which is the bar and the most that the write
buffer's one port allows, so a single lost slot fails the window, and they
hold it on seeds 1 to 5 with the arrivals shifted to four phases against
the write buffer's rhythm and every window also counted one and two cycles
later, and a scratch run with the host held up to 19 cycles longer kept
50.0% at all twenty phases (record `bench_figures`, section 14). In that
run, writes of one or two sectors in one burst on a port alone read 98.6%
to 96.6% against their bar of 100% once the hold was 10 or more cycles
longer. The slots were lost while the queue refilled after the hold,
because arriving beats take the write buffer's one port ahead of row
reads, and the window opened before the refill ended (section 15). A
window of a port alone now opens 16 requests after the first one that
the host port refuses, and the bench holds those lines for 10 to 19
cycles longer at 100.0%. The bench does not measure the cycles without
a beat during such a refill (about one for every two cycles of pause),
and no document states a rate for them. The assertion that
CHUNK_COUNT's Gray register changes one bit a cycle is checked from the
first edge that sees `rst_n` low, because the register has no reset, and
it holds on random starts 2 to 20 of `test=reset_both`. The bench's MBIST
cases plant their fails with `test_mode` held at 0. Read data bit 0 of
every SRAM model is stuck at 1 while a failing run is polled, and every
slice must then read 3ff in MBIST_FAIL, so a wrapper whose collar misses
its reads fails `test=mbist` (record `bench_figures`, section 16).
The bench does not check the host port against the
completion edge of a CTRL write.
The mutant numbers below are those of release 1.0's RTL. The repaired RTL
draws other mutants. `make mutant-proofs` passes on it after proofs 5 and
3 were brought up to the RTL and a proof of top mutant 30 (a lost reset of
the metadata read flag, equivalent with resets of two cycles or more) was
added (record `mutant_proofs`, section 6). Top control survivor 102 of
that draw (`mbist_start_open` in the APB block) has no proof.

Open items and listed weaknesses of release 1.0: the mutants checks leave survivors
that no port shows, at the top 5, 17, 19, 20, 92 and 108 (record
`top_mutants`) and at the slice 3 and 102 (record `slice_survivors`),
with 10 and 93 too at the release bars, which count the design's own bench
alone (the extra bench `test=bist_bus` catches them). The
mutants check still counts them all as survivors. Slice 3 and 102 and top
5, 19 and 20 are proved equivalent to the RTL under the interface
specification's rules, with `test_mode` held within a mode, and top 108
and 92 likewise with steps that are argued and not proved: 108 with a
fault-free tag macro tracked at one address and an argument to every
address, 92 at the metadata cache's outputs with the slice's use of the
result fields argued from the RTL (`make mutant-proofs`, record
`mutant_proofs`). Top 20 is equivalent only while `QUEUE_DEPTH` is 28 or
less, since at 29 to 32, which the specification allows, a slice's write
credits would run out before its queue credits. Top 17 stays a listed
miss without a proof: it leaves every macro of slice 1 unwritten by
March C-, and equivalence rests on the whole slice writing each word
before reading it after the core reset. No proof covers a change of
`test_mode` while the block is busy, and the miters of 5, 92 and 108
copy the slice's BIST entry logic by hand. The top's DRC is sampled by sign-off (336
of 1,680 windows). The three SPEF corners come from one extraction and the
SRAMs have typical views only (`doc/integration.rst`, section 10.2). The
tree stage's first pass over-counts the SRAM chains' delay buffers (the
ECO corrects the lead), the ECO's clock-pin repair sizes a driver up to
BUFx12f before it splits a net, and the slice's SDC sets no design-wide
transition limit (its cells' Liberty limits hold at every input pin).
The final timing report and SDC views of the builds of release 1.0 and
record `signoff_from_empty` come from a session with both corners
loaded, whose input delays count from another register than sign-off's
(the top's `shift` hold read +0.1 ps there against +4.8 ps one corner a
session); commit fb5d0cb times one corner a session, and `make views`
at commit 4094239 on the build of that record remade both levels' final
stage with equal layouts and views and the new reports (+4.8 ps), but
not as part of a whole `make signoff`.

![fairway_cmc, routed at the repaired RTL (record top_clock_port)](runs/fairway_cmc_repaired_final.png)

![cmc_slice, routed at the repaired RTL (records rebuilt_signoff and top_clock_port, signed off)](runs/cmc_slice_repaired_final.png)

![cmc_slice, routed (release 1.0, record release_1_0)](runs/cmc_slice_final.png)

![fairway_cmc, routed (release 1.0, record release_1_0)](runs/fairway_cmc_final.png)

## Release

| release | commit | verdicts | record |
|---|---|---|---|
| 1.0 | 1e252df | SIGNOFF PASS `cmc_slice` and SIGNOFF PASS `fairway_cmc` with `--release`; 15 of 15 own checks pass | `runs/release_1_0.rst` |

The release's sign-off runs were made at commits 57acc8c (slice) and
1529992 (top) on a build whose layouts the later commits up to the
release commit do not change: they add the slice's SDC views to `make
views`, write the top's LEF abstract with its notch free (the final
stage of both levels was run again, with equal DEF, netlists and
Liberty views), and the records. Chip integration takes the views of
`make views` (`doc/integration.rst`, section 10). CI (`.ci/run`, `make ci`) passed in a
fresh clone with an empty HOME at commit 598378a, which names the
release here, and again at commit fb5d0cb (7 passed, 0 failed, 34 min).

## Building

The flow needs the installed tools: Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout, SymbiYosys with Yices and Z3 (for `make mutant-proofs`),
rumur (for `make model`, from Debian's packages) and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The ASAP7 platform is used where it is
installed, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, the slice through global placement, the early sign-off runs and the floorplan check |
| `make cmc_slice`, `make fairway_cmc` | one level through global placement |
| `make model` | the two protocol models (outside CI) |
| `make mutant-proofs` | equivalence proofs of the mutant survivors that no port shows, each with a negative case that must fail (outside CI; 14 min 44 s on three cores, record `mutant_proofs`) |
| `make views` | the hand-off views of the top (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels from the RTL to GDS and their views, the sign-off command on each level, and the project's own checks on the final layouts, with each level's run and checks beside the other level's work where memory allows; 7 h 31 min from an empty build folder on a fresh machine of this size with no swap, peak 44.1 GB of 47.2 GB (record `signoff_fresh_machine`) |
| `make layout-pictures` | pictures of both routed levels from their GDS |
| `make flat-timing`, `make clock-skew` | timing and clock arrival across both levels with their SPEF |
| `make model-check` | the top's Liberty view against flat timing, into `doc/timing_model_check.rst` |
| `make budgets` | the top's and the slices' shares of every port budget, flat, into `doc/partition_budgets.rst` |
| `make ir-study` | the top grid variants of the design plan (section 8.3), analysed as the sign-off run analyses the top |
| `make pin-order` | the scan and MBIST pin order of the final databases, into `doc/pin_order.rst` |
| `make unit-cells` | cells of every unit from a hierarchical synthesis (the design plan, section 12) |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `slice/` the partition, `top/` the top level |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | the top-level testbench and the reference model |
| `model/` | Murphi models of the protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the OpenROAD and Yosys stages |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the table of runs, run records and layout pictures |
