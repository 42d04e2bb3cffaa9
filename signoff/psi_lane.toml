include = ["signoff/psi_lane.limits.toml", "signoff/psi_lane.sources.toml"]
design = "designs/psi_lane.json"

[vars]
lane_build = "build/psi_lane"

[files]
synth = "$lane_build/1_synth.v"
odb = "$lane_build/6_final.odb"
gds = "$lane_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psi_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psi_lane/shift.sdc"]

# The top decides no grant while a record is being collected, so a request
# held too long after a grant never reaches its outputs. This bench drives the
# lane's own ports. Seeds 18, 9 and 31 each give a grant with the other slot's
# record also ready and a grant three cycles after the one before.
[[extra_bench]]
top = "psi_lane_tb"
files = ["tb/psi_lane_bench_pkg.sv", "tb/psi_lane_tb.sv"]
# psi_lane_dut.svh goes in through inc: under files it would be compiled on
# its own, outside a module, and stop the build.
inc = ["tb"]
plusargs = [
  "+case=tests/cases/lane/workload.txt +grant=once +sustained",
  "+case=tests/cases/lane/mixed.txt +grant=once",
  "+case=tests/cases/lane/mixed.txt +grant=random +seed=18",
  "+case=tests/cases/lane/queue_rules.txt +grant=random +seed=9",
  "+case=tests/cases/lane/special.txt +grant=random +seed=31",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# Yosys folds the ray-load table's lookup into the intake's copy of the
# schedule wheel (memory_dff merges the address register into a 32-entry ROM),
# so that flip-flop holds RAY_LOAD_SLOT[wheel] rather than wheel.
[[retimed]]
registers = ["u_intake.wheel"]
reason = "synthesis moves the intake's wheel register behind the ray-load table's lookup"

# The load bus carries a particle word whole. The lane reads neither its tag
# (the top has already matched it to a context) nor its reserved bits.
[[allow]]
what = "unread_input"
names = ["load_data[408]", "load_data[409]", "load_data[410]", "load_data[411]", "load_data[412]", "load_data[413]", "load_data[414]", "load_data[415]", "load_data[416]", "load_data[417]", "load_data[418]", "load_data[419]", "load_data[420]", "load_data[421]", "load_data[422]", "load_data[423]", "load_data[426]", "load_data[427]", "load_data[428]", "load_data[429]", "load_data[430]", "load_data[431]", "load_data[432]", "load_data[433]", "load_data[434]", "load_data[435]", "load_data[436]", "load_data[437]", "load_data[438]", "load_data[439]", "load_data[440]", "load_data[441]", "load_data[442]", "load_data[443]", "load_data[444]", "load_data[445]", "load_data[446]", "load_data[447]"]
reason = "tag and reserved bits of the particle word on the load bus are read only by the top"

# Lane port budgets: every functional port is registered on both sides, and
# the top's flop and its spine wiring take 700 ps of the period each way
# (derived in the specification, Budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 0.7]
output_ns = [0.1, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 3.0]
output_ns = [0.1, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
