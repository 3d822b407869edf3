# ============================================================================
# zaria_ult_east.toml : sign-off configuration of the east-strip revision
# ============================================================================

include = "signoff/zaria_ult.limits.toml"
name    = "zaria_ult-east"
design  = "design.json"

# The revision starts from the base's routed layout and keeps its synthesis
[files]
synth = "build/flow/1_synth.v"
def   = "build/east/final.def"
gds   = "build/east/final.gds"

# ----------------------------------------------------------------------------
# Start and what stays
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/final.def"
keep   = ["logic", "ports", "pin_order", "pins"]
except = ["out_*"]
reason = "the output link's pins (out_*) stand on the east edge, which the revision moves 40.014 um west (741 sites); each keeps its y, layer, shape and place in the order"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 401.92 x 221.67 um, the base's outline less the 40.0 um east strip; the
# locked goal of 98,000 um2 holds too
[[goal]]
figure = "die_area_um2"
max = 89100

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

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage[2]"]
modes  = ["func"]
reason = "the core reset also clears the register port's interface side, through a reset synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.core_ack"]
modes  = ["func"]
reason = "the register port's request and acknowledge each cross in a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_address", "u_reg_port.hold_write", "u_reg_port.hold_wdata"]
modes  = ["func"]
reason = "address, write flag and write data are held from the request until the acknowledge returns, and the core side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_rdata"]
to     = ["u_reg_port.reg_rdata"]
modes  = ["func"]
reason = "read data are held from the core's acknowledge until the next request, and the interface side loads them only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Inputs that the interface ignores
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["alloc_data[31]", "alloc_data[32]", "alloc_data[33]", "alloc_data[34]", "alloc_data[35]", "alloc_data[36]",
          "alloc_data[37]", "alloc_data[38]", "alloc_data[39]", "alloc_data[40]", "alloc_data[41]", "alloc_data[42]",
          "alloc_data[43]", "alloc_data[44]", "alloc_data[45]", "alloc_data[46]", "alloc_data[47]", "alloc_data[48]",
          "alloc_data[49]", "alloc_data[50]", "alloc_data[51]", "alloc_data[52]", "alloc_data[53]", "alloc_data[54]",
          "alloc_data[55]", "alloc_data[56]", "alloc_data[57]", "alloc_data[58]", "alloc_data[59]", "alloc_data[60]",
          "alloc_data[61]", "alloc_data[62]", "alloc_data[63]"]
reason = "bits 63 to 31 of an allocation entry are reserved and ignored (Zaria-ULT interface specification, section 3)"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register address is a byte address whose bits 1 and 0 are ignored (Zaria-ULT interface specification, section 1)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits not listed ignore writes, and no register lists a writable bit above 15 (Zaria-ULT interface specification, section 5.2)"
