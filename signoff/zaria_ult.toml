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
