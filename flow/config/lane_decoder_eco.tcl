# ==============================================================================
# lane_decoder_eco.tcl
# Post-route ECO settings of the lane decoder (see flow/7_eco.tcl and
# flow/vt_eco.tcl)
# ==============================================================================

# The rebudget of run 031 leaves the decoder 2.5 ps of setup and 5.6 ps of
# hold on its receive inputs. In the clean build of run 031, 7_eco read
# -1.0 ps of setup after its route in its own session, and sign-off read
# -1.4 ps on rx_data[18] to u_commutator.step_data[18] (three hold buffers
# and the input buffer) and +0.3 ps of hold on rx_erase[3]: the receive
# inputs' window between setup at SS and hold at FF is a few ps wide there.
# A setup margin of 3 ps in 7_eco's repair left that stage's log the same
# line for line, timings aside (its repair had already reached +3.7 ps
# before the hold repair added its buffers), so the decoder takes threshold voltage swaps on the
# routed 7_eco instead (8_vt). With these margins its own session read
# setup +3.5 ps and hold +4.4 ps after six swaps (run 031 trial).
set vt_setup_margin 3
set vt_hold_margin  3

# Run 034's 7_eco routed its clock split for all 64 passes and its final
# route ended with 154 router violations. Where 7_eco leaves violations,
# the decoder takes a second ECO on its result (8_eco) with no new clock
# splits, whose final route starts from 7_eco's wires, and threshold voltage
# swaps on that (9_eco, flow/vt_eco.tcl).
if {$eco_stage eq "8_eco"} {
    set clock_split_rounds 0
}
