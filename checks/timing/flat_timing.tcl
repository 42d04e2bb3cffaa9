# Flat timing of psi_top with its lanes as netlists, one mode and one corner a session
source checks/timing/verdicts.tcl
source checks/timing/flat_design.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
sta::set_thread_count $::env(NUM_CORES)
set started [clock seconds]
proc elapsed {step} {
    puts "note: $step after [expr {[clock seconds] - $::started}] s"
}

# libraries, netlists and parasitics
set lanes [read_flat_design]
elapsed "parasitics"

# constraints
# Views from before the clock tree are timed with ideal clocks.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set clock_tree_built 1
}
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the lanes are blocks. Flat, the
# lanes' 64,000 registers would move that mean, so their clock pins are left
# out of it each time the SDC sources the arrival procedures.
proc top_registers_only {args} {
    if {[info commands ::clock_arrival::latencies] eq ""} return
    if {[string match "*flat: top registers*" [info body ::clock_arrival::latencies]]} return
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        # flat: top registers
        set found {}
        dict for {clock pins} [all_latencies $skip] {
            dict for {pin corners} $pins {
                if {![string match "gen_lane*" [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
            }
        }
        return $found
    }
}
trace add execution source leave top_registers_only
read_sdc constraints/psi_top/$mode.sdc
trace remove execution source leave top_registers_only
if {[info commands ::clock_arrival::all_latencies] eq ""} {
    verdict reference 0 "the top's SDC sourced no clock arrival procedures"
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
} else {
    puts "note: ideal clocks"
}
if {$::env(FLAT_VIEWS) ne "routed"} {
    puts "note: views from before routing with estimated parasitics, so figures are estimates only"
}
elapsed "constraints"

# timed endpoints
# A clock that stops at a gate leaves the registers behind it untimed, which
# the worst slack never shows, so every endpoint must have a required time.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
if {$report eq ""} {
    set unconstrained 0
} elseif {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $report -> unconstrained]} {
    set unconstrained ""
    verdict endpoints 0 "check_setup could not be read: [string range $report 0 200]"
}
if {$unconstrained ne ""} {
    figure unconstrained_endpoints $unconstrained
    verdict endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
}
elapsed "endpoints"

# lane boundary
# A filtered search (-through) takes minutes at this size with propagated
# clocks, so the crossings are judged by the slack at the first leaf pins
# past each lane port: inside the lane for its inputs, outside for its
# outputs. Every path through such a pin crosses the boundary there. The
# clock's own pins carry no data and are left out.
proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            if {![llength [get_property $pin clocks]]} {
                lappend loads $pin
            }
        } elseif {[llength [set inner [get_nets -quiet [get_full_name $pin]]]]} {
            lappend loads {*}[leaf_loads $inner]
        }
    }
    return $loads
}

set crossings {into_lanes {} out_of_lanes {}}
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        if {[get_property $pin direction] eq "input"} {
            dict lappend crossings into_lanes {*}[leaf_loads [get_nets -quiet [get_full_name $pin]]]
        } else {
            dict lappend crossings out_of_lanes {*}[leaf_loads [get_nets -quiet -of_objects $pin]]
        }
    }
}
dict for {crossing pins} $crossings {
    figure ${crossing}_leaf_pins [llength $pins]
}

set flat {}

# Each clock has its own path group, so the worst path is taken across
# groups. Path objects last only until the next search, so each is read at
# once.
proc judge_slack {name delay} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
        verdict $name 0 "no timed path"
        return
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict set ::flat $name $slack
    figure ${name}_ps [format %.1f $slack]
    verdict $name [expr {$slack >= 0}] [format "%.1f ps, %s to %s" $slack $start $end]
}

proc judge_crossing {name delay pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$delay]
        if {abs($slack) < 1e6 && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $pin]
        }
    }
    if {$worst eq ""} {
        verdict $name 0 "no timed path through [llength $pins] boundary pins"
        return
    }
    lassign $worst slack pin
    figure ${name}_ps [format %.1f $slack]
    verdict $name [expr {$slack >= 0}] [format "%.1f ps through %s" $slack [get_full_name $pin]]
    report_checks -path_delay $delay -through $pin -fields {slew cap fanout} -digits 1
}

# setup at SS
set prefix ${mode}_${corner}
if {$corner eq "slow"} {
    set tns [total_negative_slack -max]
    figure ${prefix}_setup_tns_ps [format %.1f $tns]
    judge_slack ${prefix}_setup max
    elapsed "setup"
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    dict for {crossing pins} $crossings {
        judge_crossing ${prefix}_setup_$crossing max $pins
        elapsed "setup $crossing"
    }
}

# hold at SS and FF
judge_slack ${prefix}_hold min
elapsed "hold"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
dict for {crossing pins} $crossings {
    judge_crossing ${prefix}_hold_$crossing min $pins
    elapsed "hold $crossing"
}

# hierarchical figures of the same databases
# The levels' own stage reports hold their worst slack over both corners in
# functional mode, against which the flat figures are set.
if {$mode eq "func"} {
    foreach level {lane top} {
        set report $::env([string toupper $level]_LEVEL_REPORT)
        if {![file exists $report]} {
            verdict ${level}_level_figures 0 "$report does not exist"
            continue
        }
        set file [open $report]
        set text [read $file]
        close $file
        if {![regexp {worst slack max (\S+)} $text -> setup] || ![regexp {worst slack min (\S+)} $text -> hold]} {
            verdict ${level}_level_figures 0 "$report gives no worst slack"
            continue
        }
        figure ${level}_level_setup_ps $setup
        figure ${level}_level_hold_ps $hold
        verdict ${level}_level_figures 1 "setup $setup ps, hold $hold ps over both corners, from $report"
        dict set levels $level [list $setup $hold]
    }
    if {[info exists levels] && [dict size $levels] == 2} {
        foreach check {setup hold} index {0 1} {
            if {[dict exists $::flat ${prefix}_$check]} {
                puts [format "compare %s at %s: flat %.1f ps, lane alone %s ps, top on lane views %s ps" $check $corner \
                    [dict get $::flat ${prefix}_$check] [lindex [dict get $levels lane] $index] [lindex [dict get $levels top] $index]]
            }
        }
    }
} else {
    puts "note: the levels' stage reports are functional only, so $mode has no hierarchical figures"
}

finish
