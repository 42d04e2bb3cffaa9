# psi_top placement repair and detailed placement
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
load_checkpoint 3_1_global_place
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# one tie cell for each constant input, beside it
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
build_fanout_tree [port_load_net scan_en] {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 24 scan_en_tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement

# setup repair at both corners
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -placement
report_stage_cells 3_2_place
report_stage_timing 3_2_place

# placed cells of the top and of the whole block
set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr lanes }
}
set cells_file [open [report_file 3_2_place_cells.txt]]
regexp {cells\s+(\d+)} [read $cells_file] -> counted
close $cells_file
set top_cells [expr {$counted - $lanes}]
set file [open [report_file 3_2_place_cells.txt] a]
puts $file [format "top own cells %d (lanes left out)" $top_cells]
if {[file exists $::env(LANE_CELLS_REPORT)]} {
  set lane_file [open $::env(LANE_CELLS_REPORT)]
  regexp {cells\s+(\d+)} [read $lane_file] -> lane_cells
  close $lane_file
  puts $file [format "all placed    %d = %d lanes x %d + %d" [expr {$lanes * $lane_cells + $top_cells}] $lanes $lane_cells $top_cells]
} else {
  puts $file "all placed    not counted, no lane placement report"
}
close $file

source flow/top/cut_count.tcl

save_checkpoint 3_2_place
