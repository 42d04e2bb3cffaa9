# Spine registers placed by bit slice and group ahead of global placement
set block [ord::get_db_block]

# registers by place, found by name
# In a pattern, # stands for the register's index and * for any text. A
# register's bit is its index modulo the width of the pin bus it follows,
# and a stack's register of a higher index modulo that width goes a layer
# higher, so an array of entries stacks up above its pins. A group's row
# stands for each group of each side from FIRST on (0 if not given), with
# <side> 0 in the west and 1 in the east, and <group> counted from the
# centre.
#   stack NAME PIN PATTERN: layers above the south pin PIN, from the pins up
#   group LANE_PIN PATTERN [FIRST [SPAN]]: in the rows over the group's
#     columns, at the lane pin LANE_PIN of its inner column, or with SPAN
#     both spread by bit from there to the same pin of its outer column
#   middle PATTERN: above the stacks, in a block east of the die's centre
#   beside PATTERN: the gate that drives the register's D, next to it
# The streams' ready registers stand in the middle, beside the counts and
# free flags that compute them and that read them back. Above their pins,
# the particle port's ready made its input path cross 100 um twice and
# missed setup by 86.9 ps, and the ray port's ready hung 240 um off its
# clock branch, 76 ps after the core mean at SS (top-gr-7).
set slice_table {
  {stack ray ray_data {ray_load_data[#]_reg}}
  {stack particle part_data {u_particle_intake.part_register[#]_reg}}
  {stack particle part_data {u_particle_intake.entry_data[#]_reg}}
  {stack particle part_data {u_load_bus.centre_data[#]_reg}}
  {beside {u_load_bus.centre_data[#]_reg}}
  {stack particle part_data {u_load_bus.gen_side[0].gen_group[0].stage_data[#]_reg}}
  {stack particle part_data {u_load_bus.gen_side[1].gen_group[0].stage_data[#]_reg}}
  {stack hit hit_data {hit_data[#]_reg}}
  {stack hit hit_data {u_hit_collect.buffer_data[#]_reg}}
  {stack hit hit_data {u_hit_collect.beat_data[#]_reg}}
  {stack hit hit_valid {hit_valid_reg}}
  {group load_data[#] {u_load_bus.gen_side[<side>].gen_group[<group>].stage_data[#]_reg} 1}
  {group load_valid {u_load_bus.gen_side[<side>].gen_group[<group>].stage_valid[#]_reg}}
  {group load_kind {u_load_bus.gen_side[<side>].gen_group[<group>].stage_kind_reg}}
  {group load_slot {u_load_bus.gen_side[<side>].gen_group[<group>].stage_slot_reg}}
  {group rec_data[#] {u_hit_collect.gen_side[<side>].gen_group[<group>].chain_data[#]_reg} 0 both}
  {group rec_valid {u_hit_collect.gen_side[<side>].gen_group[<group>].chain_valid_reg}}
  {group rec_grant {u_hit_collect.gen_side[<side>].gen_group[<group>].grant_delay[#]_reg}}
  {middle {ray_ready_reg}}
  {middle {part_ready_reg}}
  {middle {context_*_reg}}
  {middle {u_particle_intake.credit*_reg}}
  {middle {u_particle_intake.*_index[#]_reg}}
  {middle {u_particle_intake.count[#]_reg}}
  {middle {u_ray_intake.*_reg}}
  {middle {u_load_bus.centre_valid[#]_reg}}
  {middle {u_load_bus.centre_kind_reg}}
  {middle {u_load_bus.centre_slot_reg}}
  {middle {u_hit_collect.request[#]_reg}}
  {middle {u_hit_collect.outstanding[#]_reg}}
  {middle {u_hit_collect.centre_grant[#]_reg}}
  {middle {u_hit_collect.select[#]_reg}}
  {middle {u_hit_collect.grant_*_reg}}
  {middle {u_hit_collect.reserved[#]_reg}}
  {middle {u_hit_collect.complete[#]_reg}}
}

# spine rows, from the south up
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  list $row [$box yMin] [$box xMin] [$box xMax] [$row getOrient]
}]]
set row_count [llength $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_x [lindex $rows 0 2]
set row_sites [expr {([lindex $rows 0 3] - $row_x) / $site_width}]

# Each row keeps its taken sites as sorted spans {first end}. Taps are
# taken before any register.
for {set row 0} {$row < $row_count} {incr row} { set taken($row) {} }
proc take_sites {row first end} {
  global taken
  set index [lsearch -bisect -integer -index 0 $taken($row) $first]
  set taken($row) [linsert $taken($row) [expr {$index + 1}] [list $first $end]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] - [lindex $rows 0 1]) / $row_height}]
  if {$row < 0 || $row >= $row_count} continue
  take_sites $row [expr {([$box xMin] - $row_x) / $site_width}] [expr {([$box xMax] - $row_x + $site_width - 1) / $site_width}]
}

# The free place nearest the target, searched row by row outward. A row
# step costs as much as the sites of one row height.
proc nearest_free {target_row target_site width} {
  global taken row_count row_sites site_width row_height
  set row_cost [expr {$row_height / $site_width}]
  set best {}
  set best_cost inf
  for {set step 0} {$step < 2 * $row_count && $row_cost * (($step + 1) / 2) < $best_cost} {incr step} {
    set row [expr {$target_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$row < 0 || $row >= $row_count} continue
    set spans $taken($row)
    set count [llength $spans]
    set index [lsearch -bisect -integer -index 0 $spans $target_site]
    set budget [expr {$best_cost - $row_cost * (($step + 1) / 2)}]
    foreach direction {1 -1} {
      for {set gap [expr {$direction > 0 ? $index + 1 : $index}]} {$gap >= 0 && $gap <= $count} {incr gap $direction} {
        set first [expr {$gap == 0 ? 0 : [lindex $spans $gap-1 1]}]
        set end [expr {$gap == $count ? $row_sites : [lindex $spans $gap 0]}]
        if {($direction > 0 ? $first - $target_site : $target_site - $end + $width) >= $budget} break
        if {$end - $first < $width} continue
        set site [expr {min(max($target_site, $first), $end - $width)}]
        set cost [expr {abs($site - $target_site)}]
        if {$cost < $budget} {
          set budget $cost
          set best [list $row $site]
          set best_cost [expr {$cost + $row_cost * (($step + 1) / 2)}]
        }
      }
    }
  }
  if {![llength $best]} {
    error "no free place in the spine near row $target_row, site $target_site"
  }
  return $best
}

# lane columns from west to east, half of them west of the centre
set south_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= [[$block getDieArea] yCenter]} {
    lappend south_lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set south_lanes [lmap entry [lsort -integer -index 0 $south_lanes] { lindex $entry 1 }]
set half [expr {[llength $south_lanes] / 2}]
if {!$half} { error "no lane columns" }

# registers by row of the table, with a group's row once for each group
proc name_expression {pattern} {
  return ^[string map [list # {(\d+)} * .*] [regsub -all {[\[\].()+?^$\\|{}]} $pattern {\\&}]]$
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend registers [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
set placements {}
foreach entry $slice_table {
  if {[lindex $entry 0] ne "group"} {
    lappend placements $entry
    continue
  }
  lassign $entry kind lane_pin pattern first_group span
  foreach side {west east} side_index {0 1} {
    set side_columns [expr {$side eq "west" ? $half : [llength $south_lanes] - $half}]
    for {set group [expr {$first_group eq "" ? 0 : $first_group}]} {$group < ($side_columns + 1) / 2} {incr group} {
      lappend placements [list group $side $group $lane_pin [expr {$span eq "" ? "inner" : $span}] \
        [string map [list <side> $side_index <group> $group] $pattern]]
    }
  }
}
set placed_by {}
set matches {}
foreach entry $placements {
  set pattern [lindex $entry end]
  if {[lindex $entry 0] eq "beside"} {
    lappend matches {}
    continue
  }
  set expression [name_expression $pattern]
  set found {}
  foreach register $registers {
    lassign $register name inst
    if {![regexp $expression $name -> index]} continue
    if {[dict exists $placed_by $name]} {
      error "$name matches both '[dict get $placed_by $name]' and '$pattern'"
    }
    dict set placed_by $name $pattern
    lappend found [list $inst [expr {[string match *#* $pattern] ? $index : 0}]]
  }
  if {![llength $found]} {
    error "no register matches '$pattern'"
  }
  lappend matches $found
}

# targets {inst row x}, with x at the register's centre
set targets {stack {} middle {} group {}}
set sliced_cells {}
proc pin_centre {pin} {
  set box [$pin getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc south_pin_x {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL" || ![llength [$term getBPins]]} {
    error "no placed port $name"
  }
  return [pin_centre [lindex [$term getBPins] 0]]
}
set port_names [lmap term [$block getBTerms] { $term getName }]

# stacks
# A layer is one register for each bit. A register is wider than the pins'
# pitch, so a layer takes as many rows as pins share one register's width,
# and the bits take those rows in turn. Layers are kept a few rows apart
# for their logic.
set layer_gap 4
set stack_layers {}
set stack_cell_width {}
set stack_pitch {}
set stack_parts {}
foreach entry $placements found $matches {
  if {[lindex $entry 0] ne "stack"} continue
  lassign $entry kind stack pin pattern
  if {![dict exists $stack_layers $stack]} {
    dict set stack_layers $stack 0
    dict set stack_cell_width $stack 0
  }
  set bus_width 1
  if {[string match *#* $pattern]} {
    set bus_width [llength [lsearch -all -regexp $port_names [name_expression "$pin\[#\]"]]]
    if {!$bus_width} { error "no port $pin\[#\] for '$pattern'" }
  }
  set depth 1
  foreach register $found {
    lassign $register inst index
    set depth [expr {max($depth, $index / $bus_width + 1)}]
    dict set stack_cell_width $stack [expr {max([dict get $stack_cell_width $stack], [[$inst getMaster] getWidth])}]
  }
  set base 0
  if {[string match *#* $pattern]} {
    set base [dict get $stack_layers $stack]
    dict incr stack_layers $stack $depth
    dict set stack_pitch $stack [expr {[south_pin_x "$pin\[1\]"] - [south_pin_x "$pin\[0\]"]}]
  }
  dict lappend stack_parts $stack [list $pin $bus_width $base $found]
}
set stack_rows {}
dict for {stack layers} $stack_layers {
  if {![dict exists $stack_pitch $stack]} { error "stack $stack has no bus to stand on" }
  set pitch [dict get $stack_pitch $stack]
  set share [expr {([dict get $stack_cell_width $stack] + $pitch - 1) / $pitch}]
  set gap [expr {$layers > 1 ? min($layer_gap, ($row_count - $layers * $share) / ($layers - 1)) : 0}]
  if {$layers * $share > $row_count} {
    error "stack $stack: $layers layers of $share rows do not fit in $row_count rows"
  }
  set west inf
  set east -inf
  foreach part [dict get $stack_parts $stack] {
    lassign $part pin bus_width base found
    foreach register $found {
      lassign $register inst index
      set bit [expr {$index % $bus_width}]
      set layer [expr {$base + $index / $bus_width}]
      set x [south_pin_x [expr {$bus_width > 1 ? "$pin\[$bit\]" : $pin}]]
      set west [expr {min($west, $x)}]
      set east [expr {max($east, $x)}]
      dict lappend targets stack [list $inst [expr {$layer * ($share + $gap) + $bit % $share}] $x]
    }
  }
  set top [expr {$layers * $share + ($layers - 1) * $gap - 1}]
  lappend stack_rows [list $stack $west $east $top]
  utl::info FLW 30 "stack $stack: $layers layers of $share rows, $gap rows apart, rows 0 to $top"
}

# middle, above the stacks east of the die's centre, column by column
# Ending at the centre, packed at twice the registers' width, the block's
# logic spread west over the ray stack's east end, where the ray bits, the
# load word and the hit chain already cross, and over the centre cut. It
# starts 6 um east of the centre instead, where fewer nets cross, with its
# columns MIDDLE_PITCH widths apart to leave its logic room.
set middle_gap 6
set middle_pitch $::env(MIDDLE_PITCH)
set middle {}
foreach entry $placements found $matches {
  if {[lindex $entry 0] eq "middle"} { lappend middle {*}[lmap register $found { lindex $register 0 }] }
}
set middle [lmap entry [lsort -dictionary -index 0 [lmap inst $middle { list [$inst getName] $inst }]] { lindex $entry 1 }]
set column_pitch [expr {$middle_pitch * [tcl::mathfunc::max {*}[lmap inst $middle { [$inst getMaster] getWidth }]]}]
set centre [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 2}]
set middle_west [expr {$centre + $middle_gap * [$block getDbUnitsPerMicron]}]

set first_row 0
foreach stack $stack_rows {
  lassign $stack name west east top
  if {$west <= $middle_west && $middle_west <= $east} { set first_row [expr {max($first_row, $top + 1)}] }
}
set middle_rows [expr {$row_count - $first_row}]
set row_step $::env(MIDDLE_ROW_STEP)
set column_rows [expr {$middle_rows / $row_step}]
if {$column_rows < 1} { error "no rows above the stacks for the middle" }
set columns [expr {([llength $middle] + $column_rows - 1) / $column_rows}]
set middle_east [expr {$middle_west + $columns * $column_pitch}]
foreach stack $stack_rows {
  lassign $stack name west east top
  if {$west <= $middle_east && $middle_west <= $east && $top >= $first_row} {
    error "the middle block, [expr {$middle_west / 1000.0}] to [expr {$middle_east / 1000.0}] um, runs into stack $name"
  }
}
# A column of registers in every row was a wall of cells that the
# spine's wires crossed on M4 and M6 alone, and the global route overflowed
# along the walls. A column takes every MIDDLE_ROW_STEP-th row, starting one
# row higher than the column before it.
foreach inst $middle index [lsearch -all $middle *] {
  set column [expr {$index / $column_rows}]
  set row [expr {$first_row + $column % $row_step + $row_step * ($index % $column_rows)}]
  dict lappend targets middle [list $inst $row [expr {round($middle_west + ($column + 0.5) * $column_pitch)}]]
}

# The block's logic packed to 85 to 96% around its registers at the target
# density, and the global route left 765 overflow units over it
# (top-spine-6). A partial blockage holds global placement to
# MIDDLE_DENSITY percent over the block, from the centre to 10 um past its
# last column, and is taken away after global placement.
set middle_blockage [odb::dbBlockage_create $block $centre [lindex $rows $first_row 1] \
  [expr {$middle_east + 10 * [$block getDbUnitsPerMicron]}] [expr {[lindex $rows end 1] + $row_height}]]
$middle_blockage setMaxDensity $::env(MIDDLE_DENSITY)

# groups
# A register goes to its group's inner column, under the lane pin of its
# bit, and bits take every fourth row in turn. The first group's load
# stages stand in the particle stack instead, above their bits, since at
# the inner columns a load bit crossed the spine twice, inward from its
# stack bit and outward to the outer lanes. The chain registers spread over
# both columns of their group, since at the inner column's pins the chain
# and the outer lanes' beats met in a strip 11 um wide, where the global
# route overflowed.
set spread [expr {$row_count / 4}]
foreach entry $placements found $matches {
  if {[lindex $entry 0] ne "group"} continue
  lassign $entry kind side group lane_pin span pattern
  set column [expr {$side eq "west" ? $half - 1 - 2 * $group : $half + 2 * $group}]
  set lane [lindex $south_lanes $column]
  if {$lane eq "" || $column < 0} { error "no column for group $group on the $side side" }
  set outer_lane [lindex $south_lanes [expr {$side eq "west" ? $column - 1 : $column + 1}]]
  if {$span eq "both" && $outer_lane eq ""} { error "no outer column for group $group on the $side side" }
  set lane_pins [lmap iterm [$lane getITerms] { [$iterm getMTerm] getName }]
  set bus_width 1
  if {[string match *#* $lane_pin]} {
    set bus_width [llength [lsearch -all -regexp $lane_pins [name_expression $lane_pin]]]
    if {!$bus_width} { error "no lane pin $lane_pin for '$pattern'" }
  }
  foreach register $found {
    lassign $register inst index
    set bit [expr {$index % $bus_width}]
    set x [pin_centre [$lane findITerm [string map [list # $bit] $lane_pin]]]
    if {$span eq "both"} {
      set outer_x [pin_centre [$outer_lane findITerm [string map [list # $bit] $lane_pin]]]
      set x [expr {round($x + ($outer_x - $x) * ($bit + 0.5) / $bus_width)}]
    }
    dict lappend targets group [list $inst [expr {(($index % $spread) * $row_count) / $spread + 1}] $x]
  }
}

# legal places, held FIRM through global placement
foreach kind {stack middle group} {
  set moved 0.0
  foreach target [dict get $targets $kind] {
    lassign $target inst row x
    set row [expr {min(max($row, 0), $row_count - 1)}]
    set target_y [lindex $rows $row 1]
    set master [$inst getMaster]
    set width [expr {([$master getWidth] + $site_width - 1) / $site_width}]
    lassign [nearest_free $row [expr {round(($x - [$master getWidth] / 2.0 - $row_x) / double($site_width))}] $width] row site
    take_sites $row $site [expr {$site + $width}]
    $inst setOrient [lindex $rows $row 4]
    $inst setLocation [expr {$row_x + $site * $site_width}] [lindex $rows $row 1]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set moved [expr {$moved + abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs([$box yMin] - $target_y)}]
    lappend sliced_cells $inst
  }
  set count [llength [dict get $targets $kind]]
  utl::info FLW 31 [format "%d %s registers placed, %.2f um from their targets on average" $count $kind \
    [expr {$count ? $moved / $count / [$block getDbUnitsPerMicron] : 0}]]
}

# gates beside their registers
# Global placement pulled the load word's input mux west towards the ray
# bits, so that the queue's output crossed the ray stack's east end as well
# as the ray bit. The mux stands beside its register instead.
foreach entry $placements {
  if {[lindex $entry 0] ne "beside"} continue
  set pattern [lindex $entry end]
  set expression [name_expression $pattern]
  set count 0
  foreach register $registers {
    lassign $register name inst
    if {![regexp $expression $name] || [lsearch -exact $sliced_cells $inst] < 0} continue
    set driver {}
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver getPlacementStatus] eq "FIRM"} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [lindex $rows 0 1]) / $row_height}]
    set master [$driver getMaster]
    set width [expr {([$master getWidth] + $site_width - 1) / $site_width}]
    lassign [nearest_free $row [expr {([$box xMax] - $row_x) / $site_width}] $width] row site
    take_sites $row $site [expr {$site + $width}]
    $driver setOrient [lindex $rows $row 4]
    $driver setLocation [expr {$row_x + $site * $site_width}] [lindex $rows $row 1]
    $driver setPlacementStatus FIRM
    lappend sliced_cells $driver
    incr count
  }
  if {!$count} { error "no gate placed beside '$pattern'" }
  utl::info FLW 32 "$count gates placed beside '$pattern'"
}
