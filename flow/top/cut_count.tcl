# Nets across vertical cuts through the spine, against the spine's track budget
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CUT_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set track_budget $::env(TRACK_BUDGET)

# spine between the lane rows
set south_top {}
set north_bottom {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] + [$box yMin] < 2 * [$die yCenter]} {
    lappend south_top [$box yMax]
  } else {
    lappend north_bottom [$box yMin]
  }
}
if {![llength $south_top] || ![llength $north_bottom]} {
  error "no lane rows above and below the spine"
}
set south_top [tcl::mathfunc::max {*}$south_top]
set north_bottom [tcl::mathfunc::min {*}$north_bottom]

# cuts at the die's centre and half a pin pitch outside the south pin span
set south_x {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} { lappend south_x [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
}
set south_x [lsort -integer $south_x]
if {[llength $south_x] < 2} {
  error "[llength $south_x] pins on the south edge, no span to cut at"
}
set half_pitch [expr {([lindex $south_x 1] - [lindex $south_x 0]) / 2.0}]
set cuts [list \
  "west end of the pin span" [expr {[lindex $south_x 0] - $half_pitch}] \
  "centre of the die" [expr {[$die xCenter]}] \
  "east end of the pin span" [expr {[lindex $south_x end] + $half_pitch}]]

# A net counts at a cut when it has pins on both sides and one of its pins
# lies in the spine's height, or its pins lie both above and below it.
set crossing [dict create]
foreach {name x} $cuts { dict set crossing $name 0 }
set counted_nets 0

# lines every CUT_SCAN_STEP um across the die, counted the same way
# A net adds one at the first line east of its west end and takes it off
# again at the first line at or east of its east end.
set scan_step 0
if {[info exists ::env(CUT_SCAN_STEP)] && $::env(CUT_SCAN_STEP) ne ""} {
  if {![string is double -strict $::env(CUT_SCAN_STEP)] || $::env(CUT_SCAN_STEP) <= 0} {
    error "CUT_SCAN_STEP '$::env(CUT_SCAN_STEP)' is no positive length in um"
  }
  set scan_step [expr {round($::env(CUT_SCAN_STEP) * $dbu)}]
  set scan_lines [expr {([$die xMax] - [$die xMin]) / $scan_step + 1}]
  set scan_changes [lrepeat [expr {$scan_lines + 1}] 0]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
  }
  if {[llength $boxes] < 2} continue
  set xs [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2} }]
  set low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set in_spine 0
  foreach box $boxes {
    if {[$box yMax] >= $south_top && [$box yMin] <= $north_bottom} { set in_spine 1; break }
  }
  if {!$in_spine && !($low < $south_top && $high > $north_bottom)} continue
  incr counted_nets
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  foreach {name x} $cuts {
    if {$west < $x && $east > $x} { dict incr crossing $name }
  }
  if {$scan_step} {
    set first [expr {($west - [$die xMin]) / $scan_step + 1}]
    set end [expr {($east - [$die xMin] + $scan_step - 1) / $scan_step}]
    if {$first < $end} {
      lset scan_changes $first [expr {[lindex $scan_changes $first] + 1}]
      lset scan_changes $end [expr {[lindex $scan_changes $end] - 1}]
    }
  }
}
if {!$counted_nets} {
  error "no net reaches the spine"
}

if {$scan_step} {
  set count 0
  set peak {0 0}
  for {set line 0} {$line < $scan_lines} {incr line} {
    incr count [lindex $scan_changes $line]
    set x [expr {([$die xMin] + $line * $scan_step) / $dbu}]
    utl::info FLW 61 [format "line at x %.1f um: %d nets" $x $count]
    if {$count > [lindex $peak 1]} { set peak [list $x $count] }
  }
  utl::info FLW 62 [format "most nets across a line: %d at x %.1f um" [lindex $peak 1] [lindex $peak 0]]
}

set over {}
foreach {name x} $cuts {
  set count [dict get $crossing $name]
  utl::info FLW 60 [format "cut at the %s, x %.3f um: %d nets, track budget %d" $name [expr {$x / $dbu}] $count $track_budget]
  if {$count > $track_budget} { lappend over "$name ($count)" }
}
if {[llength $over]} {
  error "nets across the spine over the track budget of $track_budget at the [join $over {, }]"
}
