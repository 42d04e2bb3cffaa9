# psi_lane floorplan
source flow/common/checkpoint.tcl
source flow/common/scan.tcl

read_cell_views
read_corners {slow fast}
read_verilog [file join $build 1_synth_place.v]
link_design $::env(DESIGN_NAME)
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flip-flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin [$inst getMaster]]
    if {$master eq "NULL"} {
        set master [$inst getMaster]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
# Two rows of n lanes with their channels face the spine of a 2:1 die, so a
# lane w wide and h high gives n w + (n - 1) channel = 2 (2 h + spine). With
# w h the core area, w solves (n / 4) w^2 + ((n - 1) channel - 2 spine) w / 4 = area.
set core_area [expr {$cell_area / $::env(CORE_UTILIZATION)}]
set lanes $::env(LANES_PER_ROW)
set a [expr {$lanes / 4.0}]
set b [expr {(($lanes - 1) * $::env(LANE_CHANNEL) - 2 * $::env(SPINE_HEIGHT)) / 4.0}]
set width [expr {(-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a)}]
set height [expr {$core_area / $width}]

set site_width 0.054
set row_height 0.270
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# The south margin keeps cells off the pins.
set side $::env(CORE_MARGIN)
set south $::env(PIN_MARGIN)
set die_width [expr {$width + 2 * $side}]
set die_height [expr {$height + $side + $south}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side $south [expr {$side + $width}] [expr {$south + $height}]] \
    -site asap7sc7p5t
utl::info FLW 3 [format "cells %.1f um2 with scan, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $width $height $die_width $die_height]

source $::env(KIT_TRACKS)

# well taps
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL)

# south pins
# Pins sit on M3 tracks along the south edge in the order of the lane's data
# flow: the load bus feeds the intake on the west side, clock, reset and scan
# enter in the middle, and the records leave the hit queue on the east side.
set pins {}
foreach port $::env(PIN_ORDER) {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regsub {\[.*} [$bterm getName] {}] eq $port} {
            lappend found [$bterm getName]
        }
    }
    if {![llength $found]} {
        error "pin order: no port $port"
    }
    lappend pins {*}[lsort -dictionary $found]
}
if {[llength [lsort -unique $pins]] != [llength [$block getBTerms]]} {
    error "pin order: [llength [lsort -unique $pins]] of [llength [$block getBTerms]] ports placed"
}

# Every other pin goes on M5, because 595 pins on M3 alone used every second
# M3 track along the edge and crowded M2 and M3 behind them, where the
# detailed router was left with about 1,700 violations after eight passes.
# M5 pins keep clear of the M5 supply straps, whose pairs are 0.312 um wide
# and start half a strap before the core edge plus STRAP_OFFSET.
set m3_pitch 0.036
set m3_offset 0.009
set m5_pitch 0.048
set m5_offset 0.012
set strap_start [expr {$side + $::env(STRAP_OFFSET) - 0.06}]
set strap_pitch $::env(STRAP_PITCH)
set strap_clearance 0.1
proc clear_of_straps {x} {
    set into [expr {fmod($x - $::strap_start + 10 * $::strap_pitch, $::strap_pitch)}]
    return [expr {$into > 0.312 + $::strap_clearance && $into < $::strap_pitch - $::strap_clearance}]
}

# Pins keep the port order from west to east. Each goes on the first free
# track of its layer at or past its share of the edge.
set tracks [expr {int(($die_width - 2 * $m3_offset) / $m3_pitch)}]
set step [expr {double($tracks) / [llength $pins]}]
set previous -1.0
set index 0
foreach pin $pins {
    set x [expr {max($m3_offset + ($index + 0.5) * $step * $m3_pitch, $previous + 0.03)}]
    if {$index % 2 == 0} {
        set x [expr {$m3_offset + ceil(($x - $m3_offset) / $m3_pitch - 1e-6) * $m3_pitch}]
        set layer M3
        set size {0.018 0.216}
    } else {
        set track [expr {int(ceil(($x - $m5_offset) / $m5_pitch - 1e-6))}]
        while {![clear_of_straps [expr {$m5_offset + $track * $m5_pitch}]]} {
            incr track
        }
        set x [expr {$m5_offset + $track * $m5_pitch}]
        set layer M5
        set size {0.024 0.216}
    }
    if {$x > $die_width - $m5_offset} {
        error "pin $pin runs off the south edge at $x um"
    }
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
    set previous $x
    incr index
}
utl::info FLW 4 [format "%d pins on the south edge, alternately on M3 and M5, one every %.2f M3 tracks" [llength $pins] $step]

# units and their regions
# The units' instances are recorded in the database for the stage reports.
# With UNIT_REGIONS at 1 each unit gets an inclusive region across the
# middle of the core, as wide as its cells need at the region density, in
# UNIT_ORDER from west to east, so that the register file abuts both units.
# The flow sets 0, because with the regions legalization moved the repair's
# buffers in the full adder's region and the router left its markers there
# (lane-probe-1 and lane-probe-2 in "Lane clock tree and routing").
set netlist [read [open [file join $build 1_synth_place.v]]]
set unit_cells {}
set unit_area 0.0
foreach module $::env(UNIT_ORDER) {
    if {![regexp -line "^\\s*$module\\s+(\\S+)\\s*\\(" $netlist -> instance]} {
        error "no instance of $module in the netlist"
    }
    set cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match "$instance/*" [$inst getName]]} {
            lappend cells $inst
            set master [scan_twin [$inst getMaster]]
            if {$master eq "NULL"} {
                set master [$inst getMaster]
            }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    lappend unit_cells [list $module $instance $cells $area]
    set unit_area [expr {$unit_area + $area}]
}

set unit_order {}
foreach unit $unit_cells {
    lappend unit_order [lindex $unit 0] [lindex $unit 1]
}
odb::dbStringProperty_create $block "unit order" $unit_order

if {!$::env(UNIT_REGIONS)} {
    foreach unit $unit_cells {
        lassign $unit module instance cells area
        utl::info FLW 5 [format "%s (%s): %d cells, %.1f um2, no region" $module $instance [llength $cells] $area]
    }
    set unit_cells {}
}

set strip_height [expr {$unit_area / $::env(UNIT_DENSITY) / $width}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]
set bottom [expr {$south + floor(($height - $strip_height) / 2 / $row_height) * $row_height}]
set left $side
foreach unit $unit_cells {
    lassign $unit module instance cells area
    set right [expr {$left + $width * $area / $unit_area}]
    set region [odb::dbRegion_create $block $module]
    odb::dbBox_create $region \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round(($bottom + $strip_height) * $dbu)}]
    set group [odb::dbGroup_create $region $module]
    foreach inst $cells {
        $group addInst $inst
    }
    utl::info FLW 5 [format "%s (%s): %d cells, %.1f um2, region x %.2f to %.2f, y %.2f to %.2f" \
        $module $instance [llength $cells] $area $left $right $bottom [expr {$bottom + $strip_height}]]
    set left $right
}

save_checkpoint 2_1_floorplan
