# psi_top global route and repair
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 4_cts
set clock_tree_built 1
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router took the tree's double-spacing rule off one clock net at a
# time, each time after a full round of congestion iterations, and a round
# took up to 10 minutes. The clock nets route with the default rule from
# the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access

# The spine's centre is over capacity (about 7,000 overflow units between x
# 250 and 300 um after four rounds), so the rounds are bounded and the route
# goes on with its overflow, to let the later stages and sign-off run. The
# overflow is a listed miss.
global_route \
    -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -allow_congestion \
    -congestion_report_file [report_file 5_1_congestion.rpt] \
    -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design
# Hold repair on global-route parasitics fixed about one endpoint a round at
# 10 s a round (2,323 to 2,766 endpoints in top-route-3 and -4), and a wider
# margin at the tree took over 14,000 buffers, so only setup is repaired here
# and the hold that is left is sign-off's figure.
repair_timing -setup -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [report_file 5_1_congestion_repair.rpt]
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -global_routing
report_clock_skew > [report_file 5_1_global_route_skew.txt]
report_stage_cells 5_1_global_route
report_stage_timing 5_1_global_route

write_guides [file join $build 5_1_global_route.guide]
save_checkpoint 5_1_global_route
