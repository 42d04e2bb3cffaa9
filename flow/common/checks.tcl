# Checks that stop a stage, for every level

# Every endpoint is clocked and budgeted, every register has a clock and no
# combinational loop is left.
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked timing"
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
