# ==============================================================================
# arq_link_closure.tcl
# Clock tree, routing and finishing settings of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and hold
# ------------------------------------------------------------------------------

set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
set clock_wire_length      100
set partition_clock_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_spacing    80
set clock_tap_offset       6.0
set clock_pin_offset       3.0

# A BUFx4 in a chain of its kind takes 26 ps at the slow corner, and 16 ps
# ahead of a leaf buffer.
set feed_step_ps           26

# The top's leaves are brought toward this percentile of the registers, in
# passes of chained steps and a last pass of single ones.
set balance_percentile     99
set balance_passes         3
set hold_margin            5
set hold_trim_margin       8
set hold_trim_step         16
set clock_gate_cell        ICGx1_ASAP7_75t_L
# Gates joined to a leaf clock their registers a gate's delay after the leaf,
# so the top's gated nets stay on the builder's trees (see the decoder).
set direct_gate_span       0
set direct_gate_cells      {}
set balance_buffer         BUFx4_ASAP7_75t_L
set balance_step_ps        16

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

# Fewer tracks are offered on M2 and M3, where the cell pins crowd access.
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
