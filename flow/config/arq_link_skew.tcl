# ==============================================================================
# arq_link_skew.tcl
# Top inputs timed from the flat reference (flow/11_skew.tcl)
# ==============================================================================

# Flat timing on run 029's sign-off layouts counted the top's port budgets
# from a clock arrival of 712.4 ps at the slow corner, the mean over every
# register, and the top's own timing from 684.3 ps, the mean over its own
# registers: 28.1 ps. The paths from egr_tready and req_ready into the top's
# registers and clock gates missed setup flat by up to 22.8 ps on 18
# endpoints while the top read +3.4 ps and more there. An own probe on that
# run's flat session read, for the swaps this stage makes: the request path
# cells to SL fixed every req_ready endpoint; on the egr_tready paths, which
# were SL but for a few cells, each one-step-slower buffer of the dedicated
# clock chains above the read pointer leaf and the two egress clock gates
# gave about 7 ps of setup at the slow corner for 2.2 to 2.4 ps of hold at
# the fast one on the registers behind them. The first run of this stage,
# asked for the 28.1 ps, moved the egress clock gates' registers later, and
# the flat mean with them, to 714.9 ps: flat timing then read -1.8 ps on
# u_config.state[0], a path over the stage's target on the top's own
# timing (own run on the stage's netlist and run 029's parasitics). A second
# run asked for 30.6 ps, 714.9 less 684.3 ps, and flat timing read +0.6 ps on
# that path, on which the stage had asked 33.6 ps of the top: the top's own
# reference had moved about 2.4 ps earlier. The offset asked is therefore
# 33.6 ps, the difference measured after the swaps.
set skew_ports        {egr_tready req_ready}
set skew_offset_ps    33.6
set skew_setup_margin 3
set skew_hold_margin  3
set skew_chain_max    8
