# Floorplan and scan checks of a placed database and the flow's settings

# targets of the specification, by level
set targets {
    psi_lane {slvt 0.28 utilization 0.56 top_layer M5 supply_layer M5 pin_side south chains 4 chain_limit 1050 pin_keepout 1.0}
    psi_top {slvt 0.28 utilization 0.56 top_layer M7 supply_layer M9 chains 8 chain_limit 1050 channel 12.0}
}

set passed 0
set failed 0
proc verdict {ok what} {
    if {$ok} {
        incr ::passed
        puts "pass: $what"
    } else {
        incr ::failed
        puts "FAIL: $what"
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $targets $design]} {
    error "no targets for $design"
}
set target [dict get $targets $design]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# The flow sizes the core from its setting, which must be the specification's,
# and placement may add repair cells up to 70% before routing suffers.
verdict [expr {abs($::env(CORE_UTILIZATION) - [dict get $target utilization]) < 1e-6}] \
    "core utilization setting $::env(CORE_UTILIZATION) is [dict get $target utilization]"
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
verdict [expr {$utilization >= [dict get $target utilization] - 0.01 && $utilization <= 0.70}] \
    [format "placed utilization %.1f%% between %.0f%% and 70%%" [expr {100 * $utilization}] [expr {100 * [dict get $target utilization]}]]

# SLVT share of the logic cells
set logic 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isBlock]} {
        incr logic
        if {[string match *_SL [$master getName]]} {
            incr fast
        }
    }
}
verdict [expr {$logic > 0 && $fast <= [dict get $target slvt] * $logic}] \
    [format "%.1f%% of %d cells SLVT, at most %.0f%%" [expr {$logic ? 100.0 * $fast / $logic : 0}] $logic [expr {100 * [dict get $target slvt]}]]

# keep-outs
set outside 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            incr outside
        }
    }
}
verdict [expr {$outside == 0}] "$outside cells outside the core"
if {[dict exists $target pin_keepout]} {
    set keepout [um [expr {[$core yMin] - [$die yMin]}]]
    verdict [expr {$keepout >= [dict get $target pin_keepout]}] \
        [format "%.2f um between the pin edge and the rows, at least %.2f" $keepout [dict get $target pin_keepout]]
}

# unit regions, in their order from west to east, each against the next,
# where the flow sets them, and none where it does not
set regions {}
if {!$::env(UNIT_REGIONS)} {
    set count [llength [$block getRegions]]
    verdict [expr {$count == 0}] "$count unit regions, none set"
}
foreach module [expr {$::env(UNIT_REGIONS) ? [split $::env(UNIT_ORDER)] : {}}] {
    set region [$block findRegion $module]
    if {$region eq "NULL"} {
        verdict 0 "region $module exists"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set stray 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            lassign [$inst getLocation] x y
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
                incr stray
            }
        }
    }
    verdict [expr {$stray == 0}] "$module: $stray cells outside its region"
    lappend regions $module $box
}
foreach {west west_box} [lrange $regions 0 end-2] {east east_box} [lrange $regions 2 end] {
    if {$east eq ""} {
        break
    }
    verdict [expr {[$west_box xMax] == [$east_box xMin] && [$west_box yMin] < [$east_box yMax] && [$east_box yMin] < [$west_box yMax]}] \
        "$west abuts $east"
}

# pin sides, layers and order
if {[dict exists $target pin_side]} {
    set pins {}
    set wrong_side 0
    set wrong_layer 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
            incr wrong_side
            continue
        }
        set box [lindex [$bpin getBoxes] 0]
        if {[$box yMin] != [$die yMin]} {
            incr wrong_side
        }
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number [dict get $target top_layer]]} {
            incr wrong_layer
        }
        lappend pins [list [$bterm getName] [$box xMin]]
    }
    verdict [expr {$wrong_side == 0}] "$wrong_side signal pins off the [dict get $target pin_side] edge"
    verdict [expr {$wrong_layer == 0}] "$wrong_layer signal pins above [dict get $target top_layer]"

    set expected {}
    foreach port [split $::env(PIN_ORDER)] {
        set bits {}
        foreach pin $pins {
            if {[regsub {\[.*} [lindex $pin 0] {}] eq $port} {
                lappend bits [lindex $pin 0]
            }
        }
        lappend expected {*}[lsort -dictionary $bits]
    }
    set placed {}
    foreach pin [lsort -integer -index 1 $pins] {
        lappend placed [lindex $pin 0]
    }
    verdict [expr {$placed eq $expected}] "[llength $pins] pins in the data-flow order from west to east"
}

# routing layers
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
verdict [expr {[layer_number $top] <= [layer_number [dict get $target top_layer]]}] \
    "signal layers $::env(SIGNAL_LAYERS) end at or below [dict get $target top_layer]"
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq [list [dict get $target supply_layer]]}] \
        "$net pins are straps on [lsort -unique $layers]"
}

# scan chains
# Each chain is traced from its scan_in port through buffers and inverters to
# the SI pins it reaches, and on from each flip-flop's QN, until it reaches
# its scan_out port.
proc next_loads {net} {
    set loads {}
    set ports {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    return [list $loads $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set chains [dict get $target chains]
set first [expr {[info exists ::env(FIRST_CHAIN)] ? $::env(FIRST_CHAIN) : 0}]
set stitched 0
set lengths {}
for {set chain $first} {$chain < $first + $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "chain $chain has its scan_in port"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {1} {
        lassign [next_loads $net] loads ports
        if {[llength $loads] == 1 && ![llength $ports]} {
            incr length
            set net [[[lindex $loads 0] findITerm QN] getNet]
            if {$net eq "NULL"} {
                break
            }
        } else {
            if {![llength $loads] && [llength $ports] == 1} {
                set end [lindex $ports 0]
            }
            break
        }
        if {$length > $scan_flops} {
            break
        }
    }
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in to scan_out (ends at '$end')"
    verdict [expr {$length <= [dict get $target chain_limit]}] "chain $chain holds $length flip-flops, at most [dict get $target chain_limit]"
    incr stitched $length
    lappend lengths $length
}
verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flip-flops on the $chains chains"
if {[llength $lengths]} {
    verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced ($lengths)"
}

# channels between hardened blocks in a row
if {[dict exists $target channel]} {
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    set widest 0.0
    foreach box $blocks {
        set gap ""
        foreach other $blocks {
            if {[$other xMin] >= [$box xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
                set space [um [expr {[$other xMin] - [$box xMax]}]]
                if {$gap eq "" || $space < $gap} {
                    set gap $space
                }
            }
        }
        if {$gap ne "" && $gap > $widest} {
            set widest $gap
        }
    }
    verdict [expr {[llength $blocks] > 0 && $widest <= [dict get $target channel]}] \
        [format "%d blocks, widest channel %.2f um, at most %.1f" [llength $blocks] $widest [dict get $target channel]]
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
