# psi_lane global route and repair
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
load_checkpoint 4_cts
set clock_tree_built 1
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# M2 loses more to the rails and pin access than the kit's flat 0.25 allows.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file [report_file 5_1_congestion.rpt] -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
join_unit_groups
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_repair.rpt]
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -global_routing
report_stage_cells 5_1_global_route
report_stage_timing 5_1_global_route
report_stage_units 5_1_global_route

write_guides [file join $build 5_1_global_route.guide]
save_checkpoint 5_1_global_route
