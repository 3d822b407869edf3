# ============================================================================
# zaria_ult_east_credit.toml : sign-off configuration of the revision's ECO
# ============================================================================

include = "signoff/zaria_ult.limits.toml"
name    = "zaria_ult-east-credit"
design  = "build/eco/design.json"

# The ECO of the east-strip revision's routed layout, against the synthesis
# and sources of the patched RTL
[files]
synth = "build/eco/synth/1_synth.v"
def   = "build/eco/east/final.def"
gds   = "build/eco/east/final.gds"

# ----------------------------------------------------------------------------
# Start and what stays
# ----------------------------------------------------------------------------
[frozen]
start  = "build/east/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_out_link.event_credit_overflow*", "u_reg_port.credit_overflows*", "u_reg_port.status[4]$_DFF_P_",
          "_147016_", "_147020_", "_147023_", "_147026_", "_147028_", "_147031_", "_147032_", "_147034_",
          "_147036_", "_147037_", "_147038_", "_147039_", "_147040_", "_147041_", "_147042_", "_147043_",
          "_147045_", "_147046_", "_147047_", "_147048_", "_147049_", "_147050_", "_147051_", "_147052_",
          "_147053_", "_147054_", "_147055_", "_147056_", "_147057_", "_147058_", "_147059_", "_147060_",
          "_147061_", "_147062_", "_147063_", "_147064_", "_147065_", "_147066_", "_147067_", "_147068_",
          "_147069_", "_147070_", "_147071_", "_147072_", "_147073_", "_147074_", "_147075_", "_147076_",
          "_147077_", "_147078_", "_147079_", "_147080_", "_147081_", "_147082_", "_147083_", "_147084_",
          "_147085_", "_147086_", "_147087_", "_147088_", "_147089_", "_147090_", "_147091_", "_147092_",
          "_147093_", "_147094_", "_147095_", "_147096_", "_147097_", "_170165_", "_170166_", "_170167_",
          "_170168_", "_170169_", "_170170_", "_170171_", "_170172_", "_170173_", "_170174_", "_170175_",
          "_170176_", "_170177_", "_170178_", "_170179_", "_170180_", "_170181_", "_170182_", "_170183_",
          "rebuffer11751", "rebuffer13071"]
reason = "the ECO adds the credit overflow registers (u_out_link.event_credit_overflow, u_reg_port.status[4] and the 16 bits of u_reg_port.credit_overflows) and takes out the 90 gates of the release's read multiplexer for core_rdata bits 15 to 0 that drive no load once the new multiplexer is in. Every other cell keeps its place and master."

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The revision's 401.92 x 221.67 um; the locked goal of 98,000 um2 holds too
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
