# psi_top floorplan
source flow/common/checkpoint.tcl

read_cell_views
read_lef $::env(LANE_LEF)
read_corners {slow fast}
read_verilog [file join $build 1_synth.v]
link_design $::env(DESIGN_NAME)
read_flow_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# lanes in index order
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
set lane_count [llength $lanes]
set row_lanes [expr {$lane_count / 2}]
if {$lane_count < 2 || $lane_count % 2} {
  error "expected two equal rows of lanes, found $lane_count"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# placement grid
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# spine height
# The spine is sized for 1,100 wires across any vertical cut, on M4 and M6
# at 70% use. The placed top is held to that budget at its cuts.
set spine_wires 1100
set track_use 0.7
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set m6_pitch [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
set wires_per_um [expr {$track_use * (1.0 / $m4_pitch + 1.0 / $m6_pitch)}]
set spine_height [snap_up [expr {$spine_wires / $wires_per_um}] $row_height]
utl::info FLW 20 [format "spine: %d wires / (%.2f x (1/%.3f + 1/%.3f) = %.2f wires/um) = %.2f um, %.2f um on rows" \
  $spine_wires $track_use $m4_pitch $m6_pitch $wires_per_um [expr {$spine_wires / $wires_per_um}] $spine_height]

# die, 2:1 with the long edge south
# When a row of lanes with 12 um channels is wider than twice the height,
# we widen the die and give the height gained to the spine.
set core_margin [expr {4 * $row_height}]
set max_channel 12.0
set row_fit [expr {2 * $core_margin + $row_lanes * $lane_width + ($row_lanes - 1) * $max_channel}]
set fit_spine [expr {$row_fit / 2 - 2 * $core_margin - 2 * $lane_height}]
if {$fit_spine > $spine_height} {
  set spine_height [snap_up $fit_spine $row_height]
}
set die_height [expr {2 * $core_margin + 2 * $lane_height + $spine_height}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $core_margin}]

# channels of at most 12 um
# Lane positions step by a common multiple of the site width and the M3 and
# M5 pitches, so every lane keeps the same channel and sits on track.
set lane_step_grid [expr {8 * $site_width}]
set free_width [expr {$core_width - $row_lanes * $lane_width}]
set lane_pitch [snap_down [expr {$lane_width + min($max_channel, $free_width / ($row_lanes - 1))}] $lane_step_grid]
set channel [expr {$lane_pitch - $lane_width}]
if {$channel < 2.0} {
  error [format "lanes of %.2f um leave a channel of %.2f um in a die %.2f um wide" $lane_width $channel $die_width]
}
set row_width [expr {($row_lanes - 1) * $lane_pitch + $lane_width}]
set row_start [snap_down [expr {$core_margin + ($core_width - $row_width) / 2}] $lane_step_grid]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(KIT_TRACKS)
utl::info FLW 21 [format "die: %.3f x %.3f um, lanes %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $lane_width $lane_height $channel $spine_height]

# lane rows
# The south row is mirrored about the x axis, so every lane's pin edge faces
# the spine.
set south_y $core_margin
set north_y [expr {$south_y + $lane_height + $spine_height}]
for {set column 0} {$column < $row_lanes} {incr column} {
  set x [expr {$row_start + $column * $lane_pitch}]
  place_macro -macro_name [[lindex $lanes $column] getName] -location [list $x $south_y] -orientation MX
  place_macro -macro_name [[lindex $lanes [expr {$column + $row_lanes}]] getName] -location [list $x $north_y] -orientation R0
}

# rows in the spine only
# The top's own cells all sit in the spine, so we remove the rows in the
# channels and along the die's edges. A 2 um gap is kept to the lanes' pins.
set spine_bottom [expr {($south_y + $lane_height + 2.0) * $dbu}]
set spine_top [expr {($north_y - 2.0) * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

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

# one span centred on the die, SOUTH_PIN_TRACKS M7 tracks a pin
set m7 [$tech findLayer M7]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set die_centre [expr {round($die_width / 2 * $dbu)}]
set south_step $::env(SOUTH_PIN_TRACKS)
set first_track [expr {round(double($die_centre - [lindex $m7_tracks 0]) / $m7_pitch - $south_step * ([llength $south_pins] - 1) / 2.0)}]
set last_track [expr {$first_track + $south_step * ([llength $south_pins] - 1)}]
if {$first_track < 0 || $last_track >= [llength $m7_tracks]} {
  error "[llength $south_pins] south pins at $south_step M7 tracks need tracks $first_track to $last_track"
}
foreach name $south_pins index [lsearch -all $south_pins *] {
  if {[$block findBTerm $name] eq "NULL"} { error "south pin $name is not a port of psi_top" }
  set x [expr {[lindex $m7_tracks [expr {$first_track + $index * $south_step}]] / double($dbu)}]
  place_pin -pin_name $name -layer M7 -location [list $x 0.25] -pin_size [list $m7_width 0.5] -force_to_die_boundary
}
utl::info FLW 22 [format "south pins: %d from x %.3f to %.3f um, %.3f um apart" [llength $south_pins] \
  [expr {[lindex $m7_tracks $first_track] / double($dbu)}] [expr {[lindex $m7_tracks $last_track] / double($dbu)}] \
  [expr {$south_step * $m7_pitch / double($dbu)}]]

# each column's lane chains centred above the column, four M7 tracks apart
# The ports are found by the lane pins they reach: scan_in of the south and
# the north lane, then scan_out of both.
set north_step 4
set north_pin_y [expr {$die_height - 0.25}]
set column_pins {}
for {set column 0} {$column < $row_lanes} {incr column} {
  set column_lanes [list [lindex $lanes $column] [lindex $lanes [expr {$column + $row_lanes}]]]
  set names {}
  foreach direction {in out} {
    foreach lane $column_lanes {
      set ports {}
      foreach iterm [$lane getITerms] {
        if {![regexp "^scan_$direction\\\[(\\d+)\\\]$" [[$iterm getMTerm] getName] -> bit]} continue
        set terms [expr {[$iterm getNet] eq "NULL" ? {} : [[$iterm getNet] getBTerms]}]
        if {[llength $terms] != 1} {
          error "[$lane getName] scan_$direction\[$bit\] reaches [llength $terms] ports"
        }
        lappend ports [list $bit [[lindex $terms 0] getName]]
      }
      if {![llength $ports]} { error "[$lane getName] has no scan_$direction pins" }
      lappend names {*}[lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
    }
  }
  set box [[lindex $column_lanes 0] getBBox]
  set first_track [expr {[lsearch -bisect -integer $m7_tracks [expr {([$box xMin] + [$box xMax]) / 2}]] - $north_step * ([llength $names] - 1) / 2}]
  foreach name $names index [lsearch -all $names *] {
    set x [expr {[lindex $m7_tracks [expr {$first_track + $index * $north_step}]] / double($dbu)}]
    place_pin -pin_name $name -layer M7 -location [list $x $north_pin_y] -pin_size [list $m7_width 0.5] -force_to_die_boundary
  }
  lappend column_pins {*}$names
}

# the rest around the clock, at the die's centre
set north_pins {}
foreach pattern {scan_in* scan_en s_axi_aw* s_axi_w* s_axi_b* rst_n clk ctl_phase s_axi_aresetn s_axi_ar* s_axi_r* scan_out*} {
  foreach term [lsort -dictionary [lmap term [$block getBTerms] { expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]} }]] {
    if {$term ni $north_pins && $term ni $column_pins} { lappend north_pins $term }
  }
}
set signal_ports [lmap term [$block getBTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
if {[llength $north_pins] + [llength $column_pins] + [llength $south_pins] != [llength $signal_ports]} {
  error "[llength $north_pins] north, [llength $column_pins] column and [llength $south_pins] south pins for [llength $signal_ports] ports"
}

set clock_index [lsearch $north_pins clk]
set centre_track [lsearch -bisect -integer $m7_tracks $die_centre]
foreach name $north_pins index [lsearch -all $north_pins *] {
  set x [expr {[lindex $m7_tracks [expr {$centre_track + ($index - $clock_index) * $north_step}]] / double($dbu)}]
  place_pin -pin_name $name -layer M7 -location [list $x $north_pin_y] -pin_size [list $m7_width 0.5] -force_to_die_boundary
}
utl::info FLW 23 "north pins: [llength $column_pins] above the lane columns, [llength $north_pins] around clk"

save_checkpoint 2_1_floorplan
