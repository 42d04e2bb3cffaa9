# psi_top power grid
source flow/common/checkpoint.tcl
load_checkpoint 2_1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# spine grid and mesh
# Vias from M6 up are spaced by -cut_pitch, because pdngen's default arrays
# break the kit's via spacing rules there.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The spine's M5 straps stand 21.6 um apart, 10.8 um apart over its middle
# 176 um, which holds the intakes above the south pin span, and 5.4 um apart
# over the middle 44 um at the clock root. Every strap brings via stacks
# from M2 and to M8, which block M4 and M6, and the rest of the spine's
# cells use about 15% of it (2,357 overflow units with straps every 5.4 um,
# 1,142 at 21.6, top-route-4). With straps 21.6 um apart everywhere, the
# static drop at the clock root was 2.12% on top-clean-1.
set strap_pitch 21.6
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu - $core_x}]
foreach {shift half_width} {10.8 88 5.4 22 16.2 22} {
  set first [expr {int(ceil(($centre - $half_width - $strap_offset - $shift) / $strap_pitch))}]
  set last [expr {int(floor(($centre + $half_width - $strap_offset - $shift) / $strap_pitch))}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$strap_offset + $shift + $first * $strap_pitch}] -number_of_straps [expr {$last - $first + 1}]
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A stack from M5 to an M8 strap took the strap's 1.6 um in 20 rows of
# cuts, and its M6 landing, 1.57 um tall across M6's direction, broke the
# deck's 640 nm width limit (M6.W.2, 661 markers in top-probe-4's windows).
# Eight rows leave a 614 nm landing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes
define_pdn_grid -name lane -macro -cells psi_lane -halo {2 2 2 2}
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

pdngen

save_checkpoint 2_2_pdn
