# psi_lane global placement and scan chains
source flow/common/checkpoint.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 2_3_scan
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# The 595 pins of the south edge and the intake behind them crowd the
# lowest rows, so placement is driven by routability as well.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# chains by location
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend scan_ins "scan_in\[$chain\]"
    lappend scan_outs "scan_out\[$chain\]"
}
stitch_scan_chains $scan_ins $scan_outs
global_connect

estimate_parasitics -placement
check_constraints
check_supplies 0
report_stage_cells 3_1_global_place
report_stage_timing 3_1_global_place

save_checkpoint 3_1_global_place
