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

# Scan enable tree by location
# Repair buffers a net for slew along its route, which gave scan_en a chain
# of 16 buffers of about 30 loads each in the lane and of about 40 at the
# top. This proc builds a tree instead, before repair: the net's loads are
# cut into groups of at most max_fanout by halving the longer side of their
# bounding box, with equal counts, and each group gets a buffer at its
# centre. The buffers are grouped the same way, level by level, until the
# net drives at most max_fanout loads. The first level's buffers drive the
# flip-flops and gates of a small area and take the first cell of masters,
# the levels above drive longer wires and take the second. Detailed
# placement legalizes the buffers, and repair then sees only short nets of
# few loads.
proc fanout_groups {items max_fanout} {
    if {[llength $items] <= $max_fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
        [fanout_groups [lrange $sorted $half end] $max_fanout]]
}

proc build_fanout_tree {net masters max_fanout prefix} {
    set block [ord::get_db_block]
    foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 85 "no cell $master_name for the tree of [$net getName]"
        }
        lappend tree_masters $master
    }

    # loads as {iterm x y}; the driver stays on the net
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend items [list $iterm $x $y]
        }
    }
    set loads [llength $items]

    set level 0
    set buffers 0
    while {[llength $items] > $max_fanout} {
        incr level
        set master [lindex $tree_masters [expr {$level == 1 ? 0 : 1}]]
        set next {}
        foreach group [fanout_groups $items $max_fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            # A net named as an instance makes sta read the SPEF's nodes of
            # that net as pins of the instance, so the two names differ.
            incr buffers
            set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$buffers]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${prefix}_net_${level}_$buffers]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm Y] connect $output
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
        }
        set items $next
    }
    utl::info FLW 86 "[$net getName]: $loads loads under a tree of $buffers buffers ($masters) in $level levels, at most $max_fanout loads each"
}

# The net that a port's loads are on: past its port buffer where it has one
proc port_load_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return $net
}
