# psi_lane placement repair and detailed placement
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
load_checkpoint 3_1_global_place
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# one tie cell for each constant input, beside it
# Synthesis maps every constant to one tie cell, which drove 64 flip-flop
# inputs with 643 ps of slew across the lane. The tie cells are split here,
# once the inputs have places.
split_tie_cells

estimate_parasitics -placement

# port buffers and electrical repair
# Repair passes over a net under case analysis, so scan_en is freed while
# repair buffers its tree's nets and held again for timing.
buffer_ports -inputs -outputs

# scan enable tree
# Each scan flip-flop and clock gate gets scan_en through a tree of at most
# 24 loads a buffer, built by location before repair (flow/common/scan.tcl),
# so that scan_en settles within the integration notes' limit. BUFx4f
# drives the flip-flops, whose groups hold about 16 SE pins a few
# micrometres apart, and BUFx12f the longer wires of the levels above.
build_fanout_tree [port_load_net $::env(SCAN_ENABLE)] {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 24 scan_en_tree
estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

join_unit_groups
detailed_placement
estimate_parasitics -placement

# setup repair at both corners
# Legalizing the repaired cells cost up to 60 ps, so we repair with a margin
# and repair again after legalizing, when few cells move.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
join_unit_groups
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
join_unit_groups
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -placement
report_stage_cells 3_2_place
report_stage_timing 3_2_place
report_stage_units 3_2_place

save_checkpoint 3_2_place
