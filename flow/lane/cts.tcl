# psi_lane clock tree and repair
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
load_checkpoint 3_2_place
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# The kit estimates clock wires at 51 ohm/um, and the tree runs on M4 and M5
# with 19 to 20, so we time it as M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets
join_unit_groups
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -verbose
join_unit_groups
detailed_placement
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -placement
report_clock_skew > [report_file 4_cts_skew.txt]
report_clock_latency > [report_file 4_cts_latency.txt]
report_stage_cells 4_cts
report_stage_timing 4_cts
report_stage_units 4_cts

save_checkpoint 4_cts
