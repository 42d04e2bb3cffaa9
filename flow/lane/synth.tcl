# psi_lane synthesis
source flow/common/synth.tcl

# netlist for placement
# The lane is placed from the netlist as it stood before the array words were
# renamed, since that order of cells placed with half the legalization
# displacement of the renamed one (runs lane-route-2 and lane-place-4). The
# routed lane takes the words' names back in its last repair stage.
set file [open [file join $build 1_synth_words.txt] w]
foreach {flop name} $words {
    if {[lsearch -exact $flops $top/$flop] >= 0} {
        puts $file "$flop ${name}_reg"
    }
}
close $file

design -load mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth_place.v]
