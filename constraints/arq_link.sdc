# ==============================================================================
# arq_link.sdc
# Top-level constraints by mode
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
# gets ten cycles. Sign-off never reads this mode.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set dsp_in      [get_ports {dsp_rx*}]
set dsp_out     [get_ports {dsp_tx*}]
set host_in     [get_ports {ing_tdata* ing_tvalid ing_tlast ing_tuser egr_tready req_ready}]
set host_out    [get_ports {ing_tready egr_tdata* egr_tvalid egr_tlast egr_tid* egr_tuser* req_data* req_valid}]
set control_in  [get_ports {rst_n scan_en scan_in*}]
set control_out [get_ports scan_out*]

if {$mode eq "shift"} {
    set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
    set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 2000 [all_outputs]
    set_output_delay {*}$outside -min 0    [all_outputs]
} else {
    set_input_delay  {*}$outside -max 650 $dsp_in
    set_input_delay  {*}$outside -max 450 $host_in
    set_input_delay  {*}$outside -max 450 $control_in
    set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 650 $dsp_out
    set_output_delay {*}$outside -max 450 $host_out
    set_output_delay {*}$outside -max 450 $control_out
    set_output_delay {*}$outside -min 0   [all_outputs]
}
