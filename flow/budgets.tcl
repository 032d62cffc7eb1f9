# ==============================================================================
# budgets.tcl
# Port budgets counted from the extracted or estimated clock arrivals
# ==============================================================================

# The SDC counts the port budgets from the register clock pin nearest the
# registers' mean clock arrival (at_mean_arrival), picked when it is read.
# Read with the database alone, ahead of any parasitics, it picked a pin that
# the wires then put away from the mean: the top's global route stage in run
# 026 counted egr_tready's budget from a pin at 769 ps while its capture
# register lay at 589 ps, and repaired setup and hold on budgets that
# sign-off does not use. Once the clock tree stands, every stage reads the
# SDC again after its parasitics are estimated or read.
proc sdc_on_parasitics {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_sdc constraints/$::level.sdc
    }
}
