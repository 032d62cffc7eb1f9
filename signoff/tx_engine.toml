# ============================================================================
# tx_engine.toml
# Sign-off configuration of the transmit partition
# ============================================================================

include = "signoff/tx_engine.limits.toml"
design  = "designs/tx_engine.json"

# ----------------------------------------------------------------------------
# Memories, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/sram/sram_model.sv", "models/sram/fakeram_256x64.sv"]
