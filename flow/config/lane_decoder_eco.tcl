# ==============================================================================
# lane_decoder_eco.tcl
# Post-route ECO settings of the lane decoder (see flow/7_eco.tcl)
# ==============================================================================

# The rebudget of run 031 leaves the decoder 2.5 ps of setup on its receive
# inputs. In the clean build of run 031, 7_eco without a margin read -1.0 ps
# of setup in its own session after its route and -1.4 ps in sign-off, on
# one receive input (rx_data[18] to u_commutator.step_data[18]): the repair
# works to 0 ps on parasitics estimated ahead of the route, and the route
# then takes some of it. A margin of 3 ps covers that difference.
set eco_setup_margin 3
