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

Both levels are signed off on their builds of record. The slice's
`signoff run signoff/cmc_slice.toml --record` at commit bc4e523 gave
**SIGNOFF PASS cmc_slice** (29 passed, record `closure_pass3`), and the
top's at commit 9caef8c gave **SIGNOFF PASS fairway_cmc** (30 passed, DRC
and mutants included, record `closure_pass4`): setup +4.2 ps at SS, hold
+7.0 ps at FF (+3.9 ps in `shift`), no pin over the slew limit,
clock-pin slew 49.4 ps at TT, IR drop 1.01% on VDD and 0.90% on VSS.
`runs/signoff.csv` holds both. The top of that record was finished by
hand (its ECO rounds 2 to 5 and a via removal), so it is not what one
`make signoff` rebuilds.

On those layouts the project's clock-arrival check missed two targets of
the design plan (section 11): the write buffer's SRAM led its slice's
registers by 29.4 ps (50 to 100 wanted), and in `shift` the top's mean
register arrival was 561.4 ps (550). Record `closure_pass5` found the
causes and fixed them in the stages where they arise. The tree stage's
first pass over-counts the SRAM chains' head delay buffers, so the slice's
ECO now takes head buffers off a chain that routing left less than 50 ps
ahead (every SRAM then 60.6 to 79.3 ps ahead). The top's tree root was
balanced against a register mean that counted the `pclk` flip-flops, so
it is now trimmed against the top's own `clk` registers. And the test
clock mux's `clk` input, which the tree builder hung on a branch of the
register tree 150 ps late, is now tapped from the clock port behind delay
buffers, which also cut the top's shift hold buffers at the tree stage
from 1,037 to 283. The top's ECO needed three more fixes on the way
(a route guard that refused a 0.1 um detour of two clock nets, a variable
clash in it, and clock-pin sizing that made one APB clock pin worse).

With these changes both levels were built from a clean checkout in a
clone of the repository (record `closure_pass5`). Its slice signs off:
**SIGNOFF PASS cmc_slice** (29 passed, setup +7.9 ps at SS, hold
+11.3 ps at FF). Its top passed every check of its sign-off run but
`record`, because one recorded figure moved with the new clock tree
(endpoints under a timing exception, 1,628 recorded, 1,644 now), so it
needs a `--record` run: setup +5.2 ps at SS, hold +4.4 ps at FF (+4.1 ps
in `shift`), clock-pin slew 56.6 ps at TT, IR drop 1.01%, DRC clean. The
clock-arrival check now passes in every mode (top mean 534.8 ps, slices
-14.4 to +11.3 ps, SRAMs 65.9 to 84.9 ps ahead), and so do the other own
checks but one: flat timing across both levels misses setup by 29.7 ps
at SS on one path into slice 3, whose input pin sees 737 ps of
transition from a weak top driver 150 um away. No limit of the top
applied at a hardened block's input pin, and the slice's view times its
inputs at the drive the slice was closed for, so neither level alone saw
it. The top's SDC now sets the specification's 320 ps on the whole design,
and the top is being rebuilt with it. The design is therefore not signed
off on one build yet, and there is no release.

The table compares the specification's targets with the measured results.
Bench figures come from `signoff run --only lock,design,bench` (logs under
`build/`), and layout figures from the run records named in the table
(`runs/`), whose commits the records give.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.25 ns, slack 0 | slice +7.9 ps (`closure_pass3`; +7.9 ps again on the clean build of `closure_pass5`); top +4.2 ps (`closure_pass4`), +5.2 ps on the clean build; flat +2.2 ps (`closure_pass4`), -29.7 ps on the clean build | sign-off runs, flat timing | open: flat on the clean build |
| hold at SS and FF, 8 ps uncertainty | slack 0 | slice +4.3 ps at FF (`closure_pass3`), +11.3 ps on the clean build; top +7.0 ps at FF, +3.9 ps in shift (`closure_pass4`), +4.4 and +4.1 ps on the clean build; flat +4.4 ps at FF, +3.7 ps in shift on the clean build | sign-off runs, flat timing | met |
| SRAM path setup slack in func | 40 ps | 186.3 ps into and 254.1 ps out of the SRAMs, routed and extracted | `closure_pass5` | met at the slice |
| clock balance (design plan, section 11) | slices within 25 ps of the top's registers; top mean 550 ps at SS; SRAMs 50 to 100 ps ahead | slices -14.4 to +11.3 ps; top mean 534.8 ps (534.7 ps in shift); SRAMs 65.9 to 84.9 ps ahead | `make clock-skew`, clean build of `closure_pass5` | met |
| DRC, LVS, routing | clean | both levels pass sign-off's DRC (no rule beyond a stock block's), LVS and routing checks | `closure_pass3` (slice), `closure_pass4` (top) | met |
| SLVT share of cells | 28% or less | slice 10.3%; top 4.0% | `closure_pass5` | met |
| hold buffers | under 10% of cell area | slice 2.79%; top 0.60% | `closure_pass5` | met |
| partition utilization | 53% | 52.7% planned, 51.3% routed | `closure_pass3` | met |
| channels between partitions | 12 um or less | 10.2 um | `closure_pass2` | met |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.70% on each rail (`closure_pass3`); top 1.01% VDD, 0.90% VSS (`closure_pass4`) | sign-off runs | met at each level |
| host acceptance, mixed workload | 95% | 98.09% | bench `test=workload` | met on RTL |
| DRAM burst share, read backlog | 95% | 100.0% | bench `test=workload` | met on RTL |
| write backlog, 1-2 and 3-4 sector lines | plan: 100% and 50% of two-cycle slots | 100.0% and 50.0% | bench `test=workload` | met on RTL |
| host request to DRAM command on a hit | 10 edges | 8 | bench `test=review_cases` | met on RTL |
| MBIST, March C- on 40 macros | 4,000 cycles | 2,616, no failure, and each of 8 planted SRAM defects sets exactly its macro's fail bit, on the final netlists of both levels | `check-mbist-gate`, record `closure_pass4` | met |
| coverage, lines and branches | 90% | 99.4% and 98.9% | `signoff run --only coverage` | met |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | whole design 26 of 30 and 17 of 20 (RTL of commit c8933b3); slice level 29 of 30 and 18 of 20 (28 and 17 without the slice's BIST-bus bench) | record `slice_mutants` (commit aefa770) | met |
| scan chains | 16 a slice and 8 at the top, 600 flops at most | 72 chains of at most 524, flush and capture with no unknown bit on the final netlists of both levels | `check-scan-flush`, record `closure_pass4` | met |
| cells (estimates) | slice about 25,000, top about 16,000 | slice 60,868 at QUEUE_DEPTH 24, top 28,507 (synthesis) | `closure_pass2` | plan corrected |
| die outline | W = 1.4 H with the notch | 479.7 x 342.9 um (W/H 1.399) | `review_fixes_placement`, `frozen_rtl_signoff` | declared at RTL freeze |

Open items beyond the table: flat timing on the clean build (row above,
in `signoff/pending`), a `--record` run of its top, one whole `make
signoff` of the last commit from a clean checkout, timed, and release 1.0
from it (there is no release yet); DRC at the top reads 336 of its 1680
windows. The top's sign-off run on the clean build brought the machine's
used memory to 44.4 GB of 47 GB (two Yosys proofs at once).
The whole design's mutants run of this RTL left survivors 5,
17, 19 and 20, and 91, 92 and 108 in control. A new bench case
(`relocation across entries`) catches 91 on a copy of the RTL mutated by
hand; the other six change no port of the top in the operations that the
bench drives and stay listed misses without a proof (record
`top_mutants`), as does slice mutant 3. The mutants check has not been
run again since. The ECO's clock-pin repair splits a
net only once its driver is a BUFx12f, so a pin whose slew comes from its
wire costs a round of sizing first.

![cmc_slice, routed (record closure_pass5)](runs/cmc_slice_final.png)

![fairway_cmc, routed (record closure_pass5)](runs/fairway_cmc_final.png)

## Building

The flow needs the installed tools: Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout, rumur (for `make model`, from Debian's packages) and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The ASAP7 platform is used where it is
installed, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, the slice through global placement, the early sign-off runs and the floorplan check |
| `make cmc_slice`, `make fairway_cmc` | one level through global placement |
| `make model` | the two protocol models (outside CI) |
| `make views` | the hand-off views of the top (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | the sign-off command on both levels, flat timing and the project's own checks on the final layouts |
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
