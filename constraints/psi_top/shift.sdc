# psi_top scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports clk]

# ctl_clk
# We create ctl_clk on the output of the divider's clock gate, found by its
# hierarchical name because synthesis flattens the clocking block. In shift
# scan_en holds the gate open, so ctl_clk follows core_clk edge for edge.
set ctl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_div*u_ctl_gate*u_icg]
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 [get_pins -of_objects $ctl_gate -filter "direction == output"]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan
set scan_enable 1
set scan_input_delay 3000
set scan_output_delay 3000
source constraints/psi_top/scan.sdc

# core reset and clock phase
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$core_outside -max 3000 [get_ports rst_n]
set_output_delay {*}$core_outside -min 0 [get_ports ctl_phase]
set_output_delay {*}$core_outside -max 3000 [get_ports ctl_phase]

# ray, particle and hit streams
set stream_inputs [get_ports {ray_valid ray_data[*] part_valid part_data[*] hit_ready}]
set stream_outputs [get_ports {ray_ready part_ready hit_valid hit_data[*]}]
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_input_delay {*}$core_outside -max 3000 $stream_inputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_output_delay {*}$core_outside -max 3000 $stream_outputs

# AXI4-Lite
set control_outside [at_mean_arrival ctl_clk]
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control_outside -min 0 $control_inputs
set_input_delay {*}$control_outside -max 3000 $control_inputs
set_output_delay {*}$control_outside -min 0 $control_outputs
set_output_delay {*}$control_outside -max 3000 $control_outputs

# control reset synchronizer
set control_sync_first [get_pins -hierarchical *u_control_sync*first_stage_reg/D]

# As in functional mode, s_axi_aresetn's first flop is the core-clock
# synchronizer, which takes an arrival at any point of the core cycle. We
# bound the wire from the port to the first stage by the shift period
# instead of timing it against one edge.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] -to $control_sync_first 10000

# A hold violation at the first stage only moves the sample to the next core
# edge, which the synchronizer and the reset hold after it absorb.
set_false_path -hold -from [get_ports s_axi_aresetn] -to $control_sync_first
