# psi_lane scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enabled
# Shift mode holds scan_en high, so every flip-flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
# The abstract views are written without a driving cell, because write_timing_model adds it into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Every port has the shift budget of the top's scan ports.
# The spine's wires are the same in shift, and so are its earliest arrivals.
set input_budget 3000
set output_budget 3000
set input_budget_min 100
set output_budget_min 100
set outside [at_mean_arrival core_clk]

# functional ports during shift
set spine_inputs [get_ports {rst_n load_valid load_kind load_slot load_data[*] rec_grant}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min $input_budget_min $spine_inputs

set spine_outputs [get_ports {credit test_done rec_request rec_valid rec_data[*]}]
set_output_delay {*}$outside -max $output_budget $spine_outputs
set_output_delay {*}$outside -min $output_budget_min $spine_outputs

# scan ports
source [file join [file dirname [info script]] scan.sdc]
