# psi_top repair on extracted parasitics after detailed routing
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
load_checkpoint 5_2_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_tree_built 1
set start [clock seconds]

proc elapsed {step} {
    utl::info FLW 65 [format "5_3_eco %s after %.1f minutes" $step [expr {([clock seconds] - $::start) / 60.0}]]
}

# Extraction takes the router's patches out of the database it runs on, so
# each database is extracted in a session of its own and only its SPEF is
# read here.
proc read_extracted {stage spef} {
    set database [file join $::build $stage.odb]
    set script [string map [list DATABASE $database RULES $::env(RCX_RULES) SPEF $spef] {
        if {[catch {
            read_db DATABASE
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file RULES
            write_spef SPEF
        } message]} {
            puts $message
            exit 1
        }
    }]
    file delete $spef
    exec openroad -exit -no_init -threads $::env(NUM_CORES) \
        -log [file join $::build logs 5_3_eco_extract_$stage.log] << $script 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Worst slack, total negative slack and failing endpoints of each corner
proc eco_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check delay} {setup max hold min} {
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                if {[get_property $path slack] < 0} {
                    incr failing
                }
            }
            dict set figures $corner $check [list \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]] \
                $failing]
        }
    }
    return $figures
}

# Rule markers over the die, from the router's own checker
# Markers that touch a tile edge are listed in a report of their own and not
# counted. The checker works in tiles of seven gcells and reports false
# markers at their edges. On top-dr-1's route, 731 of its 847 markers lay
# within 0.05 um of a tile edge, where the router itself counted 149, and
# moving the checked box or the gcell grid did not move the tiles.
proc count_markers {report} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set all [file rootname $report]_all.rpt
    file delete $all
    drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $all
    if {![file exists $all]} {
        error "the rule check wrote no report $all"
    }
    set file [open $all]
    set text [read $file]
    close $file

    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x_tile [expr {7 * ([lindex $xs 1] - [lindex $xs 0])}]
    set y_tile [expr {7 * ([lindex $ys 1] - [lindex $ys 0])}]
    set near [expr {0.05 * [$block getDbUnitsPerMicron]}]
    set dbu [$block getDbUnitsPerMicron]
    set kept [open $report w]
    set edges [open [file rootname $report]_edges.rpt w]
    set markers 0
    set dropped 0
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer} $entry -> x0 y0 x1 y1]} {
            error "$all: unparsed marker: $entry"
        }
        set edge 0
        foreach value [list $x0 $x1] origin [list [lindex $xs 0] [lindex $xs 0]] {
            set offset [expr {fmod(round($value * $dbu) - $origin, $x_tile)}]
            if {min($offset, $x_tile - $offset) <= $near} { set edge 1 }
        }
        foreach value [list $y0 $y1] origin [list [lindex $ys 0] [lindex $ys 0]] {
            set offset [expr {fmod(round($value * $dbu) - $origin, $y_tile)}]
            if {min($offset, $y_tile - $offset) <= $near} { set edge 1 }
        }
        if {$edge} {
            puts -nonewline $edges "violation type:$entry"
            incr dropped
        } else {
            puts -nonewline $kept "violation type:$entry"
            incr markers
        }
    }
    close $kept
    close $edges
    utl::info FLW 68 "$markers rule markers, $dropped more at the checker's tile edges left out"
    return $markers
}

# routed top
# The constraints follow the parasitics, since the port budgets count from a
# register chosen by its clock arrival with wire delays.
read_extracted 5_2_route [file join $build 5_3_eco_before.spef]
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage_timing 5_3_eco_before
set before [eco_figures]
set markers_before [count_markers [report_file 5_3_eco_drc_before.rpt]]
elapsed "extraction and rule check"

# cells before repair
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
remove_fillers

# slew, capacitance, setup and hold repair
# The test enables that scan_en reaches are repaired too, as in the tree
# stage, so scan_en is freed around repair_design.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]

# The repairs run on placement estimates as in the tree stage, with the
# extraction read over them for any net they leave alone, and with margins
# for the gap to the extraction. On top-route-8 the repairs left the
# extraction 27 ps short of the setup margin and 11 ps short of the hold
# margin. What is left is fixed on the extraction in the next stage.
# The repairs estimate the nets again when they start, and on top-route-8
# they did not see the extraction read over the placement estimates (the
# setup repair started from -19.8 ps where the extraction read -68.1).
# Global route estimates, which read 421 ps of slew on a scan-enable net
# that placement read as 144 ps and the extraction as 468 ps, stopped this
# stage on top-route-9 (RSZ-0074, a net whose guides reach 9 of its 10
# pins), and timing repair on them took about 10 s a round for one endpoint
# at the top (top-route-3 and -4).
# Hold repair keeps the setup margin too. Without it, four hold buffers at
# part_full's register, whose only load leads both to the late-clocked
# part_ready and to the particle count, took the count to -14.6 ps once
# routed.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build 5_3_eco_before.spef]
}
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells are legalized, so that the routes of the
# others stay as they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
elapsed repair

# changed cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

# route again
# Every wire goes, the global route renews the changed nets' guides and
# keeps the others', and the whole top is routed again. Routing only the
# changed nets among the others' wires, with the nets further off held as
# special nets, left 775 markers after three passes and 46 open nets at the
# particle stacks (top-eco-3), where the first route of the whole top had
# left 31. The pins' stored access points are cleared, since resized and
# moved cells change them.
global_route -end_incremental -congestion_report_file [report_file 5_3_eco_congestion.rpt]
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [net_pins $net]] >= 2 && ![llength [$net getGuides]]} {
        error "[$net getName] has no route guide"
    }
}

# The wires go only after the incremental route, which otherwise takes
# every net without wires for a changed one and routed all of them again
# by maze routing for over 40 minutes.
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr routed
}
utl::info FLW 60 "$added cells added, $resized resized, $moved moved, $removed removed; $routed nets to route again"
elapsed "global route"

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
detailed_route \
    -output_drc [report_file 5_3_eco_route_drc.rpt] \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -verbose 1
elapsed "detailed route"

global_connect
check_placement -verbose
check_supplies 1
report_stage_cells 5_3_eco
set markers_after [count_markers [report_file 5_3_eco_drc.rpt]]
save_checkpoint 5_3_eco

# repaired top
read_extracted 5_3_eco [file join $build 5_3_eco.spef]
report_stage_timing 5_3_eco
set after [eco_figures]

set file [open [report_file 5_3_eco.rpt] w]
puts $file [format "%-28s %10s %10s" "" before after]
foreach {corner check} {slow setup slow hold fast setup fast hold} {
    foreach {label index format} {"WNS (ps)" 0 %+10.1f "TNS (ps)" 1 %10.1f "endpoints failing" 2 %10d} {
        puts $file [format "%-28s $format $format" "$corner $check $label" \
            [lindex [dict get $before $corner $check] $index] [lindex [dict get $after $corner $check] $index]]
    }
}
puts $file [format "%-28s %10d %10d" "rule markers" $markers_before $markers_after]
puts $file [format "cells added %d, resized %d, moved %d, removed %d; nets routed again %d" \
    $added $resized $moved $removed $routed]
close $file
foreach figures [list $before $after] stage {before after} {
    utl::info FLW 62 [format "5_3_eco %s: setup WNS %.1f ps at SS, %.1f ps at FF; hold WNS %.1f ps (%d endpoints) at SS, %.1f ps (%d endpoints) at FF" \
        $stage [lindex [dict get $figures slow setup] 0] [lindex [dict get $figures fast setup] 0] \
        {*}[lrange [dict get $figures slow hold] 0 0] [lindex [dict get $figures slow hold] 2] \
        {*}[lrange [dict get $figures fast hold] 0 0] [lindex [dict get $figures fast hold] 2]]
}
utl::info FLW 63 "5_3_eco rule markers: $markers_before before, $markers_after after"
elapsed done

# What the repair leaves is reported, and the database is the stage's
# result either way, because sign-off judges slack and routing on the
# finished top. Failing here left make signoff with no top to judge
# (top-eco-3).
set misses {}
foreach corner {slow fast} {
    foreach check {setup hold} {
        set slack [lindex [dict get $after $corner $check] 0]
        if {$slack < 0} {
            lappend misses [format "%s %s WNS %.1f ps" $corner $check $slack]
        }
    }
}
if {$markers_after > 0} {
    lappend misses "$markers_after rule markers"
}
if {[llength $misses]} {
    utl::warn FLW 69 "5_3_eco leaves [join $misses {, }]"
}
