# Clock arrivals and skew by clock group after the tree, one corner a session
source flow/common/checkpoint.tcl
source checks/timing/verdicts.tcl

set database $::env(CHECK_DB)
set corner $::env(CLOCK_CORNER)
if {![file exists $database]} {
    verdict database 0 "$database does not exist"
    finish
}
regexp {^(\d)_} [file tail $database] -> stage
if {$stage < 4} {
    verdict clock_tree 0 "[file tail $database] is from before the clock tree"
    finish
}
read_corners [list $corner]
read_db $database
source $::env(RC_SETTINGS)

set clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    require_annotation
} elseif {$stage >= 6} {
    verdict parasitics 0 "$spef does not exist"
    finish
} else {
    # The tree runs on M4 and M5, so its wires are estimated as M5, as the flow does.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: [file tail $database] has no extracted parasitics, so arrivals are from placement estimates"
}

# sinks by clock
# A register behind the divider's gate sees the core clock as well as the
# generated one, so it joins the generated clock's group.
proc sink_clock {pin} {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        return ""
    }
    foreach clock $clocks {
        if {[get_property $clock is_generated]} {
            return [get_name $clock]
        }
    }
    return [get_name [lindex $clocks 0]]
}

set groups {}
foreach pin [all_registers -clock_pins] {
    set clock [sink_clock $pin]
    if {$clock eq ""} {
        dict lappend groups "unclocked registers" $pin
    } else {
        dict lappend groups "$clock registers" $pin
    }
}

# Hardened blocks are no registers here, so their clock pins are a group
# of their own, and one with the registers of the same clock.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set clock [sink_clock $pin]
        if {$clock ne ""} {
            dict lappend groups "$clock [[$inst getMaster] getName] clock pins" $pin
            dict lappend blocks $clock $pin
        }
    }
}
if {[info exists blocks]} {
    dict for {clock pins} $blocks {
        if {[dict exists $groups "$clock registers"]} {
            dict set groups "$clock registers and blocks" [concat [dict get $groups "$clock registers"] $pins]
        }
    }
}

# Arrivals are the late ones of the rising edge, derates included, from
# the clock's source edge.
puts [format "%-34s %6s %9s %9s %9s %9s" "group ($corner)" sinks "min ps" "max ps" "mean ps" "skew ps"]
dict for {group pins} $groups {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    set name [string map {" " _} $group]_$corner
    if {[string match unclocked* $group] || [llength $arrivals] < [llength $pins]} {
        verdict $name 0 "[expr {[llength $pins] - [llength $arrivals]}] of [llength $pins] sinks have no clock arrival"
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    puts [format "%-34s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] $low $high $mean [expr {$high - $low}]]
    figure ${name}_min_ps [format %.1f $low]
    figure ${name}_max_ps [format %.1f $high]
    figure ${name}_mean_ps [format %.1f $mean]
    figure ${name}_skew_ps [format %.1f [expr {$high - $low}]]
    verdict $name 1 "[llength $pins] sinks measured"
}

finish
