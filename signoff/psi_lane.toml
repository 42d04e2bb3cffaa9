include = "signoff/psi_lane.limits.toml"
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
