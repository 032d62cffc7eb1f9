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

# A clock net split in one round still spread its kept half over 130 um
# (clknet_4_6_0_clk_regs, run 025), which left a clock pin at 118.0 ps of slew
# at the typical corner: a second round splits such halves, as on the
# transmit partition.
set clock_split_rounds 2

# After the route the port registers lay up to 94.7 ps from their mean at the
# slow corner (50 ps allowed, run 025), so their leaves are balanced on the
# extracted layout toward the mean (flow/clock_balance.tcl).
set eco_port_clock_window 20

# 7_vt (flow/vt_eco.tcl) on 6_final: the ECO of run 026 spent 68 minutes in
# the detailed route of its first clock round (654, 461, 460 violations after
# three passes, for 23 rerouted nets) and was stopped for time, so the top
# takes threshold voltage swaps on its routed result, which need no routing.
set vt_setup_margin 3
set vt_hold_margin  3
