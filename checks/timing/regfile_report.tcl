# Register file share and read paths into the units, on the lane alone (openroad) or on every lane of the top (sta)
source checks/timing/verdicts.tcl
source checks/timing/flat_design.tcl

set level $::env(REGFILE_LEVEL)
set sdc_files $::env(REGFILE_SDC)
set lane_results $::env(REGFILE_LANE_RESULTS)

# unit instances in the lane
set lane_rtl [open rtl/psi_lane.sv]
set lane_text [read $lane_rtl]
close $lane_rtl
foreach module {psi_regfile psi_fmul psi_fadd} {
    if {![regexp "\\m$module\\s+(\\w+)\\s*\\(" $lane_text -> instance($module)]} {
        verdict instances 0 "no $module instance in rtl/psi_lane.sv"
        finish
    }
}
set regfile $instance(psi_regfile)
set units [list $instance(psi_fmul) $instance(psi_fadd)]

# exceptions named by the SDC
# The mode that is timed is read with its exceptions recorded on the way.
# The other modes are read for their exceptions alone, with every command
# that would change the constraints stubbed out, so that what their
# exceptions name is found in the same design.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set exceptions {}

proc named_objects {list} {
    set named {}
    foreach item [concat {*}$list] {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
            if {$type eq "Clock"} {
                lappend named [list Clock [get_name $item]]
            } else {
                lappend named [list $type [get_full_name $item]]
            }
            continue
        }
        foreach type {Clock Pin Port Instance Net} command {get_clocks get_pins get_ports get_cells get_nets} {
            foreach object [$command -quiet $item] {
                lappend named [list $type [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]]
            }
        }
    }
    return $named
}

proc record_exception {sdc command arguments} {
    set named {}
    set take 0
    foreach argument $arguments {
        if {$take} {
            lappend named {*}[named_objects $argument]
        }
        set take [regexp {^-(rise_|fall_)?(from|to|through)$} $argument]
    }
    lappend ::exceptions [list [file tail $sdc] $command $named]
}

# The wrapped command is called with a plain list, since sta reads the
# calling frames' text as lists to name the SDC line in its messages.
proc read_modes {sdc_files} {
    set timed [lindex $sdc_files 0]
    foreach command $::exception_commands {
        rename ::$command ::timed_$command
        proc ::$command {args} [string map [list COMMAND $command SDC $timed] {
            record_exception SDC COMMAND $args
            return [uplevel 1 [linsert $args 0 ::timed_COMMAND]]
        }]
    }
    set failed [catch {read_sdc $timed} message]
    foreach command $::exception_commands {
        rename ::$command {}
        rename ::timed_$command ::$command
    }
    if {$failed} {
        verdict sdc 0 "$timed: $message"
        return 0
    }

    foreach sdc [lrange $sdc_files 1 end] {
        set stubbed {}
        foreach pattern {::set_* ::create_* ::unset_* ::remove_* ::reset_* ::group_path} {
            foreach command [info commands $pattern] {
                rename $command ::stubbed_[string range $command 2 end]
                lappend stubbed $command
                if {[string range $command 2 end] in $::exception_commands} {
                    proc $command {args} [string map [list COMMAND [string range $command 2 end] SDC $sdc] {
                        record_exception SDC COMMAND $args
                    }]
                } else {
                    proc $command {args} {}
                }
            }
        }
        set failed [catch {read_sdc $sdc} message]
        foreach command $stubbed {
            rename $command {}
            rename ::stubbed_[string range $command 2 end] $command
        }
        if {$failed} {
            verdict sdc 0 "$sdc, read for its exceptions: $message"
            return 0
        }
    }
    figure exceptions_in_sdc [llength $::exceptions]
    verdict sdc 1 "[llength $::exceptions] exceptions in [join [lmap sdc $sdc_files {file tail $sdc}] {, }], [file tail $timed] timed"
    return 1
}

# register file read paths of one lane
# Sources are the file's entry registers and sinks every register of a unit,
# as for the lane alone, under the lane's instance name. An exception counts
# against the read paths when any pin, cell, net or clock it names lies on
# one of them, whether or not the rest of it matches, so the count can only
# err high. The read paths' pins are those reached from the entries' outputs
# that also reach a unit register's inputs. Path objects last only until the
# next search, so each is read at once.
proc has_prefix {prefix name} {
    return [string equal -length [string length $prefix] $prefix $name]
}

proc read_paths {lane registers} {
    set prefix [expr {$lane eq "" ? "" : "$lane/"}]
    set sources [dict get $registers $prefix$::regfile/]
    set row [dict create sources [llength $sources]]
    set sinks {}
    foreach unit $::units {
        set unit_sinks [dict get $registers $prefix$unit/]
        lappend sinks {*}$unit_sinks
        dict set row $unit ""
        if {![llength $sources] || ![llength $unit_sinks]} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay max -from $sources -to $unit_sinks -sort_by_slack] 0]
        if {$path eq "" || abs([get_property $path slack]) > 1e6} {
            continue
        }
        dict set row $unit [list [get_property $path slack] \
            [get_property $path startpoint] [get_property $path endpoint]]
    }
    if {![llength $sources] || ![llength $sinks]} {
        dict set row exceptions ""
        return $row
    }

    set on_path {}
    set outputs [get_pins -of_objects $sources -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -flat] {
        dict set reached [get_full_name $pin] 1
    }
    foreach pin [get_fanin -to [get_pins -of_objects $sinks -filter "direction == input"] -flat] {
        if {[dict exists $reached [get_full_name $pin]]} {
            lappend on_path $pin
        }
    }
    set end_pins [get_pins -of_objects [concat $sources $sinks]]
    set names {}
    foreach pin [concat $on_path $end_pins] {
        dict set names Pin [get_full_name $pin] 1
        dict set names Instance [get_full_name [$pin instance]] 1
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set names Net [get_full_name $net] 1
        }
    }
    foreach pin $end_pins {
        foreach clock [get_property $pin clocks] {
            dict set names Clock [get_name $clock] 1
        }
    }
    set touching {}
    foreach exception $::exceptions {
        lassign $exception sdc command named
        foreach object $named {
            lassign $object type name
            if {[dict exists $names $type $name]} {
                lappend touching "$sdc: $command names [string tolower $type] $name"
                break
            }
        }
    }
    dict set row pins [llength $on_path]
    dict set row exceptions $touching
    return $row
}

# registers under each lane's file and units, in one pass
proc registers_by_unit {lanes} {
    set registers {}
    foreach lane $lanes {
        set prefix [expr {$lane eq "" ? "" : "$lane/"}]
        foreach unit [concat $::regfile $::units] {
            dict set registers $prefix$unit/ {}
        }
    }
    foreach cell [all_registers -cells] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set name [get_full_name $cell]
        set start 0
        while {[set slash [string first / $name $start]] >= 0} {
            set key [string range $name 0 $slash]
            if {[dict exists $registers $key]} {
                dict lappend registers $key $cell
                break
            }
            set start [expr {$slash + 1}]
        }
    }
    return $registers
}

# The row's text for the log and the table. A missing path gives "none".
proc row_fields {row} {
    set fields {}
    foreach unit $::units {
        if {[dict get $row $unit] eq ""} {
            lappend fields none none none
        } else {
            lassign [dict get $row $unit] slack start end
            lappend fields [format %.1f $slack] [get_full_name $start] [get_full_name $end]
        }
    }
    lappend fields [expr {[dict get $row exceptions] eq "" && ![dict exists $row pins] ? "none" : [llength [dict get $row exceptions]]}]
    return $fields
}

proc row_passes {row} {
    foreach unit $::units {
        if {[dict get $row $unit] eq "" || [lindex [dict get $row $unit] 0] < 0} {
            return 0
        }
    }
    return [expr {[dict exists $row pins] && ![llength [dict get $row exceptions]]}]
}

set columns [list instance regfile_share_pct]
foreach unit $units {
    lappend columns ${unit}_slack_ps ${unit}_start ${unit}_end
}
lappend columns exceptions

proc print_table {rows} {
    set widths {}
    foreach column $::columns {
        lappend widths [string length $column]
    }
    foreach row [concat [list $::columns] $rows] {
        set index 0
        foreach field $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
            incr index
        }
    }
    foreach row [concat [list $::columns] $rows] {
        set line {}
        foreach field $row width $widths {
            lappend line [format %-*s $width $field]
        }
        puts [string trimright [join $line "  "]]
    }
}

if {$level eq "lane"} {
    # lane alone: the share, its own SDC's exceptions and its read paths
    source flow/common/checkpoint.tcl
    set database $::env(CHECK_DB)
    set spef [file rootname $database].spef
    foreach file [list $database $spef] {
        if {![file exists $file]} {
            verdict inputs 0 "$file does not exist"
            finish
        }
    }
    read_corners {slow}
    read_db $database
    source $::env(RC_SETTINGS)

    # register file's share of the cell area, counted as in make lane-targets
    # Taps, fill and decap are physical only, and the clock tree's buffers
    # are not under the file's name.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set regfile_area 0.0
    set regfile_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[has_prefix $regfile/ [$inst getName]]} {
            incr regfile_cells
            set regfile_area [expr {$regfile_area + $area}]
        }
    }
    if {$regfile_cells == 0} {
        verdict regfile_share 0 "no cells under $regfile in $database"
        finish
    }
    set share [format %.2f [expr {100.0 * $regfile_area / $cell_area}]]
    figure regfile_area_share_pct $share
    verdict regfile_share 1 [format "%s: %d cells, %.1f of %.1f um2, %s%%" $regfile $regfile_cells $regfile_area $cell_area $share]

    read_spef $spef
    require_annotation
    set clock_tree_built 1
    if {![read_modes $sdc_files]} {
        finish
    }
    set_propagated_clock [all_clocks]

    set row [read_paths "" [registers_by_unit {""}]]
    set fields [row_fields $row]
    foreach unit $units {
        if {[dict get $row $unit] ne ""} {
            figure regfile_to_${unit}_slack_ps [format %.1f [lindex [dict get $row $unit] 0]]
        }
    }
    print_table [list [concat psi_lane $share $fields]]
    foreach exception [dict get $row exceptions] {
        puts "exception on a read path: $exception"
    }
    verdict read_paths [expr {[lindex $fields end] eq "0"}] \
        "lane alone at SS, func: [dict get $row sources] entry registers, [dict get $row pins] pins on read paths, [lindex $fields end] exceptions of the lane's SDC on them"

    # results for the flat session
    set file [open $lane_results w]
    puts $file "database $database"
    puts $file "regfile $regfile"
    puts $file "regfile_cells $regfile_cells"
    puts $file [format "regfile_area_um2 %.1f" $regfile_area]
    puts $file [format "cell_area_um2 %.1f" $cell_area]
    puts $file "share_pct $share"
    puts $file "exceptions [lindex $fields end]"
    foreach exception [dict get $row exceptions] {
        puts $file "exception $exception"
    }
    close $file
    finish
}

# every lane instance of the top, timed flat
foreach file [concat $::env(FLAT_LIBERTY) $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) \
        $lane_results $::env(LANE_STAMP) $::env(TOP_STAMP)] {
    if {![file exists $file]} {
        verdict inputs 0 "$file does not exist"
        finish
    }
}

# lane figures from the lane's own session
set file [open $lane_results]
set results_text [read $file]
close $file
foreach key {database regfile share_pct exceptions} {
    if {![regexp -line "^$key (\\S+)$" $results_text -> lane_figure($key)]} {
        verdict lane_results 0 "$lane_results gives no $key"
        finish
    }
}
set lane_exceptions {}
foreach {line exception} [regexp -all -inline -line {^exception (.*)$} $results_text] {
    lappend lane_exceptions $exception
}
if {$lane_figure(regfile) ne $regfile || ![string is double -strict $lane_figure(share_pct)]
        || ![string is integer -strict $lane_figure(exceptions)] || [llength $lane_exceptions] != $lane_figure(exceptions)} {
    verdict lane_results 0 "$lane_results could not be read"
    finish
}
verdict lane_results 1 "share $lane_figure(share_pct)%, $lane_figure(exceptions) exceptions of the lane's SDC on its read paths, from $lane_figure(database)"
puts "note: the share is the lane's own, from its routed database $lane_figure(database). The lane is one hardened block, so the share is the same in every instance."

# runs
foreach stamp {LANE_STAMP TOP_STAMP} {
    set file [open $::env($stamp)]
    set run($stamp) [string trim [read $file]]
    close $file
    if {![regexp {^[0-9a-f]{64}$} $run($stamp)]} {
        verdict runs 0 "$::env($stamp) holds no stage hash"
        finish
    }
}
puts "note: lane run $run(LANE_STAMP), top run $run(TOP_STAMP) (6_final stamps)"

sta::set_thread_count $::env(NUM_CORES)
set started [clock seconds]
proc elapsed {step} {
    puts "note: $step after [expr {[clock seconds] - $::started}] s"
}

# libraries, netlists and parasitics, as flat timing reads them
set lanes [read_flat_design]
elapsed "parasitics"

set clock_tree_built 1
if {![read_modes $sdc_files]} {
    finish
}
set_propagated_clock [all_clocks]
elapsed "constraints"

# instances gen_lane[0] to gen_lane[LANES - 1]
set package [open rtl/psi_pkg.sv]
set found [regexp {localparam\s+int\s+LANES\s*=\s*(\d+)\s*;} [read $package] -> lane_count]
close $package
if {!$found} {
    verdict instances 0 "no LANES in rtl/psi_pkg.sv"
    finish
}
set by_index {}
set stray {}
foreach lane $lanes {
    set name [get_full_name $lane]
    if {[regexp {^gen_lane\[(\d+)\]([./]|$)} $name -> index] && $index < $lane_count && ![dict exists $by_index $index]} {
        dict set by_index $index $name
    } else {
        lappend stray $name
    }
}
set missing {}
for {set index 0} {$index < $lane_count} {incr index} {
    if {![dict exists $by_index $index]} {
        lappend missing gen_lane\[$index\]
    }
}
figure lane_instances [dict size $by_index]
verdict instances [expr {![llength $missing] && ![llength $stray]}] \
    "[dict size $by_index] of $lane_count psi_lane instances gen_lane\[0\] to gen_lane\[[expr {$lane_count - 1}]\], missing: [join $missing {, }], others: [join $stray {, }]"

# one row an instance
set registers [registers_by_unit [dict values $by_index]]
elapsed "registers"
set rows {}
set worst {}
set exception_count 0
for {set index 0} {$index < $lane_count} {incr index} {
    set label gen_lane\[$index\]
    if {![dict exists $by_index $index]} {
        lappend rows [concat $label $lane_figure(share_pct) [lrepeat [expr {3 * [llength $units]}] none] none]
        continue
    }
    set row [read_paths [dict get $by_index $index] $registers]
    dict set row exceptions [concat $lane_exceptions [dict get $row exceptions]]
    set fields [row_fields $row]
    lappend rows [concat $label $lane_figure(share_pct) $fields]
    foreach unit $units {
        if {[dict get $row $unit] ne ""} {
            lassign [dict get $row $unit] slack start end
            if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
                dict set worst $unit [list $slack $start $end]
            }
        }
    }
    foreach exception [dict get $row exceptions] {
        puts "exception on a read path of $label: $exception"
    }
    if {[string is integer [lindex $fields end]]} {
        incr exception_count [lindex $fields end]
    }
    verdict $label [row_passes $row] [format "%s ps into %s, %s ps into %s, %s exceptions, %d pins on read paths" \
        [lindex $fields 0] [lindex $units 0] [lindex $fields 3] [lindex $units 1] [lindex $fields end] \
        [expr {[dict exists $row pins] ? [dict get $row pins] : 0}]]
}
elapsed "read paths"

print_table $rows
figure regfile_exceptions $exception_count
foreach unit $units {
    if {[dict exists $worst $unit]} {
        lassign [dict get $worst $unit] slack start end
        figure regfile_to_${unit}_slack_ps [format %.1f $slack]
        report_checks -path_delay max -from $start -to $end -fields {slew cap fanout} -digits 1
    }
}

set file [open $::env(REGFILE_TABLE) w]
puts $file [join [concat $columns lane_run top_run] \t]
foreach row $rows {
    puts $file [join [concat $row $run(LANE_STAMP) $run(TOP_STAMP)] \t]
}
close $file
puts "note: table written to $::env(REGFILE_TABLE)"

finish
