# psi_lane early views of one corner, from the placed database
# The top's CI synthesis and early check read these before the lane is
# routed. The signed-off views come from the abstract stage.
source flow/common/checkpoint.tcl
set corner $::env(VIEW_CORNER)
load_checkpoint $::env(EARLY_VIEW_STAGE) $corner

set abstract_view 1
set clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
file mkdir [file join $build early]
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers [file join $build early psi_lane.lef]
}
write_timing_model [file join $build early psi_lane_$corner.lib]
