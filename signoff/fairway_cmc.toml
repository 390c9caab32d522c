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

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
