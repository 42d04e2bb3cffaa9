# psi_lane abstract: the LEF, or the Liberty of one corner
source flow/common/checkpoint.tcl
set corner $::env(VIEW_CORNER)
set source $::env(ABSTRACT_SOURCE)
load_checkpoint $source $corner

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers [file join $build psi_lane.lef]
}

# The routed lane has its extracted parasitics. An earlier database, which
# lets the top start before the lane is routed, has only estimates.
set spef [file join $build $source.spef]
proc annotate {spef} {
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# The views have no driving cell on the ports, because write_timing_model
# would add it into every arc.
annotate $spef
set abstract_view 1
set clock_tree_built 1
read_flow_constraints
annotate $spef
write_timing_model [file join $build psi_lane_$corner.lib]
