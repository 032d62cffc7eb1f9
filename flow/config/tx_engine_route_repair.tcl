# ==============================================================================
# tx_engine_route_repair.tcl
# Settings of the detailed route continued after 5_2 (flow/5_3_drt_repair.tcl)
# ==============================================================================

# The route runs to the router's own end, in a stage of its own, so that the
# database after its first passes is kept.
set drt_repair_end_iter 64

# Two routers share the machine's 15 cores
set drt_repair_threads 6
