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

The design is not signed off. Both levels are taken through global placement
so far; clock tree, routing and the sign-off runs are still to come.

The table below compares the specification's targets with the measured
results. Every figure names the run (in `runs/`) and the commit it came from.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 1.25 ns | | | open |

## Building

The flow needs the installed tools: Yosys, OpenROAD, Verilator, Icarus
Verilog, rumur (for `make model`) and the sign-off command `signoff`, with the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, the slice through global placement, the early sign-off runs and the floorplan check |
| `make cmc_slice`, `make fairway_cmc` | one level through global placement |
| `make model` | the two protocol models (outside CI) |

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
