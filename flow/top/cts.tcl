# psi_top clock tree and repair
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
load_checkpoint 3_2_place
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

proc place_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# A delay buffer goes between a tree root and the net that drives it.
proc insert_delay {root name} {
  global delay_master
  set input [$root findITerm A]
  set net [$input getNet]
  lassign [$root getLocation] x y
  set delay [place_clock_buffer $delay_master $name $x [expr {$y + [[$root getMaster] getHeight] / 2.0}]]
  $input disconnect
  [$delay findITerm A] connect $net
  $input connect [[$delay findITerm Y] getNet]
}

proc only_load {net} {
  set loads [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] != 1} {
    error "[$net getName] drives [llength $loads] pins where one tree root was expected"
  }
  return [lindex $loads 0]
}

# The tree builder gives the clock gates a tree of their own beside the
# registers' (CTS-0011, "for macros"). Where it then leaves both roots on the
# port's net, one buffer goes ahead of them, so the spine has one root to
# balance against the lanes.
proc single_root {net name} {
  set loads [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    return [[lindex $loads 0] getInst]
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  global buffer_master
  set root [place_clock_buffer $buffer_master $name [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$root findITerm Y] getNet]
  }
  [$root findITerm A] connect $net
  utl::info FLW 42 "[$net getName] drove [llength $loads] tree roots, now behind $name"
  return $root
}

# lanes off the clock net
# The tree builder puts the lanes on one tree with the clock gates and pads
# the registers' paths to the lanes' insertion delay with long buffer
# chains (760 ps of latency and 580 ps of skew in a trial). The lanes'
# clock pins leave the net while the spine's tree is built and get a tree
# of their own.
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on the clock net"
    }
    $iterm disconnect
    lappend lane_pins $iterm
  }
}

# clock gates cloned by location
# The enables that now run to the copies are buffered, and scan_en is freed
# so that its test enables are buffered too.
source flow/top/clone_gates.tcl
clone_wide_clock_gates $::env(GATE_CLONE_SPAN)
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# port registers by stream
# A stream's port registers are those that its inputs reach through logic
# and those that reach its outputs. Each stream's registers, or the clock
# gates that clock them, move onto one buffer of their own at their centre,
# so that they share one branch and their skew is that of a small tree.
set streams {
  ray {inputs {ray_valid ray_data*} outputs {ray_ready}}
  part {inputs {part_valid part_data*} outputs {part_ready}}
  hit {inputs {hit_ready} outputs {hit_valid hit_data*}}
}

proc is_clock_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# registers reached from the ports through logic, forward from inputs or
# backward from outputs
proc port_registers {patterns forward} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "no port matches $patterns"
  }
  set seen {}
  set registers {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne [expr {$forward ? "INPUT" : "OUTPUT"}]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_clock_sink $inst]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
          continue
        }
        if {[[$other getMTerm] getIoType] eq [expr {$forward ? "OUTPUT" : "INPUT"}]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

# The pin on the clock net, or on a stream's branch, that clocks a
# register through its gates
proc clock_sink {inst clock_net} {
  global branch_nets
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne $clock_net && ![dict exists $branch_nets [[$iterm getNet] getName]]} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] is clocked through [[$iterm getNet] getName], not by gates on the clock net"
    }
    set iterm [[$driver getInst] findITerm CLK]
  }
  return $iterm
}

# A register that two streams reach, or whose gate an earlier stream took,
# stays on the earlier stream's branch.
set stream_buffers {}
set stream_registers {}
set branch_nets {}
set register_stream {}
dict for {stream ports} $streams {
  set registers [concat [port_registers [dict get $ports inputs] 1] [port_registers [dict get $ports outputs] 0]]
  set sinks {}
  foreach inst $registers {
    if {[dict exists $register_stream [$inst getName]]} {
      continue
    }
    set sink [clock_sink $inst $clock_net]
    if {[$sink getNet] ne $clock_net} {
      set earlier [dict get $branch_nets [[$sink getNet] getName]]
      dict set register_stream [$inst getName] $earlier
      if {![string match ICG* [[$inst getMaster] getName]]} {
        dict lappend stream_registers $earlier [$inst getName]
      }
      continue
    }
    dict set register_stream [$inst getName] $stream
    set owner [[$sink getInst] getName]
    if {[string match *u_clock_div*u_ctl_gate* $owner]} {
      error "[$inst getName] of the $stream stream is behind the control clock gate"
    }
    dict set sinks $owner $sink
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend stream_registers $stream [$inst getName]
    }
  }
  set count [dict size $sinks]
  if {!$count} {
    utl::info FLW 37 "$stream stream: every port register is on an earlier stream's branch"
    continue
  }
  set x 0.0
  set y 0.0
  dict for {owner sink} $sinks {
    set box [$sink getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set buffer [place_clock_buffer $buffer_master ${stream}_port_clkbuf [expr {$x / $count}] [expr {$y / $count}]]
  set output [[$buffer findITerm Y] getNet]
  dict for {owner sink} $sinks {
    $sink disconnect
    $sink connect $output
  }
  dict set stream_buffers $stream $buffer
  dict set branch_nets [$output getName] $stream
  utl::info FLW 33 [format "%s stream: %d port registers on %d clock pins, branch buffer at (%.1f, %.1f) um" $stream \
    [llength [dict get $stream_registers $stream]] $count [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}
detailed_placement

# spine tree and stream branches
# The kit estimates clock wires at 51 ohm/um, and the tree runs on M4 to M7
# with 12 to 20, so we time it as M5. The trunk gets its spacing rule once
# the tree is complete. Each branch buffer drives a clock of its own while
# the trees are built, which the builder balances apart, and the clocks go
# once the trees stand. Hung on the clock net, the branch buffers became
# gates in the spine's tree, and the builder delayed the whole spine by
# about 120 ps to match their deeper trees.
set_wire_rc -clock -layer M5
dict for {stream buffer} $stream_buffers {
  create_clock -name ${stream}_branch -period [get_property [get_clocks core_clk] period] \
    [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
}
clock_tree_synthesis \
    -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets
set spine_root [single_root $clock_net spine_root]

# wide leaves split by location
source flow/top/leaf_split.tcl
split_wide_leaves $::env(LEAF_SPLIT_SPAN) $::env(LEAF_SPLIT_GAP) $::env(LEAF_SPLIT_BUFFER)

# stream branches at the root
# Hung on the clock port's net beside the spine's root, three more long
# branches delayed everything on the port's net by 70 to 110 ps, so the
# branches hang behind the spine's root.
dict for {stream buffer} $stream_buffers {
  delete_clock [get_clocks ${stream}_branch]
  [$buffer findITerm A] connect [[$spine_root findITerm Y] getNet]
}

# control clock gate at the root
# With both corners in one session, ctl_clk takes the slow corner's latency
# up to its gate at the fast corner too, which showed as false hold misses
# of 460 ps with the gate deep in the tree. The gate moves to the clock
# port's net, and delay buffers after it bring the control registers back
# to the core registers' arrival.
set ctl_gate ""
foreach inst [$block getInsts] {
  if {[string match *u_clock_div*u_ctl_gate*u_icg [$inst getName]]} { set ctl_gate $inst }
}
if {$ctl_gate eq ""} {
  error "no control clock gate in the netlist"
}
[$ctl_gate findITerm CLK] disconnect
[$ctl_gate findITerm CLK] connect $clock_net
set ctl_root [only_load [[$ctl_gate findITerm GCLK] getNet]]

# lane H-tree
# Lane clock pins stand in eight columns, one pin each side of the spine.
# Each buffer sits at the midpoint of its columns on the spine's centre line
# and halves them, and a leaf drives two columns, so every path has the
# same buffers and wire.
proc build_lane_tree {columns name y} {
  global buffer_master
  set x [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2.0}]
  set buffer [place_clock_buffer $buffer_master $name $x $y]
  set output [[$buffer findITerm Y] getNet]
  if {[llength $columns] <= 2} {
    foreach column $columns {
      foreach pin [lindex $column 1] { $pin connect $output }
    }
  } else {
    set half [expr {[llength $columns] / 2}]
    foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] suffix {w e} {
      set child [build_lane_tree $part ${name}_$suffix $y]
      [$child findITerm A] connect $output
    }
  }
  return $buffer
}

set columns {}
set pin_ys {}
foreach pin $lane_pins {
  set box [$pin getBBox]
  dict lappend columns [$box xCenter] $pin
  lappend pin_ys [$box yCenter]
}
set columns [lsort -integer -index 0 [lmap {x pins} $columns { list $x $pins }]]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set lane_root [build_lane_tree $columns lane_clkbuf $centre_y]
[$lane_root findITerm A] connect $clock_net
global_connect
detailed_placement

# lanes' insertion delay
# The lane's view gives the earliest and latest clock arrival at its
# registers (min_ and max_clock_tree_path). We take their midpoint for the
# lane's registers at the slow corner.
proc lane_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $type]
    if {![regexp $pattern $text -> delay]} {
      error "$liberty has no $type on the lane's clock pin"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}
set insertion [lane_insertion [lsearch -inline -glob $::env(SLOW_LIBERTY) *psi_lane*]]

proc lane_pin_arrival {lane corner} {
  set arrivals {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $lane -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
      error "no timed path into [get_full_name $lane] at $corner"
    }
    lappend arrivals [expr {[$path target_clk_delay] * 1e12}]
  }
  return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
}

# Lane registers lead the spine's registers by this much at the slow corner.
proc lane_offset {} {
  global insertion
  estimate_parasitics -placement
  set lanes [get_cells -filter "ref_name == psi_lane" *]
  set pins 0.0
  foreach lane $lanes {
    set pins [expr {$pins + [lane_pin_arrival $lane slow]}]
  }
  set lane_arrival [expr {$pins / [llength $lanes] + $insertion}]
  set spine_arrival [mean_clock_arrival core_clk slow]
  utl::info FLW 30 [format "lane registers at %.1f ps (%.1f ps of it inside), spine registers at %.1f ps" \
    $lane_arrival $insertion $spine_arrival]
  return [expr {$spine_arrival - $lane_arrival}]
}

proc control_offset {} {
  estimate_parasitics -placement
  set core [mean_clock_arrival core_clk slow]
  set control [mean_clock_arrival ctl_clk slow]
  utl::info FLW 32 [format "control registers at %.1f ps, core registers at %.1f ps" $control $core]
  return [expr {$core - $control}]
}

# Core register arrivals at one corner, in ps: each stream's port registers
# and the rest
proc stream_arrivals {corner} {
  global stream_registers
  set owner {}
  dict for {stream registers} $stream_registers {
    foreach register $registers {
      dict set owner [string map {\\ {}} $register/CLK] $stream
    }
  }
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    set group [expr {[dict exists $owner $name] ? [dict get $owner $name] : "rest"}]
    dict lappend arrivals $group [sta::time_sta_ui [dict get $corners $corner]]
  }
  dict for {stream registers} $stream_registers {
    if {![dict exists $arrivals $stream] || [llength [dict get $arrivals $stream]] != [llength $registers]} {
      error "$stream stream: clock arrivals found for [expr {[dict exists $arrivals $stream] ? [llength [dict get $arrivals $stream]] : 0}] of [llength $registers] port registers"
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# A stream's port registers should lead the other core registers by
# PORT_CLOCK_LEAD at the slow corner.
proc stream_offset {stream} {
  estimate_parasitics -placement
  set arrivals [stream_arrivals slow]
  set rest [mean [dict get $arrivals rest]]
  set own [mean [dict get $arrivals $stream]]
  utl::info FLW 35 [format "%s port registers at %.1f ps, other core registers at %.1f ps" $stream $own $rest]
  return [expr {$rest - $::env(PORT_CLOCK_LEAD) - $own}]
}

# Delay buffers go ahead of the early root until the two sides meet within
# half a buffer's delay.
proc balance {name measure early_root late_root} {
  set offset [{*}$measure]
  set step $::env(CLOCK_DELAY_STEP)
  set delays 0
  while {abs($offset) > $step / 2.0} {
    if {$delays >= $::env(CLOCK_DELAY_LIMIT) || ($offset < 0 && $late_root eq "")} {
      error [format "%s: %.1f ps apart after %d delay buffers" $name $offset $delays]
    }
    insert_delay [expr {$offset > 0 ? $early_root : $late_root}] ${name}_delay_$delays
    incr delays
    set previous $offset
    set offset [{*}$measure]
    set step [expr {abs($previous - $offset)}]
    if {$previous * $offset < 0} {
      break
    }
  }
  utl::info FLW 31 [format "%s: %d delay buffers, %.1f ps apart" $name $delays $offset]
}

# Port registers' clock arrival against the mean of all core registers, by
# stream and corner
proc report_port_clocks {stage} {
  set file [open [report_file ${stage}_ports.txt] w]
  puts $file [format "%-8s %-6s %9s %9s %9s %9s %9s" stream corner registers "min ps" "max ps" "mean ps" "core ps"]
  foreach corner {slow fast} {
    set arrivals [stream_arrivals $corner]
    set core [mean [concat {*}[dict values $arrivals]]]
    dict for {stream values} $arrivals {
      if {$stream eq "rest"} {
        continue
      }
      set low [expr {[tcl::mathfunc::min {*}$values] - $core}]
      set high [expr {[tcl::mathfunc::max {*}$values] - $core}]
      set line [format "%-8s %-6s %9d %+9.1f %+9.1f %+9.1f %9.1f" $stream $corner [llength $values] $low $high [expr {[mean $values] - $core}] $core]
      puts $file $line
      utl::info FLW 36 [format "%s %s port registers: %+.1f to %+.1f ps from the core mean of %.1f ps" $stream $corner $low $high $core]
    }
  }
  close $file
}

# balance lanes, spine and control registers
# The lanes' pins should lead the spine's mean register arrival by the
# lanes' insertion delay.
set clock_tree_built 1
read_flow_constraints
dict for {stream buffer} $stream_buffers {
  balance ${stream}_ports [list stream_offset $stream] $buffer ""
}
balance lane_clock lane_offset $lane_root $spine_root
balance ctl_clock control_offset $ctl_root ""

# late clocks
# part_ready's clock comes off the particle port's ungated branch, 58 ps
# before the core mean at SS, while the tag bits that decide it launch
# behind the port register's gate 73 ps later and pass the tag compare and
# the queue count first (-53.9 ps, top-probe-4). Delay buffers ahead of a
# register's clock pin in LATE_CLOCK_REGISTERS, given as name and count,
# bring it towards the mean.
foreach {name count} $::env(LATE_CLOCK_REGISTERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no register $name for a late clock" }
  set pin [$inst findITerm CLK]
  set box [$inst getBBox]
  for {set delay 0} {$delay < $count} {incr delay} {
    set buffer [place_clock_buffer $delay_master ${name}_late_$delay [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
  }
  utl::info FLW 38 "$name: $count delay buffers ahead of its clock pin"
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
read_flow_constraints
estimate_parasitics -placement

# chain ends
# Where a chain's last flop lies more than CHAIN_END_SKEW from its clock's
# mean at either corner, the chain's flop nearest the mean moves to its end.
# Only a flop whose output drives its successor's scan input directly can
# move. The last flop drives the scan_out port, so sign-off holds its clock
# to the port skew bound. Behind a context tag's gate, chain 66's last flop
# came 79 ps after the core mean at SS against a bound of 62.5 (top-eco-5).
proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc chain_flops {port} {
  set flops {}
  set net [$port getNet]
  while {[set driver [scan_source $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return {}
    } elseif {[is_scan_flop $inst]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $flops
}

set clock_offset {}
foreach clock {core_clk ctl_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set worst 0.0
    dict for {corner time} $corners {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
    }
    dict set clock_offset [string map {\\ {}} [get_full_name [$pin instance]]] $worst
  }
}
proc clock_offset {inst} {
  global clock_offset
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $clock_offset $name]} { error "no clock arrival at $name" }
  return [dict get $clock_offset $name]
}

foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  set flops [chain_flops $port]
  if {![llength $flops]} continue
  set last [lindex $flops end]
  set last_offset [clock_offset $last]
  if {$last_offset <= $::env(CHAIN_END_SKEW)} continue
  set best ""
  set best_offset $last_offset
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[[$next findITerm SI] getNet] ne [[$flop findITerm QN] getNet]} continue
    set offset [clock_offset $flop]
    if {$offset < $best_offset} {
      lassign [list $flop $next $offset] best successor best_offset
    }
  }
  if {$best eq ""} { error "[$port getName]: no flop of the chain can replace [$last getName] at its end" }

  set input [[$best findITerm SI] getNet]
  set link [$port getNet]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $input
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $link
  $port disconnect
  $port connect [[$best findITerm QN] getNet]

  # The old net keeps the port's name, and the Verilog writer then gives
  # the port a second driver through it (top-route-8).
  $link rename "[$link getName]_link"
  utl::info FLW 37 [format "%s: %s (%.1f ps from its clock's mean) ends the chain instead of %s (%.1f ps)" \
    [$port getName] [$best getName] $best_offset [$last getName] $last_offset]
}
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
global_connect
check_placement -verbose
check_supplies 1

# clock trunk spacing
# The clock nets that carry the clock to at least CLOCK_TRUNK_REGISTERS
# registers, a lane counting as 1,000, get wider spacing: the port's net,
# the spine tree's upper levels and the branches to the lanes and the wider
# streams. Where congestion is left after its rounds, the global router
# takes the rule off one net a round (GRT-0273), so the rule stays on few
# nets.
proc clock_fanout {net} {
  global fanout
  if {[info exists fanout($net)]} {
    return $fanout($net)
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr count 1000
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr count
    } else {
      foreach output [[$iterm getInst] getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          incr count [clock_fanout [$output getNet]]
        }
      }
    }
  }
  set fanout($net) $count
  return $count
}

if {$::env(CLOCK_TRUNK_SPACING) > 1} {
  create_ndr -name clock_trunk -spacing *$::env(CLOCK_TRUNK_SPACING) -width *1
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  clock_fanout $clock_net
  set trunk 0
  foreach {net count} [array get fanout] {
    if {$count >= $::env(CLOCK_TRUNK_REGISTERS)} {
      $net setNonDefaultRule $trunk_rule
      incr trunk
    }
  }
  utl::info FLW 34 "$trunk clock trunk nets at $::env(CLOCK_TRUNK_SPACING) times the spacing"
}

estimate_parasitics -placement
lane_offset
control_offset
report_port_clocks 4_cts
report_clock_skew > [report_file 4_cts_skew.txt]
report_clock_skew -include_internal_latency >> [report_file 4_cts_skew.txt]
report_clock_latency > [report_file 4_cts_latency.txt]
report_stage_cells 4_cts
report_stage_timing 4_cts

save_checkpoint 4_cts
