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
# Only the clock trunk keeps a spacing rule. Where congestion is left after
# a round, the router takes a rule off one net at a time and routes another
# round, which took up to 10 minutes a round on the old spine.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}
pin_access

# The stage stops when overflow is left after the rounds.
global_route \
    -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file [report_file 5_1_congestion.rpt] \
    -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -verbose

# hold repair
# Repair on live global-route parasitics reroutes each changed net, which took
# about 10 s a round for one endpoint (top-route-3 and -4). The estimates are
# written and read back as SPEF, so the clock keeps the latency of its routes,
# and the new buffers' own nets take placement estimates until they are
# routed once, incrementally.
set spef [file join $build 5_1_global_route.spef]
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner {slow fast} {
  set files [glob -nocomplain [file rootname $spef]_$corner.spef $spef]
  if {![llength $files]} {
    error "no parasitics written for the $corner corner"
  }
  read_spef -corner $corner [lindex $files 0]
}

# The port budgets count from a register chosen by its clock arrival, so
# the constraints are read again over the routed estimates. Read on
# placement estimates, the reference came 51 ps early (top-gr-6).
read_flow_constraints
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

# Slew, capacitance and setup are repaired once more on the same
# parasitics before the second route. The hold buffers load the nets they
# split, and one left an AND2x2 at 388 ps of slew on part_valid's path
# (top-gr-7).
repair_design
repair_timing -setup -verbose
detailed_placement

# The incremental route of the repaired nets left 6 overflow units with
# 1,813 or 2,687 hold buffers and stopped (GRT-0232), where the first route
# had none, so the whole top is routed again, and this route too must end
# without overflow.
global_route \
    -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file [report_file 5_1_congestion_repair.rpt] \
    -verbose
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -global_routing
read_flow_constraints
report_clock_skew > [report_file 5_1_global_route_skew.txt]
report_stage_cells 5_1_global_route
report_stage_timing 5_1_global_route

write_guides [file join $build 5_1_global_route.guide]
save_checkpoint 5_1_global_route
