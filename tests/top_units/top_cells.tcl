# Cell count of the top's own logic, with every lane as a black box
yosys -import

set root [file normalize [file dirname [info script]]/../..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $root/build/top/synth
file mkdir $build

# The kit ships most libraries compressed.
set libraries {}
foreach name {SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  exec sh -c "gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz > $build/$name.lib"
  lappend libraries $build/$name.lib
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set packages [lsort [glob $root/rtl/*_pkg.sv]]
set modules [lsort [lsearch -all -inline -not [glob $root/rtl/*.sv] *_pkg.sv]]
set liberty_arguments {}
foreach library $libraries {
  read_liberty -lib $library
  lappend liberty_arguments -liberty $library
}
read_slang {*}$packages {*}$modules --top psi_top --blackboxed-module psi_lane

synth -top psi_top -flatten
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
abc -D 1250 {*}$liberty_arguments
opt_clean
tee -o $build/psi_top.stat stat {*}$liberty_arguments
write_verilog -noattr $build/psi_top.v
