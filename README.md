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
Both levels are synthesized at full size and placed at 1.25 ns, the slice
has been taken through the clock tree and global routing, and the back-end
stages have reached GDS only on a placeholder of the slice used to bring the
flow up. The RTL is not frozen. Every miss stands in `signoff/pending`.

The table compares the specification's targets with the measured results.
Figures for the current slice RTL come from `make ci` run in a clean clone
on commit 0d43017 (bench logs in `build/ci/*.function/bench/`, placement
in record `cmc_slice_depth24_placement`). Later stages and the top were run
on the earlier RTL (slice commit 5086b5d, top commit f33f427) and name
their records in `runs/`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.25 ns, slack 0 | slice -117.7 ps at global placement (ideal clocks); on the earlier RTL slice -31.5 ps and top -21.4 ps at global placement, slice +1.0 ps after the clock tree and -12.1 ps after repair at global route | `cmc_slice_depth24_placement`, `slice_port_drivers`, `cmc_slice_macro_clock`, `cmc_slice_global_route` | open: a metadata-port path misses the 5% bar at placement; not routed |
| hold at SS and FF, 8 ps uncertainty | slack 0 | slice +8.3 ps at global route on the earlier RTL (estimate) | `cmc_slice_global_route` | open |
| SRAM path setup slack in func | 40 ps | 216 ps into, 205 ps out of the SRAMs at placement (estimate: typical-only SRAM views, no parasitics) | `cmc_slice_depth24_placement` | open until routed |
| SLVT share of cells | 28% or less | slice 11.0% after synthesis, top 12.7% on the earlier RTL | CI synthesis, `slice_port_drivers` | met at synthesis |
| hold buffers | under 10% of cell area | slice 1.35% after the clock tree on the earlier RTL | `cmc_slice_macro_clock` | open until routed |
| partition utilization | 53% | 53.0% planned, 49.7% after placement | CI floorplan check | open until routed |
| channels between partitions | 12 um or less | 10 um | `slice_port_drivers` | met in the floorplan |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | not measured | | open |
| host acceptance, mixed workload | 95% | 92.55% | bench `test=workload` | missed (design review A1) |
| DRAM burst share, read backlog | 95% | 100.0% | bench `test=workload` | met on RTL |
| write backlog, 1-2 and 3-4 sector lines | plan: 100% and 50% of two-cycle slots | 100.0% and 50.0% | bench `test=workload` | met on RTL |
| host request to DRAM command on a hit | 10 edges | 8 | bench `test=review_cases` | met on RTL |
| MBIST, March C- on 40 macros | 4,000 cycles | 2,616 | bench `test=mbist` | met on RTL, gate level open |
| scan chains | 16 a slice and 8 at the top, 600 flops at most | slice 8,324 flip-flops for 16 chains (stitched only on the earlier RTL, 632 a chain then); top 8 chains of at most 499 | CI synthesis, `scan_stitch` | open until stitched |
| cells (estimates) | slice about 25,000, top about 16,000 | slice 62,010 at QUEUE_DEPTH 24, top 27,232 | CI synthesis, `slice_port_drivers` | plan corrected |
| die outline | W = 1.4 H with the notch | 510.4 x 365.0 um with the earlier, larger slice | `slice_port_drivers` | to be measured again |

Open items beyond the table: fifteen findings of the review of the changed
architecture (`doc/design_review.rst`, section 3, nine of them serious),
the metadata-port path above, the top's placement with the current slice,
and everything after global routing on the real design.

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
