# ============================================================================
# fairway_cmc.toml  sign-off configuration of the top level
# ============================================================================
include = "signoff/fairway_cmc.limits.toml"
design  = "design.json"

[files]
synth = "build/fairway_cmc/synth.v"
odb   = "build/fairway_cmc/final.odb"
gds   = "build/fairway_cmc/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fairway_cmc_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fairway_cmc_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fairway_cmc_shift.sdc"]

# ---------------------------------------------------------------- other ports
# Resets, test inputs and the slices' scan ports are not named by the
# specification's port budgets; they get the DRAM port's budget.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "cmc_slice"
lef  = "build/cmc_slice/views/cmc_slice.lef"
gds  = "build/cmc_slice/final.gds"
lib  = { slow = "build/cmc_slice/views/cmc_slice_slow.lib", fast = "build/cmc_slice/views/cmc_slice_fast.lib", typical = "build/cmc_slice/views/cmc_slice_typical.lib" }

# ---------------------------------------------------------------- power
# Each slice draws the power that its own sign-off run measured in the
# workload (power_mw of cmc_slice). Without it the top's drop analysis gave
# the slices no current.
[power]
macro_mw.cmc_slice = 64.6

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[31]"]
reason = "no register of the APB map is 32 bits wide and the ID value 0x434D4301 has bit 31 clear, so bit 31 of read data is always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable APB register is the 30-bit relocation base, so write data bits 31:30 are ignored"

# ---------------------------------------------------------------- crossings
# The APB block runs on pclk, the configuration bridge, the MBIST engine
# and the slices on clk. Every level signal between them passes a
# two-flop synchronizer (cmc_sync_2ff, no reset on either stage).
[[crossing]]
scheme = "synchroniser"
from   = ["command_request_reg", "push_request_reg", "host_enable_reg",
          "command_ack_reg", "push_ack_reg", "core_active_reg", "config_missing_reg",
          "host_open_reg", "mbist_ready_reg", "mbist_done_reg", "chunk_count_gray[*]_reg",
          "u_slice*.cfg_chunk_empty", "u_slice*.cfg_chunk_wait"]
reason = "request/acknowledge handshakes of the command and chunk-push channels, status levels of the core, the MBIST controller and the slices, and the Gray-coded chunk counts, which change in at most one bit a clk cycle, core resets included, each into a two-flop synchronizer of the other clock"

# Data held steady across a handshake: loaded in the clk domain only on
# the synchronized request's rising edge (request_rise, push_rise or a
# push waiting for the cfg bus), and in the pclk domain once an MBIST run,
# when the synchronized mbist_done is high after it has been seen low.
[[crossing]]
scheme = "qualified"
from   = ["command_mbist_reg", "command_reloc_base[*]_reg", "command_capacity[*]_reg"]
reason = "command fields, held by the APB block from command_request until command_ack; taken in clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["push_slice[*]_reg", "push_chunk[*]_reg"]
reason = "chunk-push fields, held by the APB block from push_request until push_ack; taken in clk when the synchronized push request rises, or while that push waits for the cfg bus"

[[crossing]]
scheme = "qualified"
from   = ["mbist_fail[*]_reg"]
to     = ["u_apb.mbist_fail_held[*]_reg"]
reason = "the MBIST controller loads its fail bits on the edge at which its done rises and holds them until the next run ends; the APB block loads them once a run, when its synchronized mbist_done is high after it has been seen low since the start was taken"

# Resets: each raw reset reaches only its reset synchronizer in the modes
# that use them.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous core reset, asserted at once and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func", "mbist"]
reason = "asynchronous APB reset, asserted at once and released through u_apb_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and every scan pattern holds both resets at 1 through shift and capture (integration notes, section 7.2), so they launch no transition that a flop could catch"

# Some top-level chains end on pclk flops of the APB block, which ones
# depending on the stitch order of the placement.
[[crossing]]
scheme = "other"
from   = ["u_apb.*"]
to     = ["scan_out"]
modes  = ["func", "mbist"]
reason = "scan_out carries chain data only in shift mode, where clk clocks every chain; in func and mbist the system does not sample it"

# ---------------------------------------------------------------- planted faults
# Faulty copies of the APB block that a case of the bench must catch. The
# case is named in each patch's first lines.
[[fault]]
patch = "tests/cases/fault_e1_push_kept_in_reset.patch"
fails = "bench:run/test=review_cases"

[[fault]]
patch = "tests/cases/fault_access_phase_or.patch"
fails = "bench:run/test=errors"
