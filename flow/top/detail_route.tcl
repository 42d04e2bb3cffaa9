# psi_top detailed route
source flow/common/checkpoint.tcl
source flow/common/reports.tcl
load_checkpoint 5_1_global_route

# M8 and M9 carry only the supply mesh, so the router stops at M7.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {![grt::have_routes]} {
  read_guides [file join $build 5_1_global_route.guide]
}
detailed_route \
    -output_drc [report_file 5_2_route_drc.rpt] \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -drc_report_iter_step 1 \
    -verbose 1

save_checkpoint 5_2_route
