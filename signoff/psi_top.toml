include = ["signoff/psi_top.limits.toml", "signoff/psi_top.sources.toml"]
design = "designs/psi_top.json"
patience = 4

[vars]
lane_views = "build/psi_lane"
top_build = "build/psi_top"
abstract_lef = "build/psi_lane/psi_lane.lef"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[macro]]
name = "psi_lane"
lef = "$abstract_lef"
gds = "build/psi_lane/6_final.gds"
lib = { slow = "$lane_views/psi_lane_slow.lib", typical = "$lane_views/psi_lane_typical.lib", fast = "$lane_views/psi_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/psi_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psi_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
reason = "control reset, taken on the core clock through psi_sync; ctl_rst_n follows from a core flip-flop"
