# psi_top placement repair and detailed placement
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 3_1_global_place
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# port buffers and electrical repair
# Repair passes over a net under case analysis, so scan_en is freed while
# its buffer tree goes in and held again for timing.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# lane column buffers
# A net into lanes of several columns has pins on both pin edges, and its
# Steiner tree ran as often along a row of lane pins as through the spine.
# Global routing then overflowed there by up to 120 wires a cell. Each
# column's pins get a buffer of their own instead, at a height in the spine
# that follows the pin's place in the lane, so each net's trunk runs at its
# own height and only vertical stubs reach the pins.
set block [ord::get_db_block]
set column_master [[ord::get_db] findMaster $::env(COLUMN_BUFFER)]
set rows [$block getRows]
set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set spine_top [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set clock_net [[$block findBTerm clk] getNet]
set split_nets {}
foreach net [$block getNets] {
  if {$net eq $clock_net || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set columns {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    dict lappend columns [$box xCenter] $iterm
    set offset [expr {[$box xCenter] - [[$inst getBBox] xMin]}]
  }
  if {[dict size $columns] > 1} {
    lappend split_nets [list $offset $net $columns]
  }
}
set split_nets [lsort -integer -index 0 $split_nets]
set buffers 0
foreach entry $split_nets rank [lsearch -all $split_nets *] {
  lassign $entry offset net columns
  set y [expr {round($spine_bottom + ($rank + 0.5) * ($spine_top - $spine_bottom) / [llength $split_nets])}]
  dict for {x pins} $columns {
    set buffer [odb::dbInst_create $block $column_master lane_column_buffer_$buffers]
    $buffer setLocation [expr {$x - [$column_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block lane_column_net_$buffers]
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr buffers
  }
}
utl::info FLW 40 "$buffers column buffers on [llength $split_nets] nets into several lane columns"
global_connect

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

save_checkpoint 3_2_place
