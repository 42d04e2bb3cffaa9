# Stage reports for every level

proc report_file {name} {
    return [file join $::build reports $name]
}

# Slack at both corners and the worst setup and hold paths
proc report_stage_timing {stage} {
    set file [report_file ${stage}_timing.txt]
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $file

    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {$scene eq "NULL"} {
            continue
        }
        utl::info FLW 10 [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# Cell counts by kind and flavour, without taps and fill
proc report_stage_cells {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set physical 0
    set flops 0
    set gates 0
    set buffers 0
    set fast 0
    set area 0.0
    set physical_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]} {
            incr physical
            set physical_area [expr {$physical_area + $size}]
            continue
        }
        incr cells
        set area [expr {$area + $size}]
        set name [$master getName]
        if {[$master isSequential] && ![string match ICG* $name]} {
            incr flops
        }
        if {[string match ICG* $name]} {
            incr gates
        }
        if {[regexp {^(BUF|INV|HB)} $name]} {
            incr buffers
        }
        if {[string match *_SL $name]} {
            incr fast
        }
    }
    set core [[$block getCoreArea] area]
    set core [expr {double($core) / $dbu / $dbu}]

    set file [open [report_file ${stage}_cells.txt] w]
    puts $file [format "cells         %d" $cells]
    puts $file [format "flip-flops    %d" $flops]
    puts $file [format "clock gates   %d" $gates]
    puts $file [format "buffers       %d" $buffers]
    puts $file [format "SLVT          %d (%.1f%%)" $fast [expr {100.0 * $fast / $cells}]]
    puts $file [format "cell area     %.1f um2" $area]
    puts $file [format "taps and fill %d, %.1f um2" $physical $physical_area]
    puts $file [format "utilization   %.1f%%" [expr {100.0 * ($area + $physical_area) / $core}]]
    close $file
    utl::info FLW 11 [format "%s: %d cells, %d flip-flops, %d buffers, %.1f%% SLVT, %.1f um2, utilization %.1f%%" \
        $stage $cells $flops $buffers [expr {100.0 * $fast / $cells}] $area [expr {100.0 * ($area + $physical_area) / $core}]]
}

# Each unit region's share of the cell area, and the worst setup slack from
# one unit's registers into another's
proc report_stage_units {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # the units and their instances, as the floorplan recorded them
    set property [odb::dbStringProperty_find $block "unit order"]
    if {$property eq "NULL"} {
        error "the floorplan recorded no units"
    }
    set units [$property getValue]

    set total 0.0
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set total [expr {$total + $size}]
        set prefix [lindex [split [$inst getName] /] 0]
        dict set areas $prefix [expr {[dict exists $areas $prefix] ? [dict get $areas $prefix] + $size : $size}]
    }

    set file [open [report_file ${stage}_units.txt] w]
    foreach {module instance} $units {
        set area [expr {[dict exists $areas $instance] ? [dict get $areas $instance] : 0.0}]
        set line [format "%s (%s): %.1f um2, %.1f%% of the cell area" $module $instance $area [expr {100 * $area / $total}]]
        puts $file $line
        utl::info FLW 12 "$stage $line"
    }
    foreach {from from_instance} $units {
        foreach {to to_instance} $units {
            if {$from eq $to} {
                continue
            }
            set path [lindex [find_timing_paths -path_delay max \
                -from [get_cells "$from_instance/*_reg"] -to [get_cells "$to_instance/*_reg"]] 0]
            if {$path eq ""} {
                continue
            }
            set line [format "%s to %s: worst setup slack %.1f ps" $from $to [get_property $path slack]]
            puts $file $line
            utl::info FLW 13 "$stage $line"
        }
    }
    close $file
}
