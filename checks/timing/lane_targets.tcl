# Lane targets that sign-off does not measure, on one lane database (CHECK_DB)
source flow/common/checkpoint.tcl
source checks/timing/verdicts.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
    verdict database 0 "$database does not exist"
    finish
}
read_corners {slow}
read_db $database
source $::env(RC_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Taps, fill and decap are physical only and never count as cells.
proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set cells {}
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set cell_count [llength $cells]
if {$cell_count == 0} {
    verdict cells 0 "no cells in $database"
    finish
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
figure utilization_pct [format %.2f $utilization]
verdict utilization [expr {$utilization >= 56.0}] \
    [format "%.1f of %.1f um2 of core, at least the starting 56%%" $cell_area $core_area]

# SLVT share
set share [expr {100.0 * $slvt / $cell_count}]
figure slvt_share_pct [format %.2f $share]
verdict slvt_share [expr {$share <= 28.0}] \
    [format "%d of %d cells have an _SL master, at most 28%%" $slvt $cell_count]

# pin edge, layers and order
# Signal pins face the spine on the south edge, alternately on M3 and M5, in
# the flow's order from west to east, and the supply pins are the M5 straps.
set die [$block getDieArea]
set pins {}
set off_edge {}
set off_layer {}
set supply_shapes 0
set supply_off_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            incr supply_shapes
            if {[[$box getTechLayer] getName] ne "M5"} {
                lappend supply_off_layer $name
            }
        }
        continue
    }
    if {![llength $boxes]} {
        lappend off_edge "$name (unplaced)"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box yMin] != [$die yMin]} {
        lappend off_edge $name
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M3 M5}} {
        lappend off_layer $name
    }
    lappend pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
}

set expected {}
foreach port $::env(PIN_ORDER) {
    set bits {}
    foreach pin $pins {
        if {[regsub {\[.*} [lindex $pin 0] {}] eq $port} {
            lappend bits [lindex $pin 0]
        }
    }
    if {![llength $bits]} {
        lappend off_edge "$port (no pin)"
    }
    lappend expected {*}[lsort -dictionary $bits]
}
set placed [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
set layers_west_to_east [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 2}]
set not_alternating 0
foreach layer $layers_west_to_east next [lrange $layers_west_to_east 1 end] {
    if {$next ne "" && $layer eq $next} {
        incr not_alternating
    }
}
set out_of_order 0
foreach want $expected have $placed {
    if {$want ne $have} {
        incr out_of_order
    }
}

figure signal_pins [llength $pins]
figure pins_off_spine_edge [llength $off_edge]
verdict pin_edge [expr {[llength $pins] > 0 && ![llength $off_edge]}] \
    "[llength $pins] signal pins, off the south edge: [lrange $off_edge 0 4]"
figure pins_off_m3_m5 [llength $off_layer]
verdict pin_layer [expr {[llength $pins] > 0 && ![llength $off_layer] && $not_alternating == 0}] \
    "signal pins on M3 and M5, elsewhere: [lrange $off_layer 0 4], $not_alternating neighbours on one layer"
figure pins_out_of_order $out_of_order
verdict pin_order [expr {[llength $pins] > 0 && $out_of_order == 0}] \
    "$out_of_order of [llength $pins] pins out of the order [join $::env(PIN_ORDER) {, }]"
figure supply_pins_off_m5 [llength $supply_off_layer]
verdict supply_pins [expr {$supply_shapes > 0 && ![llength $supply_off_layer]}] \
    "$supply_shapes supply pin shapes, off M5: [lrange [lsort -unique $supply_off_layer] 0 4]"

# register file's share of the cell area
# Synthesis keeps psi_regfile whole, so its cells are named under its
# instance in the lane, and the resizer names its buffers on the file's
# own nets the same way. The entries' clock gates and write multiplexers
# are inside the module and count. The clock tree's buffers do not.
set lane_rtl [open rtl/psi_lane.sv]
set found [regexp {\mpsi_regfile\s+(\w+)\s*\(} [read $lane_rtl] -> regfile]
close $lane_rtl
if {!$found} {
    verdict regfile_instance 0 "no psi_regfile instance in rtl/psi_lane.sv"
    finish
}
set regfile_area 0.0
set regfile_cells {}
set regfile_gates 0
foreach inst $cells {
    if {[string match $regfile/* [$inst getName]]} {
        lappend regfile_cells $inst
        set regfile_area [expr {$regfile_area + [area [$inst getMaster]]}]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr regfile_gates
        }
    }
}
figure regfile_cells [llength $regfile_cells]
figure regfile_clock_gates $regfile_gates
figure regfile_area_um2 [format %.1f $regfile_area]
figure regfile_area_share_pct [format %.2f [expr {100.0 * $regfile_area / $cell_area}]]
verdict regfile_share [expr {[llength $regfile_cells] > 0}] \
    [format "%s: %d cells, %d clock gates, %.1f of %.1f um2 (the specification sets no limit)" \
        $regfile [llength $regfile_cells] $regfile_gates $regfile_area $cell_area]

# register file read paths at SS in functional mode
# Before the tree the clocks are ideal. The routed lane is read with its
# extracted parasitics, and earlier stages with placement estimates.
regexp {^(\d)_} [file tail $database] -> stage
if {$stage >= 4} {
    set clock_tree_built 1
}
read_constraints $::env(FUNC_SDC)
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    require_annotation
} elseif {$stage >= 6} {
    verdict parasitics 0 "$spef does not exist"
    finish
} else {
    # The tree runs on M4 and M5, so its wires are estimated as M5, as the flow does.
    if {$stage >= 4} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
    puts "note: [file tail $database] has no extracted parasitics, so slack is from placement estimates"
}

proc registers_of {prefix} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $prefix/* [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}
# Path objects last only until the next search, so each is read at once.
set sources [registers_of $regfile]
set units {}
set worst ""
foreach unit {psi_fmul psi_fadd} {
    set lane_rtl [open rtl/psi_lane.sv]
    regexp "\\m$unit\\s+(\\w+)\\s*\\(" [read $lane_rtl] -> instance
    close $lane_rtl
    set sinks [registers_of $instance]
    lappend units {*}$sinks
    set path [lindex [find_timing_paths -path_delay max -from $sources -to $sinks -sort_by_slack] 0]
    if {![llength $sources] || ![llength $sinks] || $path eq ""} {
        verdict regfile_read_$unit 0 "no timed path from $regfile to $instance registers"
        continue
    }
    set slack [get_property $path slack]
    figure regfile_to_${unit}_slack_ps [format %.1f $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
if {$worst ne ""} {
    lassign $worst slack start end
    figure regfile_read_slack_ps [format %.1f $slack]
    verdict regfile_read_slack [expr {$slack >= 0}] \
        [format "worst read path %s to %s, %.1f ps at SS, func, no exceptions added" $start $end $slack]
    report_checks -path_delay max -from [get_pins $start] -to [get_pins $end] -fields {slew cap fanout} -digits 1
}

# The read selects come from the sequencer's registers through the same
# multiplexers, so the worst path through the file's read logic from any
# register is held to the same limit.
set read_logic {}
foreach cell [get_cells $regfile/*] {
    if {![string match ICG* [get_property $cell ref_name]] && [lsearch -exact $sources $cell] < 0} {
        lappend read_logic {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}
set path [lindex [find_timing_paths -path_delay max -through $read_logic -to $units -sort_by_slack] 0]
if {$path eq ""} {
    verdict regfile_through_slack 0 "no timed path through the read logic of $regfile"
} else {
    set slack [get_property $path slack]
    figure regfile_through_slack_ps [format %.1f $slack]
    verdict regfile_through_slack [expr {$slack >= 0}] \
        [format "worst path through the read logic %s to %s, %.1f ps" \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
}

finish
