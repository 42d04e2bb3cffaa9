# psi_top abstract: the LEF, or the Liberty of one corner, from the final database
source flow/common/checkpoint.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
load_checkpoint 6_final $corner

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers [file join $views psi_top.lef]
}

# The top's SDC sets a driving cell on every input, which write_timing_model
# would add into every arc, so the command is skipped while the SDC is read.
read_spef [file join $build 6_final.spef]
rename ::set_driving_cell ::model_set_driving_cell
proc ::set_driving_cell {args} {}
set clock_tree_built 1
set failed [catch {read_flow_constraints} message]
rename ::set_driving_cell {}
rename ::model_set_driving_cell ::set_driving_cell
if {$failed} {
    error $message
}

write_timing_model [file join $views psi_top_$corner.lib]
