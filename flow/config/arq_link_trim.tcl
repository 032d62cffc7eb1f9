# ==============================================================================
# arq_link_trim.tcl
# Receive input trim of the top (flow/10_trim.tcl)
# ==============================================================================

# Flat timing on run 028's sign-off layouts read the receive inputs 44.0 to
# 51.3 ps later at the slow corner than the top's own timing on the decoder
# views, and 5.8 to 9.0 ps later at the fast corner, since its port budgets
# count from the mean arrival over every register and the top's from its
# own registers alone. With three or four hold buffers from each level on
# each receive path, 68 of 148 receive pins missed setup flat by up to
# 27.9 ps, with 15.5 to 27.6 ps of hold to spare there (own probe). This
# session, with both corners loaded, read those inputs' setup up to 3.2 ps
# better than sign-off, so the trim asks 58 ps of setup slack of the receive
# inputs here and keeps 3 ps of hold.
set trim_ports    {dsp_rx*}
set trim_setup_ps 58
set trim_hold_ps  3

# On run 028's flat paths an RVT to SLVT swap of a BUFx2 hold buffer gained
# 11.7 to 12.9 ps at the slow corner for 3.1 to 3.4 ps of hold at the fast
# one, and a removal about 30 ps for 12 to 13.5 ps.
set trim_steps {
    {hold* BUFx2_ASAP7_75t_R {}                  28   13.5}
    {hold* BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL  11.5 3.5}
}

# Routes, where a removal needs one, as in the top's ECO
set trim_drt_threads  10
set trim_drt_end_iter 10
