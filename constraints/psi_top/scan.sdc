# psi_top scan ports; the mode file sets scan_enable and the port delays first

# scan_en
# scan_en is held by case analysis in each mode: at 0 in functional mode,
# and at 1 in shift, where it also holds every clock gate open.
set_case_analysis $scan_enable [get_ports scan_en]

# scan enable and chains
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
set_input_delay {*}$scan_outside -max $scan_input_delay [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -max $scan_input_delay [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max $scan_output_delay [get_ports {scan_out[*]}]
