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

# The register port answers every access with OKAY.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "the AXI4-Lite port has no error response, so BRESP and RRESP are always OKAY"

# Registers are word-aligned, and the only writable register takes its two
# write-one-to-clear bits from the lowest byte.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 select no register, and the error register reads only write data bits 1:0 and their byte strobe"

[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
reason = "control reset, taken on the core clock through psi_sync; ctl_rst_n follows from a core flip-flop"
