# psi_top power grid: M8/M9 mesh over the die, rails and M5 straps in the spine, stacked vias to the lanes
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
# The spine's cells use about 15% of it, so its M5 straps stand 21.6 um
# apart. Every strap brings via stacks from M2 and to M8, which block M4 and
# M6 at the spine's crowded centre (2,357 overflow units there, mostly M6
# and M4, with straps every 5.4 um).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes
define_pdn_grid -name lane -macro -cells psi_lane -halo {2 2 2 2}
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen

save_checkpoint 2_2_pdn
