# psi_top fill, final database, netlist and parasitics
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 5_4_fix

# The platform gives M8 and M9 no resistance, which stops any analysis over
# the mesh (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies 1
check_port_names

# The router's patches are lost in extraction, so the database and the DEF
# are written first.
save_checkpoint 6_final
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $build 6_final.spef]

# The parasitics go in ahead of the constraints, since the port budgets
# count from a register chosen by its clock arrival with wire delays.
set clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build 6_final.spef]
}
read_flow_constraints
report_clock_skew > [report_file 6_final_skew.txt]
report_clock_skew -include_internal_latency >> [report_file 6_final_skew.txt]
report_clock_latency > [report_file 6_final_latency.txt]
report_stage_cells 6_final
report_stage_timing 6_final
