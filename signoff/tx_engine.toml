# ============================================================================
# tx_engine.toml
# Sign-off configuration of the transmit partition
# ============================================================================

include = ["signoff/tx_engine.limits.toml", "signoff/tx_engine-coverage.toml", "signoff/tx_engine-budgets.toml"]
design  = "designs/tx_engine.json"

# About 60,000 cells and a long detailed route
patience = 2

# The flow's build folder and final stage, which a trial run may name otherwise
[vars]
flow_build = "build"
stage      = "9_eco"

[files]
synth = "$flow_build/tx_engine/1_synth.v"
odb   = "$flow_build/tx_engine/$stage.odb"
gds   = "$flow_build/tx_engine/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tx_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tx_engine.sdc"]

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

# A write to a transmit counter clears it whatever its data, and no other
# register takes writes, so the write data bus is read by nothing.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata"]
reason = "transmit registers are cleared by any write and take no write data"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# The functional budgets are those of the one rebudget from flat timing,
# in signoff/tx_engine-budgets.toml (written by scripts/rebudget.py with the
# SDC's constraints/tx_engine_budgets.tcl). Shift mode keeps 2 ns outside.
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
