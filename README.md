# fairway-cmc

fairway-cmc is the compressed-line memory controller of a CXL memory expander.
It takes one host request a cycle, looks up the metadata of the line's
512-byte block in a 4-way cache, and reads or writes the line's one to four
16-byte sectors in DRAM. Four slices, one for each DDR5 subchannel, sit two on
each side of a spine that holds the host port, the response slots, the APB
registers and the MBIST controller. The design is built in ASAP7 at 800 MHz
as two levels: the partition `cmc_slice`, hardened once and placed four times
with mirroring, and the top `fairway_cmc`.

![cmc_slice after global placement](runs/cmc_slice_place.png)

## Status

The design is not signed off, and no level has a whole `signoff` run yet.
The RTL is frozen at commit 1d792a3 (outline in `doc/plan.rst`, section
13). Every bench run passes, with coverage of 99.4% of lines and 98.9% of
branches. Both levels of the frozen RTL are placed at 1.25 ns within the
5% bar and have their clock trees. Both are routed with no violation. The
slice has its GDS and views and a first whole sign-off run, which fails
(setup -69.6 ps, shift hold -25.2 ps; record `cmc_slice_signoff`). The
top has its GDS and views (setup -40.7 ps, hold -5.7 ps; record
`fairway_cmc_first_route`). Its whole sign-off run was killed for lack of
memory after fifteen checks had passed, so its remaining checks stand as
tool rows in the pending list. Flat timing has not been run. Every miss
stands in `signoff/pending`.

The table compares the specification's targets with the measured results.
Bench figures come from `signoff run --only lock,design,bench` on commit
9757d4b (logs under `build/`), coverage from `signoff run --only coverage`
on the same RTL, and layout figures from the run records named in the
table (`runs/`), whose commits the records give.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.25 ns, slack 0 | slice -55.5 ps at global placement and +0.4 ps after the clock tree; top -14.3 ps and -0.8 ps; an earlier slice RTL -48.6 ps routed and extracted | `review_fixes_placement`, `cmc_slice_first_route` | open: not routed on the frozen RTL |
| hold at SS and FF, 8 ps uncertainty | slack 0 | slice +10.0 ps and top +5.2 ps after the clock tree | `review_fixes_placement` | open |
| SRAM path setup slack in func | 40 ps | 129 ps into and 250 ps out of the SRAMs at placement (estimate: typical-only SRAM views, no parasitics) | `review_fixes_placement` | open until routed |
| SLVT share of cells | 28% or less | slice 12.9%, top 13.8% after synthesis | `review_fixes_placement` | met at synthesis |
| hold buffers | under 10% of cell area | not measured on the frozen RTL | | open |
| partition utilization | 53% | 53.0% planned, 49% after placement | `review_fixes_placement` | open until routed |
| channels between partitions | 12 um or less | 10.2 um | floorplan check of the top | met in the floorplan |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | not measured | | open |
| host acceptance, mixed workload | 95% | 98.09% | bench `test=workload` | met on RTL |
| DRAM burst share, read backlog | 95% | 100.0% | bench `test=workload` | met on RTL |
| write backlog, 1-2 and 3-4 sector lines | plan: 100% and 50% of two-cycle slots | 100.0% and 50.0% | bench `test=workload` | met on RTL |
| host request to DRAM command on a hit | 10 edges | 8 | bench `test=review_cases` | met on RTL |
| MBIST, March C- on 40 macros | 4,000 cycles | 2,616 | bench `test=mbist` | met on RTL, gate level open |
| coverage, lines and branches | 90% | 99.4% and 98.9% | `signoff run --only coverage` | met |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | `signoff run --only mutants` on commit 5945aa1 | met |
| scan chains | 16 a slice and 8 at the top, 600 flops at most | slice 16 of at most 521, top 8 of at most 506 (stitched) | `review_fixes_placement` build | met in the stitched databases, flush not yet simulated |
| cells (estimates) | slice about 25,000, top about 16,000 | slice 62,848 at QUEUE_DEPTH 24, top 27,797 | `review_fixes_placement` | plan corrected |
| die outline | W = 1.4 H with the notch | 479.7 x 342.9 um (W/H 1.399) | `review_fixes_placement` | declared at RTL freeze |

Open items beyond the table: everything after detailed routing on the
frozen RTL (ECO, views, GDS and the whole sign-off runs of both levels),
and the weak bench cases listed in `doc/design_review.rst`, section 3.
Five mutant survivors are judged unobservable at the ports (MBIST address
clear, chunk-buffer pop grant, write credits behind queue credits, tag
enable at MBIST entry, one tag compare in test mode).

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
