# scan_en settling: arrival of a scan_en change at every SE pin, in sta
# Both modes hold scan_en by case analysis, so neither times it. This check
# reads no mode's constraints: it drives the scan_en port from a
# BUFx4_ASAP7_75t_L, as the port budgets assume, gives it an input delay of
# 0 against a clock of its own, and reads the arrival of each transition at
# every SE pin, of the scan flip-flops and of the clock gates' test enables.
# SCAN_EN_SCOPE=flat times psi_top with its lanes as netlists, each level
# with its own parasitics. SCAN_EN_SCOPE=lane times psi_lane alone from its
# own scan_en pin. At SS the latest arrival is judged against the limit that
# the integration notes give (section "Scan"); at FF the earliest arrival is
# reported. Every SE pin must be reached from scan_en, and each lane must
# have SE pins of both kinds.
source checks/timing/verdicts.tcl
source checks/timing/flat_design.tcl

set scope $::env(SCAN_EN_SCOPE)
set corner $::env(SCAN_EN_CORNER)
sta::set_thread_count $::env(NUM_CORES)

# limits from the integration notes
# The sentence gives the flat limit ("at most X ns after the pin") and the
# lane's own ("at most Y ns inside a lane"). Each must be found once.
set notes $::env(SCAN_EN_NOTES)
if {![file exists $notes]} {
    verdict limits 0 "$notes does not exist"
    finish
}
set file [open $notes]
set text [read $file]
close $file
regsub -all {\s+} $text " " text
foreach name {flat lane} pattern {{at most ([0-9]+(?:\.[0-9]+)?) ns after the pin} {at most ([0-9]+(?:\.[0-9]+)?) ns inside a lane}} {
    set found [regexp -all -inline $pattern $text]
    if {[llength $found] != 2} {
        verdict limits 0 "$notes gives the $name limit [expr {[llength $found] / 2}] times, not once (\"$pattern\")"
        finish
    }
    set limit($name) [expr {[lindex $found 1] * 1000.0}]
}
set limit_ps $limit($scope)
figure limit_ps $limit_ps

# design
if {$scope eq "flat"} {
    set lanes [read_flat_design]
} elseif {$scope eq "lane"} {
    require_files [concat $::env(FLAT_LIBERTY) $::env(LANE_NETLIST) $::env(LANE_SPEF)]
    read_libraries
    read_verilog $::env(LANE_NETLIST)
    link_design psi_lane
    read_spef $::env(LANE_SPEF)
    require_annotation
    set lanes {}
} else {
    verdict scope 0 "SCAN_EN_SCOPE is '$scope', not flat or lane"
    finish
}

# the change at the pin
set port [get_ports -quiet scan_en]
if {![llength $port]} {
    verdict port 0 "no scan_en port"
    finish
}
create_clock -name scan_en_reference -period 10000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $port
set_input_delay 0 -clock scan_en_reference $port

# SE pins, by kind and by owner
# The owner is the lane instance whose netlist holds the pin, or "top".
set lane_names {}
foreach lane $lanes {
    lappend lane_names [get_full_name $lane]
}
set se_pins [get_pins -hierarchical -quiet */SE]
set counts {}
set kinds {flop gate}
foreach pin $se_pins {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
    }
    set name [get_full_name $pin]
    set owner top
    if {$scope eq "flat"} {
        set first [lindex [split $name /] 0]
        if {[lsearch -exact $lane_names $first] >= 0} {
            set owner $first
        }
    }
    set cell [get_cells -of_objects $pin]
    if {[string match "ICG*" [get_property $cell ref_name]]} {
        set kind gate
    } else {
        set kind flop
    }
    lappend pins($owner,$kind) $pin
    dict incr counts "$owner $kind"
}

set owners [expr {$scope eq "flat" ? [concat top $lane_names] : {top}}]
foreach owner $owners {
    foreach kind $kinds {
        set count [expr {[dict exists $counts "$owner $kind"] ? [dict get $counts "$owner $kind"] : 0}]
        if {$scope eq "lane"} {
            set label "lane"
        } else {
            set label $owner
        }
        figure [string map {[ _ ] _ . _} "${label}_${kind}_se_pins"] $count
        # The top has flip-flops and clock gates of its own, and so has every lane.
        verdict "se_pins $label $kind" [expr {$count > 0}] "$count SE pins of [expr {$kind eq "gate" ? "clock gates" : "scan flip-flops"}]"
    }
}

# arrivals
# A pin that scan_en does not reach has no arrival, which sta gives as a
# value beyond 1e20 or none at all.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
proc arrival {pin delay transition} {
    set value [get_property $pin arrival_${delay}_$transition]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

set unreached {}
set worst {}
foreach owner $owners {
    foreach kind $kinds {
        if {![info exists pins($owner,$kind)]} continue
        foreach pin $pins($owner,$kind) {
            foreach transition {rise fall} {
                set value [arrival $pin $delay $transition]
                if {$value eq ""} {
                    lappend unreached [get_full_name $pin]
                    continue
                }
                set key [list $owner $kind $transition]
                if {![dict exists $worst $key]
                    || ($delay eq "max" && $value > [lindex [dict get $worst $key] 0])
                    || ($delay eq "min" && $value < [lindex [dict get $worst $key] 0])} {
                    dict set worst $key [list $value [get_full_name $pin]]
                }
            }
        }
    }
}
set unreached [lsort -unique $unreached]
figure unreached_se_pins [llength $unreached]
verdict reached [expr {[llength $unreached] == 0}] "[llength $unreached] SE pins without an arrival from scan_en: [lrange $unreached 0 4]"

# arrival at each lane's pin, flat: the latest at the first leaf pins past it
proc pin_loads {lane} {
    set net [get_nets -quiet [get_full_name $lane]/scan_en]
    if {![llength $net]} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}
set entry {}
foreach lane $lanes {
    set name [get_full_name $lane]
    set latest ""
    foreach pin [pin_loads $lane] {
        if {[get_property $pin is_hierarchical]} continue
        foreach transition {rise fall} {
            set value [arrival $pin $delay $transition]
            if {$value ne "" && ($latest eq "" || ($delay eq "max" && $value > $latest) || ($delay eq "min" && $value < $latest))} {
                set latest $value
            }
        }
    }
    if {$latest eq ""} {
        verdict "lane_pin $name" 0 "no arrival at the first loads of $name/scan_en"
    } else {
        dict set entry $name $latest
    }
}

# report, by owner group: the top's own pins and all lanes' pins together
proc group_of {owner} {
    return [expr {$owner eq "top" ? "top" : "lanes"}]
}
set summary {}
dict for {key value} $worst {
    lassign $key owner kind transition
    set group [expr {$::scope eq "lane" ? "lane" : [group_of $owner]}]
    set gkey [list $group $kind $transition]
    lassign $value arrival pin
    if {![dict exists $summary $gkey]
        || ($delay eq "max" && $arrival > [lindex [dict get $summary $gkey] 0])
        || ($delay eq "min" && $arrival < [lindex [dict get $summary $gkey] 0])} {
        dict set summary $gkey [list $arrival $pin $owner]
    }
}
set label [expr {$delay eq "max" ? "latest" : "earliest"}]
foreach gkey [lsort [dict keys $summary]] {
    lassign $gkey group kind transition
    lassign [dict get $summary $gkey] arrival pin owner
    set line [format "%s %s SE arrival, %s, %s %s: %.1f ps at %s" $label $corner $group $kind $transition $arrival $pin]
    if {[dict exists $entry $owner]} {
        append line [format " (%.1f ps at the lane's pin, %.1f ps inside)" [dict get $entry $owner] [expr {$arrival - [dict get $entry $owner]}]]
    }
    puts $line
    figure [format "%s_%s_%s_%s_ps" $label $group $kind $transition] [format %.1f $arrival]
}

# inside the lanes, flat: latest arrival past each lane's pin
if {$scope eq "flat" && $delay eq "max"} {
    set inside ""
    dict for {key value} $worst {
        lassign $key owner kind transition
        if {$owner eq "top" || ![dict exists $entry $owner]} continue
        set part [expr {[lindex $value 0] - [dict get $entry $owner]}]
        if {$inside eq "" || $part > [lindex $inside 0]} {
            set inside [list $part $owner]
        }
    }
    if {$inside ne ""} {
        figure latest_inside_lane_ps [format %.1f [lindex $inside 0]]
        puts [format "latest part inside a lane: %.1f ps in %s" {*}$inside]
    }
}

# judgement at SS: every arrival within the limit
if {$delay eq "max"} {
    set latest ""
    dict for {gkey value} $summary {
        if {$latest eq "" || [lindex $value 0] > [lindex $latest 0]} {
            set latest $value
        }
    }
    if {$latest eq ""} {
        verdict settling 0 "no SE pin has an arrival"
    } else {
        lassign $latest arrival pin
        verdict settling [expr {$arrival <= $limit_ps}] [format "latest arrival %.1f ps at %s, limit %.0f ps (integration notes, section \"Scan\")" $arrival $pin $limit_ps]
        report_checks -unconstrained -from $port -to [get_pins $pin] -path_delay max -fields {slew cap fanout} -digits 1 -format full
    }
} else {
    puts "note: at FF the earliest arrivals are reported and the limit is not applied"
}

finish
