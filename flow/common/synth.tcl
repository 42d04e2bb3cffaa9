# Synthesis of one level to kit cells, for Yosys
yosys -import

set build $::env(LEVEL_BUILD)
set top $::env(DESIGN_NAME)

# kit cells as black boxes
foreach liberty [concat $::env(SYNTH_LIBERTY) $::env(SYNTH_FLOP_LIBERTY)] {
    read_liberty -lib -overwrite -setattr liberty_cell $liberty
}
design -save kit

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

# array words
# The sign-off's comparison with the RTL names the bits of an array that can be a
# memory by word (u_hit_queue.count[0][1], or minimum_flag[1] for one-bit words),
# while here such an array is one vector, with word 0 on top if declared [N]. We
# read the RTL twice more to find these arrays and where each word lies, and
# rename their flip-flops. This comes last because any change before ABC, even
# of names, can change its result.
design -save mapped
design -load kit
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
memory_collect
set memories [split [tee -q -s result.string select -list t:\$mem_v2] "\n"]

design -load kit
read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $top {*}$::env(RTL_FILES)
set words {}
set array {}
foreach line [split [tee -q -s result.string dump {c:$driver$*}] "\n"] {
    if {[regexp {^\s*cell } $line]} {
        set array {}
        regexp {\$driver\$(\S+)\[(\d+)\]$} $line -> array word
    } elseif {[regexp {^\s*connect \\Q \\(\S+) \[(\d+)(?::(\d+))?\]$} $line -> wire msb lsb]
              && $wire eq $array && [lsearch -exact $memories $top/$wire] >= 0} {
        if {$lsb eq {}} {
            set lsb $msb
        }
        for {set bit 0} {$bit <= $msb - $lsb} {incr bit} {
            set name [expr {$msb == $lsb ? "$wire\[$word\]" : "$wire\[$word\]\[$bit\]"}]
            lappend words "$wire\[[expr {$lsb + $bit}]\]_reg" $name
        }
    }
}

# A one-bit word's new name can still belong to another bit, hence two steps.
design -load mapped
set flops [split [tee -q -s result.string select -list c:*_reg] "\n"]
set renamed {}
yosys cd $top
foreach {flop name} $words {
    if {[lsearch -exact $flops $top/$flop] >= 0} {
        yosys rename $flop ${name}_word
        lappend renamed ${name}_word ${name}_reg
    }
}
foreach {from to} $renamed {
    yosys rename $from $to
}
yosys cd ..

# reports
tee -o [file join $build reports 1_synth_check.txt] check -mapped
tee -o [file join $build reports 1_synth_stat.txt] stat -top $top {*}$liberty_args -liberty $::env(SYNTH_FLOP_LIBERTY)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v]
