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
proc count_markers {report} {
    set die [[ord::get_db_block] getDieArea]
    file delete $report
    drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report
    if {![file exists $report]} {
        error "the rule check wrote no report $report"
    }
    set file [open $report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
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

# cells and connections before repair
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
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}
remove_fillers

# slew, capacitance, setup and hold repair
# The test enables that scan_en reaches are repaired too, as in the tree
# stage, so scan_en is freed around repair_design. With extracted
# parasitics alone the repair sees no wire on the nets it makes (EST-0027),
# and on top-clean-1 a slew buffer it put on a 133 um net lost 139 ps of
# setup once routed (top-eco-2). Placement estimates for every net left
# hold 40 ps short at the ports. So the nets are estimated from placement
# and the extraction read over them, which keeps the extracted figures on
# every net the repair leaves alone and gives a changed net its estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build 5_3_eco_before.spef]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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

# changed cells and the nets to route again
set added 0
set resized 0
set moved 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    dict set changed_cells $name 1
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

# The repair can take the wires off a net that it leaves as it was, so a
# net without wires is routed again too.
set rerouted {}
foreach net [$block getNets] {
    set pins [net_pins $net]
    if {[$net isSpecial] || [llength $pins] < 2} {
        continue
    }
    set changed [expr {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne $pins
                       || [$net getWire] eq "NULL"}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {!$changed} {
        continue
    }
    dict set rerouted [$net getName] $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 60 "$added cells added, $resized resized, $moved moved, $removed removed; [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file [report_file 5_3_eco_congestion.rpt]
dict for {name net} $rerouted {
    if {![llength [$net getGuides]]} {
        error "$name has no route guide"
    }
}

# detailed route around the changes
# A routed database keeps every net's guides, and the detailed router then
# routes every net again (top-eco-1). Given only the changed nets' guides, it
# still checks every net in every region, which took as long as a first
# pass. So only the changed nets keep their guides, the nets whose guides
# come within ECO_ROUTE_MARGIN um of theirs stay as they are for the router
# to see, and every other net is held as a special net, which the router
# neither checks nor sees. Its wires are copied first and put back after,
# since the router drops a special net's wires, and the rule check over the
# whole die afterwards finds anything the router could not see.
set tile [expr {$::env(ECO_ROUTE_MARGIN) * $dbu}]
set window {}
dict for {name net} $rerouted {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {int(([$box xMin] - $tile) / $tile)}]} {$x <= int(([$box xMax] + $tile) / $tile)} {incr x} {
            for {set y [expr {int(([$box yMin] - $tile) / $tile)}]} {$y <= int(([$box yMax] + $tile) / $tile)} {incr y} {
                dict set window $x,$y 1
            }
        }
    }
}
proc in_window {box} {
    global tile window
    for {set x [expr {int([$box xMin] / $tile)}]} {$x <= int([$box xMax] / $tile)} {incr x} {
        for {set y [expr {int([$box yMin] / $tile)}]} {$y <= int([$box yMax] / $tile)} {incr y} {
            if {[dict exists $window $x,$y]} {
                return 1
            }
        }
    }
    return 0
}
set held {}
set near 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
        continue
    }
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    $net clearGuides
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set close [expr {![llength $boxes]}]
    foreach box $boxes {
        if {[in_window $box]} {
            set close 1
            break
        }
    }
    if {$close} {
        incr near
        continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set held [$net getName] [list $net $copy]
    $net setSpecial
}
utl::info FLW 64 "[dict size $rerouted] nets to route, $near beside them as they are, [dict size $held] held"
elapsed "global route"

# The router's write-back of access points crashed on pins of held nets
# (free() of an invalid pointer) until the stored access points were
# cleared. They are found again for the pins that are routed.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
detailed_route \
    -output_drc [report_file 5_3_eco_route_drc.rpt] \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -verbose 1
dict for {name entry} $held {
    lassign $entry net copy
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
}
elapsed "detailed route"
set markers_after [count_markers [report_file 5_3_eco_drc.rpt]]

global_connect
check_placement -verbose
check_supplies 1
report_stage_cells 5_3_eco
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
    $added $resized $moved $removed [dict size $rerouted]]
close $file
foreach figures [list $before $after] stage {before after} {
    utl::info FLW 62 [format "5_3_eco %s: setup WNS %.1f ps at SS, %.1f ps at FF; hold WNS %.1f ps (%d endpoints) at SS, %.1f ps (%d endpoints) at FF" \
        $stage [lindex [dict get $figures slow setup] 0] [lindex [dict get $figures fast setup] 0] \
        {*}[lrange [dict get $figures slow hold] 0 0] [lindex [dict get $figures slow hold] 2] \
        {*}[lrange [dict get $figures fast hold] 0 0] [lindex [dict get $figures fast hold] 2]]
}
utl::info FLW 63 "5_3_eco rule markers: $markers_before before, $markers_after after"
elapsed done

# The top leaves this stage met at both corners on its own extraction, and
# with no rule marker. A database that misses is kept under another name,
# so that make does not take it for the stage's result.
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
    file rename -force [file join $build 5_3_eco.odb] [file join $build 5_3_eco_failed.odb]
    error "5_3_eco: [join $misses {, }]"
}
