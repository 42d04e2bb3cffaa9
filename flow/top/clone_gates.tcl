# Clock gates cloned by location, for the top's clock tree

# Each gate whose registers spread wider than GATE_CLONE_SPAN um is split into
# copies, one for each equal slice of that width, placed at the middle of its
# registers. A copy shares the gate's clock, enable and test-enable nets, so
# each register sees the same gating function, and the tree builder gives
# each copy a tree of its own no wider than the slice.
# Synthesis gives each enable one clock gate, and the spine's wide registers
# (a particle entry, the load bus word, the ray word) sit along the whole
# spine beside the lanes they serve. One gate drove 453 registers over
# 354 um. The tree builder then ended such a gate's tree in leaves of four or
# five registers up to 153 um wide (112 ps at placement, 149 ps after global
# routing), and those registers' late clocks gave the top's 2,300 or more hold
# misses after global routing (top-route-4 and top-route-5 in "Top clock
# tree and routing").
proc clone_wide_clock_gates {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  set gates 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set box [$iterm getBBox]
        lappend sinks [list [$box xCenter] [$box yCenter] $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set west [lindex $sinks 0 0]
    set width [expr {double([lindex $sinks end 0] - $west) / $dbu}]
    set slices [expr {int(ceil($width / $span))}]
    if {$slices < 2} {
      continue
    }
    set step [expr {$width / $slices}]
    set groups [lrepeat $slices {}]
    foreach sink $sinks {
      set slice [expr {min($slices - 1, int((double([lindex $sink 0] - $west) / $dbu) / $step))}]
      lset groups $slice [concat [lindex $groups $slice] [list $sink]]
    }
    set shared {}
    foreach pin {CLK ENA SE} {
      set iterm [$gate findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock gate [$gate getName] has no net on $pin"
      }
      dict set shared $pin [$iterm getNet]
    }
    set index 0
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
      }
      set x [expr {round($x / [llength $group] - [$master getWidth] / 2.0)}]
      set y [expr {round($y / [llength $group] - [$master getHeight] / 2.0)}]
      if {$index == 0} {
        $gate setLocation $x $y
      } else {
        set name "[$gate getName]_clone$index"
        set copy [odb::dbInst_create $block $master $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict for {pin net} $shared {
          [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      incr index
    }
    incr gates
    utl::info FLW 40 [format "%s: %d registers over %.1f um in %d slices" \
      [$gate getName] [llength $sinks] $width $index]
  }
  utl::info FLW 41 "$gates clock gates wider than $span um, $clones copies added"
}
