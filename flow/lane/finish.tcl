# psi_lane fill, final database, netlist and parasitics
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 5_3_eco
set block [ord::get_db_block]

# array words
# The lane is placed from the netlist as it stood before synthesis renamed
# the array words (flow/lane/synth.tcl), and the routed lane takes their
# names back here. The database keeps the netlist's escaped brackets.
set renamed {}
set words [open [file join $build 1_synth_words.txt]]
while {[gets $words line] >= 0} {
    lassign $line from to
    set from [string map {\[ \\[ \] \\]} $from]
    set to [string map {\[ \\[ \] \\]} $to]
    set inst [$block findInst $from]
    if {$inst eq "NULL"} {
        error "no flip-flop $from to rename"
    }
    $inst rename ${to}_word
    lappend renamed $inst $to
}
close $words
foreach {inst to} $renamed {
    $inst rename $to
}
utl::info FLW 31 "[expr {[llength $renamed] / 2}] flip-flops take their array word's name"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies 1

# The router's patches are lost in extraction, so the database and the DEF
# are written first.
save_checkpoint 6_final
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $build 6_final.spef]

set clock_tree_built 1
read_flow_constraints
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build 6_final.spef]
}
report_stage_cells 6_final
report_stage_timing 6_final
report_stage_units 6_final
