# ==============================================================================
# lane_decoder_vt.tcl
# Threshold voltage swaps of the decoder (flow/vt_eco.tcl)
# ==============================================================================

# Sign-off read 61.2 ps of clock slew at the typical corner, against 60 ps,
# on u_deinterleaver.write_word[0] (clknet_leaf_201_clk_regs, a BUFx8 in
# LVT) on 8_vt of run 033. The typical corner reads about 0.9 of the slow
# one's slew, so register clock pins over 64 ps at the slow corner get an SL
# driver.
set vt_clock_slew_ps 64
