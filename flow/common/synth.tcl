# Synthesis of one level to kit cells, for Yosys
yosys -import

set build $::env(LEVEL_BUILD)
set top $::env(DESIGN_NAME)

# kit cells as black boxes
foreach liberty [concat $::env(SYNTH_LIBERTY) $::env(SYNTH_FLOP_LIBERTY)] {
    read_liberty -lib -overwrite -setattr liberty_cell $liberty
}

# elaboration
# The design has no memories, so arrays stay flip-flops.
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --no-implicit-memories --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# The units on the lane's critical loop keep their own module, so their cells
# carry the instance name that the floorplan groups them by.
# Elaboration names a module after its instance path, so a single instance
# gets its plain name back.
foreach module $::env(SYNTH_KEEP_MODULES) {
    set instances [tee -q -s result.string select -list-mod "$module\$*"]
    if {[string match Warning* $instances]} {
        error "no instance of $module to keep"
    }
    if {[llength $instances] == 1} {
        yosys rename [lindex $instances 0] $module
        chtype -map [lindex $instances 0] $module
        set instances $module
    }
    setattr -mod -set keep_hierarchy 1 {*}$instances
}

# generic synthesis
# ABC runs once, after the flip-flops are mapped, with the timing-driven
# script and the kit's cells. Adders take Kogge-Stone carry trees and no
# full-adder cells, which were slower on this kit.
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flip-flops take the names of their registers, so timing reports read like the RTL.
yosys rename -wire -suffix _reg t:\$_*FF*

# flip-flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIBERTY) {*}$dont_use
opt

# logic mapping
set constraints [file join $build abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD)"
close $file

set liberty_args {}
foreach liberty $::env(SYNTH_LIBERTY) {
    lappend liberty_args -liberty $liberty
}
abc {*}$liberty_args {*}$dont_use -D $::env(ABC_DELAY) -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# reports
tee -o [file join $build reports 1_synth_check.txt] check -mapped
tee -o [file join $build reports 1_synth_stat.txt] stat -top $top {*}$liberty_args -liberty $::env(SYNTH_FLOP_LIBERTY)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v]
