`verilator_config
// The top's own chains are stitched by the flow.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/psi_top.sv" -match "*'scan_in'*"
// Word decode, and ERRORS is the only register with writable bits.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/psi_axil.sv" -match "*s_axi_*"
