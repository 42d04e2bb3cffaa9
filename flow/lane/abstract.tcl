# psi_lane abstract: the LEF, or the Liberty of one corner
source flow/common/checkpoint.tcl
set corner $::env(VIEW_CORNER)
load_checkpoint 6_final $corner

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers [file join $build psi_lane.lef]
}

# The views have no driving cell on the ports, because write_timing_model
# would add it into every arc.
read_spef [file join $build 6_final.spef]
set abstract_view 1
set clock_tree_built 1
read_flow_constraints
read_spef [file join $build 6_final.spef]
write_timing_model [file join $build psi_lane_$corner.lib]
