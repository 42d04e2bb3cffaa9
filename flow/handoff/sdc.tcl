# Constraints of one level and mode, resolved on the final database at SS
source flow/common/checkpoint.tcl
load_checkpoint 6_final slow

# The SPEF is read before the constraints so that at_mean_arrival ranks the
# registers on the routed clock tree, as sign-off does.
read_spef [file join $build 6_final.spef]
set clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_RESOLVED)
