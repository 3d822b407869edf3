# ============================================================================
# zaria_ult.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/zaria_ult.limits.toml"
name    = "zaria_ult-$variant"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/zaria_ult_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zaria_ult_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports whose budgets the block sets
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "out_credit"
modes    = ["func"]
input_ns = [0.0, 0.310]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "tx_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and enters its own reset synchronizer"
