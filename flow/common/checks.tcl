# Checks that stop a stage, for every level

# Every endpoint is clocked and budgeted, every register has a clock and no
# combinational loop is left.
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked timing"
    }
}

# No net but a port's own carries the port's name, since the Verilog writer
# would give the port a second driver through it.
proc check_port_names {} {
    set block [ord::get_db_block]
    set taken {}
    foreach port [$block getBTerms] {
        set net [$block findNet [$port getName]]
        if {$net ne "NULL" && $net ne [$port getNet]} {
            lappend taken [$port getName]
        }
    }
    if {[llength $taken]} {
        error "[llength $taken] nets carry a port's name without the port: [join $taken {, }]"
    }
}

# Every power and ground pin of every instance is on a supply net, and the
# grid is whole. Cells touch the rails only once they are legal, so before
# that the grid is checked alone.
proc check_supplies {legal} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$net isSpecial]} {
                    lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins open, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# One tie cell for each constant input. repair_tie_fanout takes the pin as
# library/cell/port and does nothing with a name it does not find, so the
# cells are counted before and after.
proc split_tie_cells {} {
    foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
        set lib_pin [lindex [get_lib_pins */$tie] 0]
        if {$lib_pin eq ""} {
            error "no library pin $tie"
        }
        set library [get_name [get_property [get_property $lib_pin lib_cell] library]]
        set master [lindex [split $tie /] 0]
        set loads 0
        foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
            incr loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]]
        }
        repair_tie_fanout -separation 1 $library/$tie
        set after [llength [get_cells -quiet -filter "ref_name == $master" *]]
        if {$after < $loads} {
            error "$master: $after tie cells for $loads constant inputs"
        }
        utl::info FLW 50 "$master: $after tie cells for $loads constant inputs"
    }
}
