# Scan replacement and stitching by odb, for every level

# The kit's scan flip-flop of the same drive and flavour as a plain one
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# Each plain flip-flop becomes its scan twin under the same name, with its
# connections, its group and SE on the scan enable. SI stays open until the
# chains are stitched after global placement.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set plain {}
    foreach inst [$block getInsts] {
        if {[scan_twin [$inst getMaster]] ne "NULL"} {
            lappend plain $inst
        }
    }

    foreach inst $plain {
        set twin [scan_twin [$inst getMaster]]
        set name [$inst getName]
        set group [$inst getGroup]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        if {$group ne "NULL"} {
            $group addInst $scan
        }
    }
    utl::info FLW 1 "[llength $plain] flip-flops swapped for scan flip-flops"
}

# Chains by location: the scan flip-flops are cut into one vertical stripe
# per chain with equal counts. A chain climbs the left half of its stripe
# and comes back down the right half, row by row in a snake, so it starts
# and ends on the south side where its ports are.
proc stitch_scan_chains {scan_ins scan_outs} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x [expr {$y / $row_height}]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set chains [llength $scan_ins]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $flops $first $last]
        set middle [expr {[llength $stripe] / 2}]

        set up {}
        foreach flop [lrange $stripe 0 [expr {$middle - 1}]] {
            lassign $flop inst x row
            lappend up [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        set down {}
        foreach flop [lrange $stripe $middle end] {
            lassign $flop inst x row
            lappend down [list $inst [expr {$row % 2 ? $x : -$x}] $row]
        }
        set snake [concat \
            [lsort -integer -index 2 [lsort -integer -index 1 $up]] \
            [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $down]]]

        # Flip-flops behind one clock gate follow each other, in the order
        # their gates first appear along the snake. A link between branches
        # sees the tree's skew, and each such link took hold buffers.
        set rank {}
        set keyed {}
        foreach flop $snake {
            set clock [[[lindex $flop 0] findITerm CLK] getNet]
            if {![dict exists $rank $clock]} {
                dict set rank $clock [dict size $rank]
            }
            lappend keyed [list [dict get $rank $clock] {*}$flop]
        }
        set order {}
        foreach flop [lsort -integer -index 0 $keyed] {
            lappend order [lrange $flop 1 end]
        }

        set previous [[$block findBTerm [lindex $scan_ins $chain]] getNet]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]"]
                $output connect $previous
            }
        }

        set port [$block findBTerm [lindex $scan_outs $chain]]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
        remove_dead_tie $tie_net
        utl::info FLW 2 "chain $chain: [llength $order] flip-flops"
    }
}

# A tie cell whose net no longer reaches anything goes, with its net.
proc remove_dead_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set driver [[lindex $iterms 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    } elseif {![llength $iterms]} {
        odb::dbNet_destroy $net
    }
}
