# ==============================================================================
# tx_engine_eco.tcl
# Post-route ECO settings of the transmit partition (see flow/7_eco.tcl)
# ==============================================================================

# One round of clock net splits left 28 clock pins over 60 ps at the typical
# corner, up to 98.4 ps (run 024): a split adds a load to its parent net, so
# parents of 22 loads read 72 ps at the slow corner, and some halves still
# reached 114 ps. A second round splits those on the routed and extracted
# result of the first.
set clock_split_rounds 2

# The repair's 72 threshold voltage swaps (run 024) had their nets rerouted
# and their cells moved by legalization; with the same size and pins they
# keep both.
set eco_keep_vt_swaps 1

# One pin read 0.3204 ns against the 0.32 ns slew limit after the route
# (run 024), as repair_design works to the limit itself.
set eco_slew_margin 5

# Hold at the fast corner read -2.7 ps after the route with a 5 ps margin
# (run 024): the hold buffers' nets are timed without wire before they are
# routed.
set eco_hold_margin 8

# See flow/7_eco.tcl: one more setup repair on the extracted parasitics.
set eco_spef_refresh 1
