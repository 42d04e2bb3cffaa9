# psi_top scan flip-flops
source flow/common/checkpoint.tcl
source flow/common/scan.tcl
load_checkpoint 2_2_pdn

swap_scan_flops scan_en
global_connect

save_checkpoint 2_3_scan
