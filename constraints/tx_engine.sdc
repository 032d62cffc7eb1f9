# ==============================================================================
# tx_engine.sdc
# Transmit partition constraints by mode
# ==============================================================================

# Units are ps and fF. SIGNOFF_MODE selects func or shift; without it the
# flow's own mode times func with scan_en free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clock core_clk
# ------------------------------------------------------------------------------

set period 1000
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in the functional mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Every flop shifts and every clock gate is open in the shift mode.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}
# The flow's own mode leaves scan_en free for hold repair of the shift paths.
# The enable only changes with the 100 MHz shift clock, so its fanout tree
# gets ten cycles. Sign-off never reads this mode, and the partition views
# are written without the exception.
if {$mode eq "flow" && ![info exists ::env(FLOW_VIEW)]} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Views for the top are written without the driver, because
# write_timing_model would add its delay to every arc.
if {![info exists ::env(FLOW_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The functional budgets come from the one rebudget of flat timing: each
# port group has budget(GROUP,DIRECTION) = {max min}, in ps outside the
# partition (tx_engine_budgets.tcl, written by scripts/rebudget.py).
source [file join [file dirname [file normalize [info script]]] tx_engine_budgets.tcl]

set segments_in   [get_ports {seg_data* seg_valid seg_last}]
set segments_out  [get_ports seg_ready]
set registers_in  [get_ports {cfg_valid cfg_write cfg_address* cfg_wdata*}]
set registers_out [get_ports cfg_rdata*]
set lanes         [get_ports tx?_*]
set reset         [get_ports rst_n]
set scan_enable   [get_ports scan_en]
set chains_in     [get_ports scan_in*]
set chains_out    [get_ports scan_out*]

if {$mode eq "shift"} {
    set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
    set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 2000 [all_outputs]
    set_output_delay {*}$outside -min 0    [all_outputs]
} else {
    # Shift mode takes every port's minimum as 0 ps. The flow's own mode
    # repairs hold for both modes, so there a minimum above 0 ps is taken
    # as 0 ps; func and the views keep the budget.
    proc flow_min {mode min} {
        if {$mode eq "flow" && ![info exists ::env(FLOW_VIEW)] && $min > 0} {
            return 0
        }
        return $min
    }
    # The top registers rst_n near its pin and crosses to the partitions.
    # Chain outputs leave a lockup latch that opens on the falling edge; the
    # top catches each in a flop of its own, and a chain input comes from
    # such a flop. The lanes go to the top's transmit output stage.
    foreach {ports group} {
        segments_in   seg_*
        registers_in  cfg_*
        scan_enable   scan_en
        reset         rst_n
        chains_in     scan_in*
    } {
        lassign $budget($group,input) max min
        set min [flow_min $mode $min]
        set_input_delay {*}$outside -max $max [set $ports]
        set_input_delay {*}$outside -min $min [set $ports]
    }
    foreach {ports group} {
        segments_out  seg_*
        registers_out cfg_*
        lanes         tx*
        chains_out    scan_out*
    } {
        lassign $budget($group,output) max min
        set min [flow_min $mode $min]
        set_output_delay {*}$outside -max $max [set $ports]
        set_output_delay {*}$outside -min $min [set $ports]
    }
}
