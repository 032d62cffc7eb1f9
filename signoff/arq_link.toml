# ============================================================================
# arq_link.toml
# Sign-off configuration of the top level
# ============================================================================

# The partitions' views come from their placed databases, or with views =
# "rtl" (as in CI, which builds no partition views) from their RTL ports.
include = ["signoff/arq_link.limits.toml", "signoff/arq_link-coverage.toml", "signoff/arq_link-views-$views.toml", "signoff/arq_link-bumps.toml"]
design  = "design.json"

# Five partitions and a 380 x 530 um die
patience = 3

[vars]
views         = "placed"
flow_build    = "build"
stage         = "11_eco"
decoder_stage = "7_eco"
tx_stage      = "9_eco"

[files]
synth = "$flow_build/arq_link/1_synth.v"
odb   = "$flow_build/arq_link/$stage.odb"
gds   = "$flow_build/arq_link/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/arq_link.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arq_link.sdc"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_dec*/scan_in*" = 0, "u_tx/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains by the flow after synthesis, through the partitions' scan pins, which carry only the chains; each partition's own run proves its scan inputs idle while scan_en is 0, and the scan shift simulation tests the chains through them"

# Bits 63:31 of a request record are reserved and zero.
[[allow]]
what   = "constant_output"
names  = ["req_data[31]", "req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "reserved bits of the request record, which the interface document gives as zero"

# ----------------------------------------------------------------------------
# Memories, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/sram/sram_model.sv", "models/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/sram/sram_model.sv", "models/sram/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/sram/sram_model.sv", "models/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/sram/sram_model.sv", "models/sram/fakeram7_256x32.sv"]
