# Netlist and estimated parasitics of a placed level, for flat timing before routing
source flow/common/checkpoint.tcl

read_corners {slow}
read_db $::env(CHECK_DB)
source $::env(RC_SETTINGS)

# Taps and fill have no timing view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $::env(VIEW_NETLIST)]
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# The tree runs on M4 and M5, so its wires are estimated as M5, as the flow does.
if {[regexp {^[4-9]_} [file tail $::env(CHECK_DB)]]} {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
