# ==============================================================================
# tx_engine_eco.tcl
# Post-route ECO settings of the transmit partition (see flow/7_eco.tcl)
# ==============================================================================

# The repair's threshold voltage swaps (72 in run 024) had their nets
# rerouted and their cells moved by legalization; with the same size and
# pins they keep both.
set eco_keep_vt_swaps 1

# One pin read 0.3204 ns against the 0.32 ns slew limit after the route
# (run 024), as repair_design works to the limit itself.
set eco_slew_margin 5

# The router reads the clock tree's double-spacing rule against the fixed
# pin shapes at those nets' pins: 8_eco ended with 38 violations on or next
# to such nets (run 035), and the same nets routed clean without the rule.
# Sign-off holds these nets to the LEF's spacing.
set eco_clear_ndr 1

# Hold at the fast corner read -2.7 ps after the route with a 5 ps margin
# (run 024): the hold buffers' nets are timed without wire before they are
# routed.
set eco_hold_margin 8

# One more setup repair on the re-read extracted parasitics (flow/7_eco.tcl).
set eco_spef_refresh 1

if {$eco_stage eq "7_eco"} {
    # One round of clock net splits left 28 clock pins over 60 ps at the
    # typical corner, up to 98.4 ps (run 024): a split adds a load to its
    # parent net, so parents of 22 loads read 72 ps at the slow corner, and
    # some halves still reached 114 ps. A second round splits those on the
    # routed and extracted result of the first.
    set clock_split_rounds 2
    # Run 025's 7_eco read every net's parasitics again, also those of nets
    # the repair had changed; it is kept so, and 8_eco reads only the nets
    # left alone.
    set eco_refresh_kept 0
    # Run 033's 7_eco took about 2.6 hours, its last route ran all 64
    # passes and ended with 279 router violations, and 8_eco's route then
    # cleared them. Its routes stop after 24 passes, and 8_eco clears what
    # they leave.
    set eco_drt_end_iter 24
} else {
    # 8_eco on 7_eco's result (run 025): three clock pins still read up to
    # 80.9 ps at the typical corner, under a leaf of five sinks spread over
    # 91 um (clkbuf_leaf_232_clk_regs), and setup -5.1 ps, lane outputs
    # -17.0 ps and hold -5.0 ps at the fast corner remained.
    set clock_split_rounds 1
    # 9_eco of run 035 read up to 0.3267 ns at FF at sign-off on 13 pins of
    # long nets of many loads: a net whose load the repair resizes is
    # routed again after it, away from the wire that the repair timed, and
    # sign-off's extraction reads such nets about 6 ps slower than the
    # flow's. The last routed repair works to 12% under the limit.
    set eco_slew_margin 12
}


# 9_eco (flow/vt_eco.tcl) on 8_eco: 8_eco run again with margins of 6 ps
# setup and 12 ps hold (run 026) stopped in its detailed route with DRT-1231
# on a scan pin it had not touched, so the last violations of 8_eco (setup
# -3.5 ps on two endpoints, hold -1.0 ps on one, sign-off) are taken by
# threshold voltage swaps, which need no routing. With the SDC read on the
# extracted parasitics, the stage's own view reads those endpoints as
# sign-off does (-3.5 and -1.0 ps).
set vt_setup_margin 3
set vt_hold_margin  3
