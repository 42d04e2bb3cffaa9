# Dump die, macros and cells of a database as boxes grouped by unit

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# group of a cell: first level of its hierarchical name
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  } else {
    set name [$inst getName]
    set group [lindex [split [string map {"\\" ""} $name] "/."] 0]
    if {![string match "u_*" $group] && ![string match "gen_*" $group]} {
      set group glue
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
