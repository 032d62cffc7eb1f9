# ============================================================================
# lane_decoder.toml
# Sign-off configuration of the lane decoder partition
# ============================================================================

include = "signoff/lane_decoder.limits.toml"
design  = "designs/lane_decoder.json"

# ----------------------------------------------------------------------------
# Memories, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/sram/sram_model.sv", "models/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/sram/fakeram7_256x34.sv"]
