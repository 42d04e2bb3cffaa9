# psi_lane setup repair on extracted parasitics after detailed routing
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
load_checkpoint 5_2_route
set block [ord::get_db_block]
set clock_tree_built 1
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Extraction takes the router's patches out of the database (the routed
# lane's DEF went from 35,485 patch shapes to 600), so each database is
# extracted in a session of its own and only its SPEF is read here.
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
        -log [file join $::build logs 5_3_eco_extract_$stage.log] << $script > /dev/null 2>@1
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

# routed lane
read_extracted 5_2_route [file join $build 5_3_eco_before.spef]
report_stage_timing 5_3_eco_before
set before [eco_figures]

set drc_report [report_file 5_2_route_drc.rpt]
if {![file exists $drc_report]} {
    error "no router report $drc_report"
}
set markers_before [regexp -all -line {^violation type} [read [set file [open $drc_report]]]]
close $file

# The finish stage fills the rows, so a routed lane has no fill. Any fill
# from an older flow would block the repair's cells, and is taken out.
remove_fillers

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

# setup repair, then hold if the repair broke it
# The global router reads the guides before the repair. The repair's cell
# swaps mark their nets in it, which crashed it when it had none
# (addDirtyNet). The incremental route starts only after the repair, since
# inside it buffering builds its trees from the guides, and stopped on a
# net whose guide reached one of its two pins (RSZ-0074).
if {![grt::have_routes]} {
    error "the routed lane has no route guides"
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Pins and blockages of a cell on the routing layers, which a threshold swap
# keeps
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Only new and resized cells are legalized, so that the others keep their
# places and routes.
set kept {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        continue
    }
    set master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
    if {$master eq [$inst getMaster] || [footprint $master] eq [footprint [$inst getMaster]]} {
        dict set kept $name 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
join_unit_groups
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# changed cells and the nets to route again
set added 0
set resized 0
set swapped 0
set moved 0
set changed_cells {}
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
        incr added
        lappend changes "$name added as $master"
    } elseif {![dict exists $kept $name]} {
        incr resized
        lappend changes "$name resized from [lindex [dict get $cells $name] 0] to $master"
    } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
        incr moved
        lappend changes "$name moved"
    } else {
        if {[lindex [dict get $cells $name] 0] ne $master} {
            incr swapped
            lappend changes "$name swapped from [lindex [dict get $cells $name] 0] to $master"
        }
        continue
    }
    dict set changed_cells $name 1
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

# The repair takes the wires off the nets of the cells it works on, even
# for a threshold swap that keeps every pin in place, so every net left
# without wires is routed again as well.
set rerouted {}
set unwired 0
foreach net [$block getNets] {
    set pins [net_pins $net]
    if {[$net isSpecial] || [llength $pins] < 2} {
        continue
    }
    set changed [expr {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {[$net getWire] eq "NULL"} {
        if {!$changed} {
            incr unwired
        }
    } elseif {$changed} {
        odb::dbWire_destroy [$net getWire]
    } else {
        continue
    }
    lappend rerouted $net
}
utl::info FLW 60 "$added cells added, $resized resized, $swapped swapped in threshold, $moved moved, $removed removed"
utl::info FLW 65 "[llength $rerouted] nets to route again, $unwired of them unchanged but left without wires"
global_route -end_incremental -congestion_report_file [report_file 5_3_eco_congestion.rpt]
foreach net $rerouted {
    if {![llength [$net getGuides]]} {
        error "[$net getName] has no route guide"
    }
}

# incremental detailed route
if {[llength $rerouted]} {
    set route [list detailed_route \
        -output_drc [report_file 5_3_eco_drc.rpt] \
        -droute_end_iter $::env(ROUTE_PASSES) \
        -verbose 1]

    # An ECO route can stop with DRT-1231 (a pin without an access point) on
    # a net it was not given. That net's wires are destroyed as well, and the
    # route runs once more.
    if {[catch {tee -variable route_log $route} message]} {
        if {$message ne "DRT-1231"} {
            error $message
        }
        set stuck {}
        foreach line [split $route_log \n] {
            if {![string match *DRT-1231* $line]} {
                continue
            }
            foreach word [regexp -all -inline {\S+} $line] {
                set word [string trim $word ".,;:()"]
                set net [$block findNet $word]
                if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} {
                    set net [$iterm getNet]
                }
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set stuck [$net getName] $net
                }
            }
        }
        if {![dict size $stuck]} {
            error "DRT-1231 named no net to route again"
        }
        utl::info FLW 61 "[dict size $stuck] nets without pin access routed again: [dict keys $stuck]"
        dict for {name net} $stuck {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        {*}$route
    }
    set markers_after [drt::detailed_route_num_drvs]
} else {
    utl::info FLW 64 "no net to route, so the routes stand as routed"
    set markers_after $markers_before
}

# every connected net routed
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "[llength $open] nets without wires, first [lrange $open 0 4]"
}

global_connect
check_placement -verbose
check_supplies 1
report_stage_cells 5_3_eco
save_checkpoint 5_3_eco

# repaired lane
read_extracted 5_3_eco [file join $build 5_3_eco.spef]
report_stage_timing 5_3_eco
report_stage_units 5_3_eco
set after [eco_figures]

set file [open [report_file 5_3_eco.rpt] w]
puts $file [format "%-28s %10s %10s" "" before after]
foreach {corner check} {slow setup slow hold fast setup fast hold} {
    foreach {label index format} {"WNS (ps)" 0 %+10.1f "TNS (ps)" 1 %10.1f "endpoints failing" 2 %10d} {
        puts $file [format "%-28s $format $format" "$corner $check $label" \
            [lindex [dict get $before $corner $check] $index] [lindex [dict get $after $corner $check] $index]]
    }
}
puts $file [format "%-28s %10d %10d" "router markers" $markers_before $markers_after]
puts $file [format "cells added %d, resized %d, swapped in threshold %d, moved %d, removed %d" \
    $added $resized $swapped $moved $removed]
puts $file [format "nets routed again %d, %d of them unchanged but left without wires" [llength $rerouted] $unwired]
puts $file ""
puts $file [join $changes \n]
close $file
foreach figures [list $before $after] stage {before after} {
    lassign [dict get $figures slow setup] setup total setup_failing
    lassign [dict get $figures fast hold] hold - hold_failing
    utl::info FLW 62 [format "5_3_eco %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints at SS; hold WNS %.1f ps, %d endpoints at FF" \
        $stage $setup $total $setup_failing $hold $hold_failing]
}
utl::info FLW 63 "5_3_eco router markers: $markers_before before, $markers_after after"

# met at both corners on the stage's own extraction, with no router marker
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
    lappend misses "$markers_after router markers"
}
if {[llength $misses]} {
    error "5_3_eco: [join $misses {, }]"
}
