# psi_lane functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan held off
# Functional mode keeps scan_en low, so the scan multiplexers pass D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# The abstract views are written without a driving cell, because write_timing_model adds it into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets of the spine
# Every functional lane port meets a spine register of the top about 450 um away.
# At SS a DFFHQNx1 gives 49 ps clock to output, and four BUFx4 repeaters on 112 um
# segments of M4 take 57 + 3 x 69 ps with 4 x 24 ps of wire (Elmore), 409 ps in all,
# or 430 ps with the 5% derate. We give the top 700 ps each way, which leaves it
# about 270 ps for the skew between its spine registers and the lane, detours and
# the uncertainty, and leaves the lane 520 ps for its own port to register paths.
# At FF the same path takes 24 ps and 29 + 3 x 34 ps, 147 ps with the early
# derate. We count on 100 ps of it for hold: an input changes no sooner than
# 100 ps after the clock, and an output may change up to 100 ps before it.
set input_budget 700
set output_budget 700
set input_budget_min 100
set output_budget_min 100
set outside [at_mean_arrival core_clk]

# load bus, grant and reset from the spine
set spine_inputs [get_ports {rst_n load_valid load_kind load_slot load_data[*] rec_grant}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min $input_budget_min $spine_inputs

# credits, test count and records to the spine
set spine_outputs [get_ports {credit test_done rec_request rec_valid rec_data[*]}]
set_output_delay {*}$outside -max $output_budget $spine_outputs
set_output_delay {*}$outside -min $output_budget_min $spine_outputs

# scan ports
source [file join [file dirname [info script]] scan.sdc]
