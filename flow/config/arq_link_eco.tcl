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
# at the typical corner; a second round splits such halves on the transmit
# partition, where each round is routed on its own. The top takes one round
# (below).

# The router, started on the top's routed 6_final with no netlist change,
# read 459 markers after its first two passes and cleared none of them (312
# M1 and 146 M2 spacing, 1 M3; probe on run 026's 6_final with the filler
# taken out; with the filler kept its first pass read the same counts up to
# 30%, where the probe was stopped). Every marker involves one of the 174
# nets that carry the clock tree builder's double-spacing rule (the trees'
# root nets), at their pins beside the supply rails, where no wire can move;
# sign-off's router check on the technology LEF's rules and drc pass on that
# layout. Routed with them, the ECO of run 026 spent 68 minutes in three
# passes of its first clock round. The ECO takes the rule off those nets
# (their routed wires keep their spacing unless rerouted), routes its clock
# changes (the port register balance and one split round) together, then the
# repair, each on 7 threads for at most ten passes.
set eco_clear_ndr 1
set eco_clock_routes 0
set clock_split_rounds 1
set eco_drt_end_iter 10
set eco_drt_threads 7

# A split moved the net's driver to the centre of the half it kept, which
# on clknet_4_6_0_clk_regs lengthened the wire to its far loads (load slew
# 116.4 to 186.8 ps) and delayed u_control.u_rescan's leaf by 86 ps (setup
# -78.2 ps after the clock route, run 027); the driver keeps its place.
set clock_split_keep_driver 1

# After the route the port registers lay up to 94.7 ps from their mean at the
# slow corner (50 ps allowed, run 025), so their leaves are balanced on the
# extracted layout toward the mean (flow/clock_balance.tcl).
set eco_port_clock_window 20

# Buffers added ahead of early leaves delay every register on those leaves,
# and most of them reach no port: on run 026's 6_final the balance took out
# 15 buffers and added 23 ahead of 13 leaves, and after the route
# u_control.u_rescan's registers were clocked at 881.8 ps (setup -129.1 ps
# into u_registers' counters, hold -119.6 ps, run 027). Taking out only the
# 15 buffers (the transmit output stage's chains) left the port registers
# expected within 39.5 ps of their mean and setup at -25.5 ps, hold at
# -28.4 ps on a scan input (own probe on 6_final, merged nets without wire).
set eco_port_clock_add 0

# The egr_tready path into u_control.u_config.state[0] ran through seven
# single-fanout buffers from placement's setup repair (about 95 ps, sign-off
# setup -33.1 ps on 7_vt, run 026); such chains on failing paths are taken
# out ahead of the repair (flow/buffer_chains.tcl): setup slack below 0 ps,
# hold slack kept above 10 ps at 10 ps a buffer, neighbours within 10 um.
set eco_chain_removal {0 10 10 10}

# Threshold voltage swaps (flow/vt_eco.tcl): 7_vt on 6_final in run 026,
# when the ECO's route did not converge; 8_vt on 7_eco since run 027. They
# keep every place and wire.
set vt_setup_margin 3
set vt_hold_margin  3

# After the clock changes of run 027 the slowest register clock pins read
# 64 to 79 ps of slew at the slow corner (about 0.9 of that at the typical
# corner, where 60 ps is allowed), on clknet_4_6_0_clk_regs and its split
# half (own script on 7_eco.clock): their drivers take the SL variant.
set vt_clock_slew_ps 62

# A second ECO (9_eco, run 028) on 8_vt, for the last two misses of run 027:
# egr_tready into the enable of u_control.u_egress.u_selected_gate (setup
# -12.4 ps; the gate is clocked 215 ps ahead of the budgets' reference, each
# of the 16 paths below it carries one balance buffer, and its enable's hold
# has 132.5 ps to spare) and u_control.u_registers.rescan_distance[2]
# (64.4 ps of clock slew at the typical corner on clknet_4_6_0_clk_regs,
# which that one register made a leaf net, routed on M2 and M3). Its clock
# part clocks such a gate later by a level of balance buffers moved from
# below it to ahead of it, and gives such a register a leaf buffer
# (flow/clock_eco.tcl); the port register balance and the splits of 7_eco
# are not run again. A first try moved the gate's last two balance buffers
# behind it, which clocked it 46 ps earlier (setup -58.9 ps after the clock
# route). Its routes get the routing layers and adjustments ahead of the
# incremental global route.
if {[info exists ::env(FLOW_ECO_STAGE)] && $::env(FLOW_ECO_STAGE) eq "9_eco"} {
    set eco_port_clock_window 0
    set clock_split_rounds 0
    set eco_gate_push {10 60 16 3}
    set eco_branch_leaf_ps 62
    set eco_layers_first 1
    set eco_drt_threads 10
}
