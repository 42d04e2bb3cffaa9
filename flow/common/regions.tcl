# Unit regions during placement, for every level

# Repair and clock buffers join no group, so legalization pushed them out of
# their full region, up to 27 um from the cells they serve. Before each
# legalization every new cell named under a unit's instance joins its group.
proc join_unit_groups {} {
    set block [ord::get_db_block]
    set groups {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set member [lindex [$group getInsts] 0]
        dict set groups [lindex [split [$member getName] /] 0] $group
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
            continue
        }
        set prefix [lindex [split [$inst getName] /] 0]
        if {[dict exists $groups $prefix]} {
            [dict get $groups $prefix] addInst $inst
            incr joined
        }
    }
    utl::info FLW 20 "$joined new cells joined their unit's group"
}
