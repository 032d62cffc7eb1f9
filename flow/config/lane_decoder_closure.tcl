# ==============================================================================
# lane_decoder_closure.tcl
# Clock tree, routing and finishing settings of the lane decoder
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and hold
# ------------------------------------------------------------------------------

# Leaves of at most 20 um made the gated trees deeper, and the RS engine's
# stage_clk registers came 115 ps after the median (127.7 ps of spread
# against 51.2 ps at 40 um, run 023 trials). A leaf of 20 registers over
# 35 x 40 um had 120.6 ps of clock slew at the typical corner (run 022), so
# a leaf takes at most 12 sinks.
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     12
set clock_cluster_diameter 40
set clock_wire_length      100
set hold_margin            5
set hold_trim_margin       8
set hold_trim_step         16
set clock_gate_cell        ICGx1_ASAP7_75t_L
# Gates that drove their registers directly clocked 896 registers about 60 ps
# after their leaf-mates (120 ps of spread against 68), so every gated net of
# the decoder stays on the builder's trees.
set direct_gate_span       0
set direct_gate_cells      {}
set balance_buffer         BUFx4_ASAP7_75t_L
set balance_step_ps        16
# The 120 deinterleaver slot gates stand within 20 x 20 um, and their trees'
# double-spaced root nets carried most of the router's violations (run 023),
# so the trees below clock gates are routed without that rule.
set gated_tree_ndr         0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6

# Fewer tracks are offered on M2 and M3, where the cell pins crowd access.
# With 0.4 and 0.3 there, the global route used M2 and M3 at 58.6% and 52.3%
# of what it was offered and M5 and M6 at 18% and 21%, and the detailed
# route's first pass left 18,992 violations, two thirds of them end-of-line
# and spacing on M2 and M3 (run 020). More is kept back on M2 and M3, so
# that the global route lifts wires to M5 and M6.
set route_adjustments {M2 0.55 M3 0.45 M4 0.2 M5 0.15 M6 0.15}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
