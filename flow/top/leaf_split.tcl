# Wide clock leaves split by location, for the top's tree

# A leaf whose registers spread over more than span um is split along x at
# every gap wider than gap um. Each group but the one nearest the buffer gets
# a buffer of its own, driven from the leaf buffer's input so that it sits at
# the same level of the tree. Lane clock pins, clock gates and the tree
# builder's dummy loads stay on the leaf buffer. The tree builder clusters
# registers by load, and some leaves at the top took registers beside
# different lanes, up to 140 um apart (top-probe-1 in "Top clock tree and
# routing").
proc split_wide_leaves {span gap master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set leaves 0
  set split 0
  set added 0
  foreach buffer [$block getInsts] {
    set output [$buffer findITerm Y]
    set input [$buffer findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"
        || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      set sink_master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![$sink_master isSequential]
          || [string match ICG* [$sink_master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set box [$iterm getBBox]
      lappend sinks [list [$box xCenter] [$box yCenter] $iterm]
    }
    if {[llength $sinks] < 2} {
      continue
    }
    incr leaves
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$spread <= $span} {
      continue
    }

    # groups along x at the gaps
    set groups {}
    set group {}
    set previous ""
    foreach sink [lsort -integer -index 0 $sinks] {
      if {$previous ne "" && ([lindex $sink 0] - $previous) > $gap * $dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
      set previous [lindex $sink 0]
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      utl::warn FLW 45 [format "%s: %d registers over %.1f um with no gap over %s um" \
        [$buffer getName] [llength $sinks] $spread $gap]
      continue
    }

    # The group nearest the buffer stays.
    set box [$output getBBox]
    set nearest ""
    set centres {}
    foreach group $groups index [lsearch -all $groups *] {
      set x [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      lappend centres [list $x $y]
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    foreach group $groups index [lsearch -all $groups *] {
      if {$index == $nearest} {
        continue
      }
      lassign [lindex $centres $index] x y
      set name "[$buffer getName]_split$index"
      set sibling [odb::dbInst_create $block $master $name]
      $sibling setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
      $sibling setPlacementStatus PLACED
      [$sibling findITerm A] connect [$input getNet]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$sibling findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    incr split
    utl::info FLW 43 [format "%s: %d registers over %.1f um in %d groups" \
      [$buffer getName] [llength $sinks] $spread [llength $groups]]
  }
  utl::info FLW 44 "$leaves register leaves, $split wider than $span um split, $added buffers added"
}
