# psi_lane scan ports, sourced by each mode after its port budgets are set

# scan enable and chain inputs
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min $input_budget_min $scan_inputs

# chain outputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $output_budget $scan_outputs
set_output_delay {*}$outside -min $output_budget_min $scan_outputs
