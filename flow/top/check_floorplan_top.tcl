# Floorplan checks of a psi_top database
set failures 0
proc judge {passed message} {
  global failures
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# die
judge [expr {[$die dx] == 2 * [$die dy]}] [format "die %.3f x %.3f um is 2:1, long edge south" $die_width $die_height]

# lanes
set south_row {}
set north_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$box yMax] <= [$die dy] / 2} { lappend south_row $entry } else { lappend north_row $entry }
}
judge [expr {[llength $south_row] > 0 && [llength $south_row] == [llength $north_row]}] \
  "two equal rows of lanes ([llength $south_row] south, [llength $north_row] north)"
foreach entry $south_row {
  lassign $entry x0 x1 y0 y1 name orient status
  judge [expr {$orient eq "MX" && $status in {FIRM LOCKED COVER}}] "$name in the south row is mirrored (MX) and fixed ($orient, $status)"
}
foreach entry $north_row {
  lassign $entry x0 x1 y0 y1 name orient status
  judge [expr {$orient eq "R0" && $status in {FIRM LOCKED COVER}}] "$name in the north row is upright (R0) and fixed ($orient, $status)"
}

# channels
set widest_channel 0.0
foreach row [list $south_row $north_row] {
  set row [lsort -integer -index 0 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set channel [expr {([lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]) / $dbu}]
    set widest_channel [expr {max($widest_channel, $channel)}]
    judge [expr {$channel > 0 && $channel <= 12.0}] \
      [format "channel %s to %s is %.3f um" [lindex $row [expr {$i - 1}] 4] [lindex $row $i 4] $channel]
  }
}

puts [format "FIGURE widest_channel_um %.3f" $widest_channel]

# spine height against the M4 and M6 track budget
set spine_wires 1100
set track_use 0.7
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / $dbu}]
set m6_pitch [expr {[[$tech findLayer M6] getPitch] / $dbu}]
set spine_budget [expr {$spine_wires / ($track_use * (1.0 / $m4_pitch + 1.0 / $m6_pitch))}]
set south_top [tcl::mathfunc::max {*}[lmap entry $south_row { lindex $entry 3 }]]
set north_bottom [tcl::mathfunc::min {*}[lmap entry $north_row { lindex $entry 2 }]]
set spine_height [expr {($north_bottom - $south_top) / $dbu}]
judge [expr {$spine_height >= $spine_budget && $spine_height <= $spine_budget + 5.0}] \
  [format "spine %.3f um against a budget of %.2f um for %d wires" $spine_height $spine_budget $spine_wires]

# top cells in the spine
set outside 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr cells
  set box [$inst getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} { incr outside }
}
judge [expr {$outside == 0}] "$outside of $cells placed top cells lie outside the spine"

# SLVT share of the top's own cells, taps, fill and decap left out
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr logic
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
puts [format "FIGURE top_slvt_share_pct %.2f" $slvt_share]
judge [expr {$logic > 0 && $slvt_share <= 28.0}] [format "%d of %d top cells SLVT (%.1f%%), at most 28%%" $slvt $logic $slvt_share]

# south pins in traversal's order
set south_pins {}
set order_file [open $::env(SOUTH_PIN_ORDER)]
foreach line [split [read $order_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend south_pins "$bus\[$bit\]" }
  } else {
    lappend south_pins $line
  }
}
close $order_file
judge [expr {[llength $south_pins] == 854}] "the south order lists [llength $south_pins] pins"

proc pin_shape {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  return {}
}

set misplaced {}
set last_x -1
set disorder {}
set south_x {}
foreach name $south_pins {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { lappend misplaced "$name (no port)"; continue }
  lassign [pin_shape $term] layer x0 y0 x1 y1
  if {$layer ne "M7" || $y0 != [$die yMin]} { lappend misplaced "$name ($layer at y $y0)" }
  if {$x0 <= $last_x} { lappend disorder $name }
  set last_x $x0
  lappend south_x [expr {($x0 + $x1) / 2}]
}
judge [expr {[llength $misplaced] == 0}] "south pins on M7 at the south edge; misplaced: [lrange $misplaced 0 4]"
judge [expr {[llength $disorder] == 0}] "south pins run west to east in list order; out of order: [lrange $disorder 0 4]"

# south span, SOUTH_PIN_TRACKS M7 tracks a pin and at least three, centred on the die
set south_tracks $::env(SOUTH_PIN_TRACKS)
judge [expr {$south_tracks >= 3}] "south pins at $south_tracks M7 tracks' pitch, at least three"
set m7_pitch [[$tech findLayer M7] getPitch]
set off_pitch {}
for {set i 1} {$i < [llength $south_x]} {incr i} {
  if {[lindex $south_x $i] - [lindex $south_x $i-1] != $south_tracks * $m7_pitch} { lappend off_pitch [lindex $south_pins $i] }
}
judge [expr {[llength $south_x] == [llength $south_pins] && [llength $off_pitch] == 0}] \
  [format "south pins %.3f um apart, %d M7 tracks; off that pitch: %s" [expr {$south_tracks * $m7_pitch / $dbu}] $south_tracks [lrange $off_pitch 0 4]]
set span_west [expr {[llength $south_x] ? [lindex $south_x 0] : 0}]
set span_east [expr {[llength $south_x] ? [lindex $south_x end] : 0}]
set span_centre [expr {($span_west + $span_east) / 2.0}]
judge [expr {[llength $south_x] && abs($span_centre - [$die xCenter]) <= $m7_pitch}] \
  [format "south span from %.3f to %.3f um, its centre %.3f um from the die's" [expr {$span_west / $dbu}] \
  [expr {$span_east / $dbu}] [expr {($span_centre - [$die xCenter]) / $dbu}]]

# north pins
set misplaced {}
set signal_ports 0
set north_x {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_ports
  if {[$term getName] in $south_pins} continue
  lassign [pin_shape $term] layer x0 y0 x1 y1
  if {$layer ne "M7" || $y1 != [$die yMax]} { lappend misplaced "[$term getName] ($layer at y $y1)" }
  if {$layer ne ""} { dict set north_x [$term getName] [expr {($x0 + $x1) / 2}] }
}
judge [expr {[llength $misplaced] == 0}] "[expr {$signal_ports - [llength $south_pins]}] other pins on M7 at the north edge; misplaced: [lrange $misplaced 0 4]"
set crowded {}
set sorted [lsort -integer -stride 2 -index 1 $north_x]
foreach {west west_x} [lrange $sorted 0 end-2] {east east_x} [lrange $sorted 2 end] {
  if {$east_x - $west_x < 4 * $m7_pitch} { lappend crowded "$west $east" }
}
judge [expr {[llength $crowded] == 0}] "north pins at least four M7 tracks apart; closer: [lrange $crowded 0 2]"

# lane chains and their ports
# Ports are traced to the lanes through the buffers that repair puts in.
proc reached {net} {
  set lane_pins {}
  set ports {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend ports {*}[lmap term [$net getBTerms] { $term getName }]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend lane_pins $iterm
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
        }
      }
    }
  }
  return [list $lane_pins $ports]
}
set lane_port {}
set chain_ports {}
foreach term [$block getBTerms] {
  if {![string match {scan_in\[*} [$term getName]]} continue
  foreach iterm [lindex [reached [$term getNet]] 0] {
    dict set lane_port [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$term getName]
    lappend chain_ports [$term getName]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {scan_out\[*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach port [lsearch -all -inline [lindex [reached [$iterm getNet]] 1] {scan_out\[*}] {
      dict set lane_port [$inst getName] [[$iterm getMTerm] getName] $port
      lappend chain_ports $port
    }
  }
}
set top_chains 8
foreach direction {in out} {
  set own [lmap term [$block getBTerms] { expr {[string match "scan_$direction\\\[*" [$term getName]] && [$term getName] ni $chain_ports ? 1 : [continue]} }]
  set lane_chains [llength [lsearch -all $chain_ports "scan_$direction\\\[*"]]
  judge [expr {[llength $own] == $top_chains}] "[llength $own] scan_$direction ports for the top's own chains, $top_chains wanted, and $lane_chains for the lanes"
}

# each column's chain pins centred above it, four M7 tracks apart: scan_in
# of the south lane and the north lane, then scan_out of both
foreach entry [lsort -integer -index 0 $south_row] {
  lassign $entry x0 x1 y0 y1 south_lane
  set north_lane [lindex [lsearch -inline -integer -index 0 $north_row $x0] 4]
  set names {}
  foreach direction {in out} {
    foreach lane [list $south_lane $north_lane] {
      set pins [expr {[dict exists $lane_port $lane] ? [dict get $lane_port $lane] : {}}]
      foreach pin [lsort -dictionary [lsearch -all -inline [dict keys $pins] "scan_$direction\\\[*"]] {
        lappend names [dict get $pins $pin]
      }
    }
  }
  set xs [lmap name $names { expr {[dict exists $north_x $name] ? [dict get $north_x $name] : [continue]} }]
  set steps [lmap west [lrange $xs 0 end-1] east [lrange $xs 1 end] { expr {$east - $west} }]
  set centre [expr {[llength $xs] ? ([lindex $xs 0] + [lindex $xs end]) / 2.0 : 0}]
  judge [expr {$north_lane ne "" && [llength $names] >= 4 && [llength $xs] == [llength $names]
      && [lsort -unique $steps] eq [expr {4 * $m7_pitch}] && abs($centre - ($x0 + $x1) / 2.0) <= $m7_pitch}] \
    [format "%d chain pins of %s and %s in order, four M7 tracks apart, centred %.3f um from their column's centre" \
      [llength $names] $south_lane $north_lane [expr {($centre - ($x0 + $x1) / 2.0) / $dbu}]]
}

# the other north pins in one run around clk at the die's centre
set middle [lmap {name x} $sorted { expr {$name in $chain_ports ? [continue] : $x} }]
set steps [lmap west [lrange $middle 0 end-1] east [lrange $middle 1 end] { expr {$east - $west} }]
judge [expr {[llength $middle] > 1 && [lsort -unique $steps] eq [expr {4 * $m7_pitch}]}] \
  "[llength $middle] other north pins in one run four M7 tracks apart"
set clock_x [expr {[dict exists $north_x clk] ? [dict get $north_x clk] : -1e9}]
judge [expr {abs($clock_x - [$die xCenter]) <= $m7_pitch}] [format "clk %.3f um from the die's centre" [expr {($clock_x - [$die xCenter]) / $dbu}]]

# layers
# Lanes keep to M1 to M5, top signals to M1 to M7, and M8 and M9 carry
# only supply straps.
set lane_layers {}
foreach master [lsort -unique [lmap entry [concat $south_row $north_row] { [$block findInst [lindex $entry 4]] getMaster }]] {
  foreach term [$master getMTerms] { foreach pin [$term getMPins] { foreach box [$pin getGeometry] { lappend lane_layers [[$box getTechLayer] getName] } } }
  foreach box [$master getObstructions] { lappend lane_layers [[$box getTechLayer] getName] }
}
set lane_layers [lsort -unique [lmap layer $lane_layers { expr {[[$tech findLayer $layer] getType] eq "ROUTING" ? $layer : [continue]} }]]
judge [expr {[llength [lmap layer $lane_layers { expr {$layer in {M1 M2 M3 M4 M5} ? [continue] : $layer} }]] == 0}] "lane views use $lane_layers"

set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  if {"M8" in $layers || "M9" in $layers} { incr high_signal }
}
judge [expr {$high_signal == 0}] "$high_signal signal nets routed on M8 or M9"

set supply_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] { foreach box [$swire getWires] { if {![$box isVia]} { lappend supply_layers [[$box getTechLayer] getName] } } }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply straps on $supply_layers"

puts "$failures failures"
exit [expr {$failures > 0}]
