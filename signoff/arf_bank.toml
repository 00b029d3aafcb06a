# ============================================================================
# arf_bank.toml : sign-off of the bank partition
# ============================================================================

include = "signoff/arf_bank.limits.toml"
design  = "designs/arf_bank.json"

[files]
synth = "build/arf_bank/results/asap7/arf_bank/base/1_2_yosys.v"
odb   = "build/arf_bank/results/asap7/arf_bank/base/6_final.odb"
gds   = "build/arf_bank/results/asap7/arf_bank/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/arf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arf_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every path across the boundary gives the top 0.55 ns and the bank 0.45 ns,
# scan chain ends included. The operation port and the core reset also get
# a hold budget of 30 ps from the top in both modes: the top launches them
# from its own registers only, the earliest 31.9 ps after the bank's mean
# clock arrival at FF over the four placements (release 1.0 flat timing).
# The scan inputs, wired from the top's ports, and every output keep 0.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.03, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [0.03, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.03, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ret_*"
modes     = ["func"]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.03, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after synthesis, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Bank testbench
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "arf_bank_tb"
files    = ["rtl/arf_bank.sv", "rtl/arf_bank_ctrl.sv", "rtl/arf_bank_lane.sv", "rtl/arf_bank_adder.sv",
            "rtl/arf_regfile_wide.sv", "rtl/arf_regfile_int.sv", "rtl/arf_clock_gate.sv",
            "models/fakeregfile_128x64.sv", "models/fakeregfile_32x46.sv", "tb/arf_bank_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3"]
