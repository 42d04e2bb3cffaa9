// Control clock: the core clock with every other edge gated off
module psi_clock_div (
  input  logic clk,
  input  logic core_sample_n,
  input  logic control_sync_n,
  input  logic scan_en,
  output logic ctl_clk,
  output logic ctl_phase
);

  logic clear;

  // The divider is cleared only while both domains are in reset, and then
  // holds the gate open so that the control domain's reset still sees edges.
  // Both inputs are core flops, the control one behind its synchronizer.
  assign clear = !core_sample_n && !control_sync_n;

  always_ff @(posedge clk) begin
    if (clear)
      ctl_phase <= 1'b1;
    else
      ctl_phase <= !ctl_phase;
  end

  psi_clock_gate u_ctl_gate (
    .clk(clk),
    .enable(ctl_phase),
    .test_enable(scan_en),
    .gated_clk(ctl_clk)
  );

endmodule
