# psi_top fixes on the routed top, judged on its extraction
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/extract.tcl
load_checkpoint 5_3_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_tree_built 1

# The ECO stage's repairs work on estimates, and what they leave shows only
# in the extraction. The fixes here are judged on the extraction that the
# ECO stage wrote of its own database, and each changes few nets, so the
# rest of the route stays as it is.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build 5_3_eco.spef]
}
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)
report_stage_timing 5_4_fix_before

proc worst {delay corner} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
set before [list [worst max slow] [worst min slow] [worst min fast]]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc endpoint_slack {pin delay corner} {
    set paths [find_timing_paths -path_delay $delay -to $pin -scenes $corner]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# cells before the edits
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}
set added_nets {}

# setup on the extraction
# With only the extraction read and no estimate made, the resizer judges the
# extraction itself: top-route-8's -14.6 ps went to +5.6 ps with 26 SLVT
# swaps and 3 larger cells. Buffering is left out, since a new net has no
# wire until it is routed. An SLVT swap keeps the cell's outline and pins,
# and so its wires.
set setup_margin $::env(FIX_SETUP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
set swapped 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        continue
    }
    lassign [dict get $cells $name] master width
    if {$master ne [[$inst getMaster] getName]} {
        incr swapped
        if {$width != [[$inst getMaster] getWidth]} {
            lappend resized $inst
        }
    }
}
utl::info FLW 71 "5_4_fix: $swapped cells changed on setup paths, [llength $resized] of them to a larger outline"

# slew
# A net whose far loads miss the slew limit is split halfway between its
# driver and the centre of the loads at least as far from the driver as the
# nearest failing one, and the buffer there takes every load at least as
# far from the driver as itself. A buffer at the far loads' centre, as
# before, left the driver the whole wire: on top-route-14, five of its 62
# buffers read 324 to 365 ps at their own input, the worst at the end of a
# 150 um net from a BUFx24 (net23180). The stage judges slew against
# FIX_SLEW_LIMIT, inside the kit's limit, because the route of the fixes
# moves the wires around them: top-route-10's fixes took the 121 um net
# from part_data[66] from under the limit to 354 ps.
set_max_transition $::env(FIX_SLEW_LIMIT) [current_design]
set report [report_file 5_4_fix_slew_before.rpt]
report_check_types -max_slew -violators > $report
set_max_transition 1e6 [current_design]
set file [open $report]
set failing {}
foreach line [split [read $file] \n] {
    if {![string match "*(VIOLATED)*" $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
        close $file
        error "$report: unparsed line: $line"
    }
    lappend failing $name $slew
}
close $file

# An output port over FIX_SLEW_LIMIT is reported and left to sign-off.
set slew_nets {}
foreach {name slew} $failing {
    if {![llength [get_pins -quiet $name]] && [llength [get_ports -quiet $name]]} {
        utl::warn FLW 83 "slew: port $name at $slew ps is left as it is"
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL"} {
        error "slew: $name is not a cell pin"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
        utl::warn FLW 72 "slew: $name is on the clock net [$net getName], left as it is"
        continue
    }
    dict lappend slew_nets [$net getName] $iterm
}

set slew_buffers 0
dict for {net_name pins} $slew_nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        lassign [iterm_location $driver] driver_x driver_y
    } elseif {[llength [$net getBTerms]] == 1} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set driver_x [expr {[$box xCenter] / double($dbu)}]
        set driver_y [expr {[$box yCenter] / double($dbu)}]
    } else {
        error "slew: net $net_name has no driver"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [iterm_location $iterm] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
        }
    }
    set nearest ""
    foreach iterm $pins {
        if {$iterm eq $driver} {
            set nearest 0.0
            break
        }
        lassign [iterm_location $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        if {[lindex $load 0] >= $nearest} {
            lappend far $load
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
    }
    set x [expr {($sum_x / [llength $far] + $driver_x) / 2.0}]
    set y [expr {($sum_y / [llength $far] + $driver_y) / 2.0}]
    set split [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set far {}
    foreach load $loads {
        if {[lindex $load 0] >= $split} {
            lappend far $load
        }
    }
    set names {}
    foreach load $far {
        set iterm [lindex $load 3]
        lappend names [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
    set buffer [expr {[llength $far] > 16 ? $::env(FIX_SLEW_BUFFER_LARGE) : $::env(FIX_SLEW_BUFFER)}]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name fix_slew_$slew_buffers -net_name fix_slew_net_$slew_buffers
    lappend added_nets $net_name fix_slew_net_$slew_buffers
    utl::info FLW 73 [format "slew: %s, %d of %d loads to a %s at (%.1f, %.1f)" \
        $net_name [llength $far] [llength $loads] $buffer $x $y]
    incr slew_buffers
}

# hold by delay buffers at the endpoint
# Each failing endpoint at either corner gets buffers ahead of its pin, one
# at a time, while its setup slack at SS keeps the margin. New nets have no
# parasitics until they are routed, which makes the added delay look
# smaller than it is.
set hold_margin $::env(FIX_HOLD_MARGIN)
set hold_buffers 0
set left {}
for {set round 0} {$round < 6} {incr round} {
    set endpoints {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    if {![dict size $endpoints]} {
        break
    }
    set changed 0
    foreach name [dict keys $endpoints] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [endpoint_slack $pin max slow] < $setup_margin + $::env(FIX_HOLD_BUFFER_DELAY)} {
            dict set left $name 1
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [iterm_location $iterm] x y
        insert_buffer -buffer_cell $::env(FIX_HOLD_BUFFER) -load_pins $pin -location [list $x $y] \
            -buffer_name fix_hold_$hold_buffers -net_name fix_hold_net_$hold_buffers
        lappend added_nets [[$iterm getNet] getName]
        incr hold_buffers
        incr changed
    }
    if {!$changed} {
        break
    }
}
if {[dict size $left]} {
    utl::warn FLW 74 "hold: [dict size $left] endpoints left under the margin for lack of setup slack: [join [dict keys $left] {, }]"
}
utl::info FLW 75 "5_4_fix: $slew_buffers slew buffers, $hold_buffers hold buffers"

# cells at the ECO route's markers
# top-route-10's fixes routed the nets of the ECO route's markers again from
# no wire, and one short came back at the same place (the M2 wire of
# net17612 over the output pin of _18238_). A logic cell with a pin on a
# marker's net within a micron of the marker is placed again with a site of
# padding on each side, and its nets are routed again. Registers and clock
# cells stay. (top-route-11 moved every logic cell within a micron, 65 of
# them, and its route was far slower to converge.)
set eco_markers [report_file 5_3_eco_route_drc.rpt]
set marker_cells {}
if {[file exists $eco_markers]} {
    set file [open $eco_markers]
    set text [read $file]
    close $file
    foreach {match names x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set x0 [expr {round(($x0 - 1.0) * $dbu)}]
        set y0 [expr {round(($y0 - 1.0) * $dbu)}]
        set x1 [expr {round(($x1 + 1.0) * $dbu)}]
        set y1 [expr {round(($y1 + 1.0) * $dbu)}]
        foreach {source name} [regexp -all -inline {net:(\S+)} $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$eco_markers: no net $name"
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
                    continue
                }
                set clock 0
                foreach pin [$inst getITerms] {
                    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                        set clock 1
                    }
                }
                set box [$iterm getBBox]
                if {!$clock && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1
                        && [lsearch -exact $marker_cells $inst] < 0} {
                    lappend marker_cells $inst
                }
            }
        }
    }
}
if {[llength $marker_cells]} {
    set_placement_padding -left 1 -right 1 -instances [get_cells [lmap inst $marker_cells {$inst getName}]]
    foreach inst $marker_cells {
        if {[lsearch -exact $resized $inst] < 0} {
            lappend resized $inst
        }
    }
}
utl::info FLW 82 "5_4_fix: [llength $marker_cells] cells at the ECO route's markers placed again: [join [lmap inst $marker_cells {$inst getName}] {, }]"

# Only new, larger and marker cells are legalized, so that the others' routes stay.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [lsearch -exact $resized $inst] < 0
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# route the changed nets
global_route -end_incremental -congestion_report_file [report_file 5_4_fix_congestion.rpt]
set dirty {}
foreach name $added_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set dirty [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [lsearch -exact $resized $inst] >= 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] $net
            }
            $iterm clearPrefAccessPoints
        }
    }
}
# The markers that the ECO stage's route left (top-route-9: two M2 shorts)
# are routed again from no wire as well. The router writes its report only
# when markers are left.
set eco_markers [report_file 5_3_eco_route_drc.rpt]
set marker_nets 0
if {[file exists $eco_markers]} {
    set file [open $eco_markers]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                close $file
                error "$eco_markers: no net $name"
            }
            if {![$net isSpecial] && ![dict exists $dirty [$net getName]]} {
                dict set dirty [$net getName] $net
                incr marker_nets
            }
        }
    }
    close $file
}
utl::info FLW 80 "5_4_fix: $marker_nets nets of the ECO route's markers to route again"

# scan-enable nets
# top-route-12's route stopped twice with DRT-1231 at the SE pin of an
# SDFHx1 register on a scan-enable net that had kept its wires (net16206 in
# the first pass of its first try, net16215 in the eighth pass of its
# second), and a net routed from no wire had no such stop. Clearing every
# pin's stored access point did not change the first stop (top-route-13).
# Every net to an SE pin is therefore routed again from no wire.
set se_nets 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {![$net isSpecial] && ![dict exists $dirty [$net getName]]} {
        dict set dirty [$net getName] $net
        incr se_nets
    }
}
utl::info FLW 84 "5_4_fix: $se_nets nets to SE pins to route again"
# nets that an earlier try's route found without pin access
set unwired_file [file join $build 5_4_fix_unwired.txt]
set unwired {}
if {[file exists $unwired_file]} {
    set file [open $unwired_file]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            close $file
            error "$unwired_file: no net $name"
        }
        dict set dirty [$net getName] $net
        lappend unwired $name
    }
    close $file
    utl::info FLW 79 "5_4_fix: [llength $unwired] nets that an earlier try's route found without pin access are routed again from no wire: [join $unwired {, }]"
}
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
}
utl::info FLW 76 "5_4_fix: [dict size $dirty] nets to route again"

# The threshold swaps alone need no route.
# The route can stop in its first pass with DRT-1231 at a pin of a net that
# it was not given. top-route-10's stopped so at
# u_particle_intake.entry_data[98]_reg/SE, on a scan enable net with no new
# cell within 0.5 um, with the stored access points and with access found
# again. A retry in the same session kept the stopped pass's state and
# stalled at 2,106 markers. The stage therefore lists the named pins' nets
# and ends with status 3, and make runs it again in a new session, which
# routes those nets from no wire. On its last try, or on any other error,
# the ECO stage's database stands, so that the top is still finished and
# judged.
set markers 0
if {[dict size $dirty]} {
    set route_report [report_file 5_4_fix_route_drc.rpt]
    file delete $route_report
    set route [list detailed_route \
        -output_drc $route_report \
        -droute_end_iter $::env(ROUTE_PASSES) \
        -verbose 1]
    if {[catch {tee -variable route_log $route} message]} {
        set stuck {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set stuck [[$iterm getNet] getName] 1
            }
        }
        if {$message eq "DRT-1231" && [dict size $stuck] && $::env(FIX_TRY) < $::env(FIX_TRIES)} {
            set file [open $unwired_file a]
            puts $file [join [dict keys $stuck] \n]
            close $file
            utl::warn FLW 81 "5_4_fix: try $::env(FIX_TRY) stopped with DRT-1231 on [join [dict keys $stuck] {, }], which the next try routes from no wire"
            exit 3
        }
        utl::warn FLW 78 "5_4_fix: the route of the fixes failed ($message) on try $::env(FIX_TRY) of $::env(FIX_TRIES), so the ECO stage's database is kept"
        file copy -force [file join $build 5_3_eco.odb] [file join $build 5_4_fix.odb]
        file copy -force [file join $build 5_3_eco.spef] [file join $build 5_4_fix.spef]
        set file [open [report_file 5_4_fix.rpt] w]
        puts $file "The route of the fixes failed ($message) on try $::env(FIX_TRY) of $::env(FIX_TRIES). The ECO stage's database is kept."
        close $file
        exit 0
    }
    if {[file exists $route_report]} {
        set file [open $route_report]
        set markers [regexp -all {violation type:} [read $file]]
        close $file
    }
}

global_connect
check_placement -verbose
check_supplies 1
report_stage_cells 5_4_fix
save_checkpoint 5_4_fix

# fixed top
read_extracted 5_4_fix [file join $build 5_4_fix.spef]
report_stage_timing 5_4_fix
set after [list [worst max slow] [worst min slow] [worst min fast]]
set report [report_file 5_4_fix_slew.rpt]
report_check_types -max_slew -max_capacitance -violators > $report

set file [open [report_file 5_4_fix.rpt] w]
puts $file [format "%-24s %10s %10s" "" before after]
foreach label {"setup WNS at SS (ps)" "hold WNS at SS (ps)" "hold WNS at FF (ps)"} old $before new $after {
    puts $file [format "%-24s %+10.1f %+10.1f" $label $old $new]
}
puts $file [format "%-24s %10d %10d" "slew pins over" [expr {[llength $failing] / 2}] [regexp -all {\(VIOLATED\)} [exec cat $report]]]
puts $file "(slew before against FIX_SLEW_LIMIT, $::env(FIX_SLEW_LIMIT) ps; after against the kit's limit)"
puts $file [format "cells changed for setup %d, slew buffers %d, hold buffers %d, nets routed again %d, router markers %d" \
    $swapped $slew_buffers $hold_buffers [dict size $dirty] $markers]
puts $file "try $::env(FIX_TRY) of $::env(FIX_TRIES), nets routed from no wire after an earlier try's DRT-1231: [expr {[llength $unwired] ? [join $unwired {, }] : {none}}]"
close $file
utl::info FLW 77 [format "5_4_fix: setup WNS %+.1f ps at SS, hold WNS %+.1f ps at SS and %+.1f ps at FF, %d router markers" \
    {*}$after $markers]
