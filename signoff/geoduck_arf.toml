# ============================================================================
# geoduck_arf.toml : sign-off of the top level
# ============================================================================

include = ["signoff/geoduck_arf.limits.toml", "signoff/geoduck_arf.bumps.toml"]
design  = "designs/geoduck_arf.json"

[files]
synth = "build/geoduck_arf/results/asap7/geoduck_arf/base/1_2_yosys.v"
odb   = "build/geoduck_arf/results/asap7/geoduck_arf/base/6_final.odb"
gds   = "build/geoduck_arf/results/asap7/geoduck_arf/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/geoduck_arf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/geoduck_arf.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports without a locked budget
# ----------------------------------------------------------------------------

# Scan chain ends carry the accumulate ports' budget in functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Clocks, resets and test enables
[[timing.port]]
name   = "*"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "arf_bank"
lef  = "build/arf_bank/views/arf_bank.lef"
gds  = "build/arf_bank/results/asap7/arf_bank/base/6_final.gds"
lib  = { slow = "build/arf_bank/views/arf_bank_slow.lib", typical = "build/arf_bank/views/arf_bank_typical.lib", fast = "build/arf_bank/views/arf_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Unused APB bits
# ----------------------------------------------------------------------------

# No register has a field in bit 15 or in bits 31 to 25, so those read 0
# and their write data is ignored; the registers are word aligned
[[allow]]
what   = "constant_output"
names  = ["prdata[15]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register field lies in bit 15 or bits 31 to 25, which read 0 (Geoduck-ARF Interface Specification, section 6.2)"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[15]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the registers are word aligned, so paddr[1:0] is ignored, and no register field lies in bit 15 or bits 31 to 25, whose write data is ignored (Geoduck-ARF Interface Specification, section 6.2)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after synthesis, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, each into a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_port.request"]
reason = "APB request into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_core.acknowledge"]
reason = "APB acknowledge into a two-stage synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_port.request_addr", "u_apb_regs.u_port.request_write", "u_apb_regs.u_port.request_wdata"]
reason = "command words held while the request is raised, captured on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_core.response_rdata", "u_apb_regs.u_core.response_error"]
reason = "response words held while the acknowledge is raised, captured on pclk after the synchronized acknowledge"
