# psi_lane abstract: the LEF, or the Liberty of one corner
source flow/common/checkpoint.tcl
set corner $::env(VIEW_CORNER)
set source $::env(ABSTRACT_SOURCE)
load_checkpoint $source $corner

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers [file join $build psi_lane.lef]
}

# The routed lane has its extracted parasitics. An earlier database, which
# lets the top start before the lane is routed, has only estimates.
set spef [file join $build $source.spef]
proc annotate {spef} {
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# The views have no driving cell on the ports, because write_timing_model
# would add it into every arc.
annotate $spef
set abstract_view 1
set clock_tree_built 1
read_flow_constraints
annotate $spef
write_timing_model [file join $build psi_lane_$corner.lib]

# derates in the views
# Each setup and hold check of the view is moved by the difference between
# the derated and the nominal check, as the lane's own timing finds it from
# the port with no input delay, one data edge at a time. write_timing_model
# leaves out set_timing_derate, and the top derates the view's arcs as cell
# delays but not its checks, which hold the lane's clock tree and input
# paths at nominal delay. On lane-route-10 the fast view's hold check at
# scan_in[2] read 133.1 ps where the lane's derated timing needs 140.8, and
# flat timing of the top read hold up to 10 ps worse than the top's timing
# on the views.
proc check_slacks {} {
    set slacks {}
    set registers [all_registers -data_pins]
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name eq "clk"} {
            continue
        }
        foreach {check delay} {hold min setup max} {
            foreach edge {rise fall} {
                set paths [find_timing_paths -path_delay $delay -${edge}_from $port -to $registers]
                if {[llength $paths]} {
                    dict set slacks $name,$check,$edge [get_property [lindex $paths 0] slack]
                }
            }
        }
    }
    return $slacks
}

foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} {
        set_input_delay 0 -clock core_clk $port
    }
}
set derated [check_slacks]
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set nominal [check_slacks]

# A check in the view that is not scalar stops the stage.
set view [file join $build psi_lane_$corner.lib]
set file [open $view]
set lines [split [read $file] \n]
close $file
set pin ""
set check ""
set moved 0
set largest 0.0
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type\s*:\s*(hold|setup)_rising\s*;} $line -> check]} {
    } elseif {[regexp {timing_type\s*:} $line]} {
        set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
        if {$template ne "scalar"} {
            error "$view: $pin $check $edge constraint is a $template table"
        }
        set pending $edge
    } elseif {$check ne "" && [info exists pending] && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        set key $pin,$check,$pending
        if {![dict exists $derated $key] || ![dict exists $nominal $key]} {
            error "$view: no path to a register for $pin $check $pending"
        }
        set shift [expr {[dict get $nominal $key] - [dict get $derated $key]}]
        set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
        set largest [expr {max($largest, abs($shift))}]
        incr moved
        unset pending
    }
    lappend out $line
}
if {!$moved} {
    error "$view: no setup or hold check found"
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
utl::info FLW 70 [format "%s: %d checks moved by the derates, at most %.1f ps" [file tail $view] $moved $largest]
