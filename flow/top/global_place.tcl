# psi_top global placement and the top's own scan chains
source flow/common/checkpoint.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 2_3_scan
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

global_placement -density $::env(PLACE_DENSITY) -timing_driven

# chains by location
# The top's own chains are the last bits of scan_in and scan_out, after the
# lanes' chains.
set chains [llength [lsearch -all [lmap term [[ord::get_db_block] getBTerms] { $term getName }] {scan_in\[*}]]
set scan_ins {}
set scan_outs {}
for {set chain [expr {$chains - $::env(SCAN_CHAINS)}]} {$chain < $chains} {incr chain} {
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
