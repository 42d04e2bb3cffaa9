# Figure and verdict lines for the timing checks, in openroad and sta

set ::passed 0
set ::failed 0

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc verdict {name ok message} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $message"
    } else {
        incr ::failed
        puts "FAIL $name: $message"
    }
}

# A run that judged nothing fails as well.
proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# Every net with a load must carry parasitics from the SPEF just read. A
# driver whose net reaches no other pin (an unused input bit, a read select
# that no port uses) has no wire and is only counted.
proc require_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]

    set section ""
    set drivers {}
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set section partial
        } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
            lappend drivers [string trim $line]
        }
    }
    if {![info exists unannotated] || ![info exists partial] || [llength $drivers] != $unannotated} {
        verdict annotation 0 "report_parasitic_annotation could not be read"
        puts $report
        return
    }

    # A name that can't be found again counts as loaded.
    set loaded {}
    foreach name $drivers {
        if {[string first / $name] >= 0} {
            set driver [get_pins -quiet $name]
            set own 1
        } else {
            set driver [get_ports -quiet $name]
            set own 0
        }
        if {![llength $driver]} {
            lappend loaded $name
            continue
        }
        if {$own} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > $own} {
            lappend loaded $name
        }
    }
    set missing [expr {[llength $loaded] + $partial}]
    figure unannotated_loaded_drivers $missing
    verdict annotation [expr {$missing == 0}] \
        "$missing loaded drivers without full parasitics ($partial partially annotated), [expr {$unannotated - [llength $loaded]}] unloaded ones left out: [lrange $loaded 0 4]"
}
