# Files, libraries and the flat design of psi_top with its lanes as netlists, in sta

# A missing input fails the check at once.
proc require_files {files} {
    foreach file $files {
        if {![file exists $file]} {
            verdict inputs 0 "$file does not exist"
            finish
        }
    }
}

# The kit's Liberty has timing groups on output pins, which sta warns of
# (STA-1212) by the thousand.
proc read_libraries {} {
    suppress_msg 1212
    foreach liberty $::env(FLAT_LIBERTY) {
        read_liberty $liberty
    }
}

# Reads FLAT_LIBERTY, TOP_NETLIST, LANE_NETLIST, TOP_SPEF and LANE_SPEF, each
# lane's parasitics under its instance, and returns the lane instances. A
# lane count other than 16 or a loaded net without parasitics fails.
proc read_flat_design {} {
    require_files [concat $::env(FLAT_LIBERTY) $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF)]
    read_libraries
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design psi_top

    set lanes [get_cells -filter "ref_name == psi_lane" *]
    figure lane_instances [llength $lanes]
    verdict lane_instances [expr {[llength $lanes] == 16}] "[llength $lanes] psi_lane instances linked as netlists"

    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
    }
    require_annotation
    return $lanes
}
