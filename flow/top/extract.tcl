# Extraction of a routed top database in a session of its own
# Extraction takes the router's patches out of the database it runs on, so
# only its SPEF comes back, and it is read at both corners.
proc read_extracted {stage spef} {
    set database [file join $::build $stage.odb]
    set script [string map [list DATABASE $database RULES $::env(RCX_RULES) SPEF $spef] {
        if {[catch {
            read_db DATABASE
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file RULES
            write_spef SPEF
        } message]} {
            puts $message
            exit 1
        }
    }]
    file delete $spef
    exec openroad -exit -no_init -threads $::env(NUM_CORES) \
        -log [file join $::build logs extract_$stage.log] << $script 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
