# psi_lane clock tree and repair
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
load_checkpoint 3_2_place
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# The kit estimates clock wires at 51 ohm/um, and the tree runs on M4 and M5
# with 19 to 20, so we time it as M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# clock entry buffer
# The tree builder hangs its root buffer and the delay buffers of the gated
# branches from the clk pin itself, so in the top the wire to each lane ends
# in several branches and no common path credit reaches the lane's paths.
# One buffer at the pin gives every lane path a common point at the pin.
set clock_pin [[ord::get_db_block] findBTerm clk]
set clock_loads [llength [[$clock_pin getNet] getITerms]]
if {$clock_loads > 1} {
  set pin_box [$clock_pin getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set entry_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  if {[$pin_box yMin] <= [$core yMin]} {
    set entry_y [expr {[$core yMin] / double($dbu) + 1.0}]
  } elseif {[$pin_box yMax] >= [$core yMax]} {
    set entry_y [expr {[$core yMax] / double($dbu) - 1.0}]
  }
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [[$clock_pin getNet] getName] \
      -location [list $entry_x $entry_y] -buffer_name clock_entry -net_name clock_entry
  utl::info FLW 120 "clock entry buffer at ($entry_x, $entry_y) for $clock_loads loads of clk"
}
if {[llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]] != 1} {
  utl::error FLW 121 "clk drives more than the clock entry buffer"
}
join_unit_groups
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -verbose
join_unit_groups
detailed_placement
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -placement
report_clock_skew > [report_file 4_cts_skew.txt]
report_clock_latency > [report_file 4_cts_latency.txt]
report_stage_cells 4_cts
report_stage_timing 4_cts
report_stage_units 4_cts

save_checkpoint 4_cts
