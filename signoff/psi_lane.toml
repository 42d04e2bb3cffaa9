include = ["signoff/psi_lane.limits.toml", "signoff/psi_lane.sources.toml"]
design = "designs/psi_lane.json"

[files]
synth = "build/psi_lane/1_synth.v"
odb = "build/psi_lane/6_final.odb"
gds = "build/psi_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psi_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psi_lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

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
