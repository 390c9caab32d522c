# fairway-cmc

fairway-cmc is the compressed-line memory controller of a CXL memory expander.
It takes one host request a cycle, looks up the metadata of the line's
512-byte block in a 4-way cache, and reads or writes the line's one to four
16-byte sectors in DRAM. Four slices, one for each DDR5 subchannel, sit two on
each side of a spine that holds the host port, the response slots, the APB
registers and the MBIST controller. The design is built in ASAP7 at 800 MHz
as two levels: the partition `cmc_slice`, hardened once and placed four times
with mirroring, and the top `fairway_cmc`.

## Status

The design is not signed off. Both levels of the frozen RTL (commit
1d792a3) are routed with no router violation, filled, streamed to GDS and
have their views, and each has a whole `signoff` run (record
`frozen_rtl_signoff`). Neither run passes: the slice's verdict is OPEN,
with 22 checks passed and mutants, routing, IR drop, slack, electrical and
record open, and the top's is OPEN too, with 22 checks passed and routing,
IR drop, DRC, LVS, slack, electrical, levels and record open. The top's
supply shorts at the slice edges (routing, LVS) and its via spacing near
the east edge (DRC) are faults of its power grid. The ECO stage is still
skipped (`ECO=none`), because its detailed route stops on a pin-access
error. Flat timing across both levels has been run. The project's own
checks pass on the final layouts except the SRAM input slack and the scan
capture. Every miss stands in `signoff/pending`.

After the freeze the RTL took two changes, each with its reason from a
run (doc/design_review.rst, section 4): the scheduler selects its job
fields by a one-hot grant (the slice's worst setup path), and the SRAM
collar's compare flags hold in `test_mode` (unknown values in scan
capture). The floorplan now holds the slice's core width at the frozen
outline. This RTL has been placed and given its clock tree only (slice
+10.8 ps at global placement, +4.3 ps after the clock tree); its layout,
views and sign-off runs are the next pass. The figures of the layout in
the table are of the frozen RTL.

The top's whole run needs more memory than the machine's 47 GB (its own
process reached 42 GB during the routing check, beside the tile runs).
It completed only with a 32 GB swap file added to the machine by hand,
which the repository does not make; without it the run is killed.

The table compares the specification's targets with the measured results.
Bench figures come from `signoff run --only lock,design,bench` (logs under
`build/`), and layout figures from the run records named in the table
(`runs/`), whose commits the records give.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.25 ns, slack 0 | frozen RTL routed: slice -69.6 ps, top -40.7 ps alone, -121.3 ps flat; RTL after the freeze: slice +10.8 ps at global placement, +4.3 ps after the clock tree | `frozen_rtl_signoff` | open |
| hold at SS and FF, 8 ps uncertainty | slack 0 | slice +9.9 ps (FF), top -5.7 ps (FF) alone, -49.0 ps flat (SS); shift mode slice -25.2 ps, top -65.2 ps | `frozen_rtl_signoff` | open |
| SRAM path setup slack in func | 40 ps | 19.9 ps into and 223.1 ps out of the SRAMs, routed and extracted | `frozen_rtl_signoff`, record `checks` | open |
| SLVT share of cells | 28% or less | slice 5.7%, top 7.5% | `frozen_rtl_signoff` | met |
| hold buffers | under 10% of cell area | slice 3.08%, top 0.44% | `frozen_rtl_signoff` | met |
| partition utilization | 53% | 53.0% planned, 51.7% routed | `frozen_rtl_signoff` | met |
| channels between partitions | 12 um or less | 10.2 um | `frozen_rtl_signoff` | met |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 2.59% (VDD), 2.61% (VSS) | `frozen_rtl_signoff` | open |
| host acceptance, mixed workload | 95% | 98.09% | bench `test=workload` | met on RTL |
| DRAM burst share, read backlog | 95% | 100.0% | bench `test=workload` | met on RTL |
| write backlog, 1-2 and 3-4 sector lines | plan: 100% and 50% of two-cycle slots | 100.0% and 50.0% | bench `test=workload` | met on RTL |
| host request to DRAM command on a hit | 10 edges | 8 | bench `test=review_cases` | met on RTL |
| MBIST, March C- on 40 macros | 4,000 cycles | 2,616, no failure, on the final netlists | `check-mbist-gate`, `frozen_rtl_signoff` | met |
| coverage, lines and branches | 90% | 99.4% and 98.9% | `signoff run --only coverage` | met |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | whole design 27 of 30 and 18 of 20; slice level 22 of 30 and 18 of 20 at commit 312fbba (17 of 30 before the bench of 9d73d49) | `frozen_rtl_signoff` | open at the slice level |
| scan chains | 16 a slice and 8 at the top, 600 flops at most | slice 16 of at most 521, top 8 of at most 506; every chain shifts, capture unknown in 4 slice and 60 top bits | `frozen_rtl_signoff`, record `checks` | open (capture) |
| cells (estimates) | slice about 25,000, top about 16,000 | slice 62,848 at QUEUE_DEPTH 24, top 27,797 | `review_fixes_placement` | plan corrected |
| die outline | W = 1.4 H with the notch | 479.7 x 342.9 um (W/H 1.399) | `review_fixes_placement`, `frozen_rtl_signoff` | declared at RTL freeze |

Open items beyond the table: the ECO stage (pin-access error in its
detailed route), the supply shorts at the macros' and the slices' M2
obstructions, the slice's IR drop, slew over 0.32 ns on a few hundred
pins, the balance of the top's clock tree against the routed slices (flat
timing reads top-to-slice paths about 80 ps worse than the top alone), the
layout of the RTL after the freeze, and the weak bench cases listed in
`doc/design_review.rst`, section 3. The whole design's mutants run leaves
five survivors judged by reasoning, not by a test, to be unobservable at
the ports with fault-free SRAM models (MBIST
address clear, chunk-buffer pop grant, write credits behind queue credits,
tag enable at MBIST entry, and the collar's load condition in
`test_mode`).

![cmc_slice, routed](runs/cmc_slice_final.png)

![fairway_cmc, routed](runs/fairway_cmc_final.png)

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
