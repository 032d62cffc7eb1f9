# ==============================================================================
# arq_link_eco.tcl
# Post-route ECO settings of the top (see flow/7_eco.tcl)
# ==============================================================================

# Threshold voltage swaps keep their place and wires, and the setup repair
# runs once more on the re-read extracted parasitics, as on the transmit
# partition.
set eco_keep_vt_swaps 1
set eco_spef_refresh  1

# One port buffer input read 0.374 ns against the 0.32 ns slew limit after
# the top's ECO (run 022), as repair_design works to the limit itself.
set eco_slew_margin 5

# Hold buffers' nets are timed without wire before they are routed, as on
# the transmit partition.
set eco_hold_margin 8
