# ==============================================================================
# arq_link_route.tcl
# Detailed route settings of the top
# ==============================================================================

# The top's route ended clean after five passes in 96 minutes on 8 threads
# (run 020), so it runs to the router's own end.
set drt_end_iter 64

# The top routes beside one partition ECO (7 threads) on the machine's 15
# cores. On 5 threads its first two passes took 95 and 46 minutes (run 024).
set drt_threads 8
