# ==============================================================================
# arq_link.tcl
# Top-level settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set blackboxes    {lane_decoder tx_engine}
set partitions    {lane_decoder tx_engine}
set abc_target_ps 1000

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set macro_halo         2.16
set hold_strip         4.0
set hold_strip_density 50
set sram_side_rows     14.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

array set pin_layers {horizontal M4 vertical M5}

# Receive pins may stand this far beyond the span of the decoder pins they feed.
set rx_pin_margin 2.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer M9

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

# The top's own chain k follows chain k of the last partition on the scan path.
set place_density  0.60
set scan_band      10.8
set join_partition u_tx
set lockup         0

# Outputs whose registers are moved to their pins after global placement
set output_stage_ports {dsp_tx*}
