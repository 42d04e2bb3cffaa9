# Kit, constraints and checkpoints for the OpenROAD stages of every level

set_thread_count $::env(NUM_CORES)
set build $::env(LEVEL_BUILD)

proc read_cell_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

# Liberty by corner: slow is SS at 0.63 V and 100 C, fast is FF, typical is TT.
proc read_corners {corners} {
    source $::env(LIBERTY_SUPPRESSIONS)
    define_corners {*}$corners
    foreach corner $corners {
        foreach liberty $::env([string toupper $corner]_LIBERTY) {
            read_liberty -corner $corner $liberty
        }
    }
}

# An SDC name that matches nothing stops the stage. Each pattern of a
# get_* command is tried alone, so one good name can't hide a bad one.
proc read_constraints {sdc} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            if {[llength $args] && [lsearch $args -of_objects] < 0} {
                foreach pattern [lindex $args end] {
                    if {![llength [loose_COMMAND {*}[lrange $args 0 end-1] [list $pattern]]]} {
                        error "COMMAND $pattern matches nothing"
                    }
                }
            }
            return [loose_COMMAND {*}$args]
        }]
    }

    set failed [catch {read_sdc $sdc} message]

    foreach command $commands {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

# The flow reads the functional constraints, which hold scan_en at 0 by case
# analysis as functional sign-off does. A port named in FREE_CASE_PORTS is
# freed from its case analysis; both levels name none.
proc read_flow_constraints {} {
    read_constraints $::env(FUNC_SDC)
    foreach port $::env(FREE_CASE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
}

proc load_checkpoint {name {corners {slow fast}}} {
    read_corners $corners
    read_db [file join $::build $name.odb]
    source $::env(RC_SETTINGS)
}

proc save_checkpoint {name} {
    write_db [file join $::build $name.odb]
}
