# ============================================================================
# lane_decoder.toml
# Sign-off configuration of the lane decoder partition
# ============================================================================

include = ["signoff/lane_decoder.limits.toml", "signoff/lane_decoder-coverage.toml", "signoff/lane_decoder-budgets.toml"]
design  = "designs/lane_decoder.json"

# About 60,000 cells and a long detailed route
patience = 2

# The flow's build folder and final stage, which a trial run may name otherwise
[vars]
flow_build = "build"
stage      = "7_eco"

[files]
synth = "$flow_build/lane_decoder/1_synth.v"
odb   = "$flow_build/lane_decoder/$stage.odb"
gds   = "$flow_build/lane_decoder/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_decoder.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_decoder.sdc"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains by the flow after synthesis"

# Each chain ends in a latch that opens on the falling edge, so that the next
# chain at the top can start on the rising edge.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains"

# The widest writable register (CONTROL) holds bits 16:0, and the interface
# document leaves the upper bits of a write without effect.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no decoder register takes write data above bit 16"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# The functional budgets are those of the one rebudget from flat timing,
# in signoff/lane_decoder-budgets.toml (written by scripts/rebudget.py with the
# SDC's constraints/lane_decoder_budgets.tcl). Shift mode keeps 2 ns outside.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Memories, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/sram/sram_model.sv", "models/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/sram/sram_model.sv", "models/sram/fakeram7_256x34.sv"]
