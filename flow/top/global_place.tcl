# psi_top global placement and the top's own scan chains
source flow/common/checkpoint.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 2_3_scan
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# ports of the top's own chains, the scan ports that no lane uses
set scan_ins {}
set scan_outs {}
foreach term [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$term getName] -> direction bit]} continue
  set lane_pins 0
  if {[$term getNet] ne "NULL"} {
    foreach iterm [[$term getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { incr lane_pins }
    }
  }
  if {!$lane_pins} { lappend scan_${direction}s [list $bit [$term getName]] }
}
set scan_ins [lmap entry [lsort -integer -index 0 $scan_ins] { lindex $entry 1 }]
set scan_outs [lmap entry [lsort -integer -index 0 $scan_outs] { lindex $entry 1 }]
if {[llength $scan_ins] != $::env(SCAN_CHAINS) || [llength $scan_outs] != $::env(SCAN_CHAINS)} {
  error "[llength $scan_ins] scan inputs and [llength $scan_outs] outputs left for $::env(SCAN_CHAINS) top chains"
}

# datapath registers by slice, FIRM while the rest is placed around them
# Global placement keeps none of its timing repair. Its buffers, put in
# while the cells still moved, straddled the spine's cuts, so that many load
# bits crossed a cut twice. The place stage repairs on the placed cells.
source flow/top/slices.tcl
global_placement -density $::env(PLACE_DENSITY) -timing_driven -keep_resize_below_overflow 0
odb::dbBlockage_destroy $middle_blockage
foreach inst $sliced_cells {
  $inst setPlacementStatus PLACED
}

# chains by location
stitch_scan_chains $scan_ins $scan_outs

# synchronizer stages in the chains
# Each synchronizer's second stage is moved to follow its first stage,
# because a chain must not take its next bit from a first stage into
# anything but the second stage. Chains are linked SI from QN, so the bit
# after a flip-flop is whatever SI or scan output its QN net drives.
set block [ord::get_db_block]
proc chain_next {inst} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach bterm [[[$inst findITerm QN] getNet] getBTerms] {
        return $bterm
    }
    error "[$inst getName] has no next bit in its chain"
}
foreach first [$block getInsts] {
    if {![string match *first_stage_reg [$first getName]]} {
        continue
    }
    set successors {}
    set nets [list [[$first findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
                lappend successors [$iterm getInst]
            }
        }
    }
    if {[llength $successors] != 1} {
        error "[$first getName] drives [llength $successors] flip-flops, expected one second stage"
    }
    set second [lindex $successors 0]
    set next [chain_next $first]
    if {![catch {$next getInst} next_inst] && $next_inst eq $second} {
        continue
    }

    # take the second stage out of its place
    set before [[$second findITerm SI] getNet]
    set after [chain_next $second]
    $after disconnect
    $after connect $before

    # and link it in after the first stage
    set next [chain_next $first]
    $next disconnect
    $next connect [[$second findITerm QN] getNet]
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect [[$first findITerm QN] getNet]
    utl::info FLW 3 "[$second getName] follows [$first getName] in its chain"
}
global_connect

estimate_parasitics -placement
check_constraints
check_supplies 0
report_stage_cells 3_1_global_place
report_stage_timing 3_1_global_place

save_checkpoint 3_1_global_place
