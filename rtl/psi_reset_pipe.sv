// Reset pipelines of the core and control domains
module psi_reset_pipe (
  input  logic clk,
  input  logic ctl_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_sample_n,
  output logic lane_rst_n,
  output logic core_rst_n,
  output logic port_rst_n,
  output logic ctl_rst_n
);

  logic core_stage_n;

  // core pipeline
  always_ff @(posedge clk) begin
    core_sample_n <= rst_n;
    core_stage_n <= core_sample_n;
    lane_rst_n <= core_stage_n;
  end

  // Each lane's input register is its own fourth stage. We copy that stage
  // here so that the top's logic leaves reset in the same cycle as the lanes.
  always_ff @(posedge clk) begin
    core_rst_n <= lane_rst_n;
  end

  // The stream handshake flops see the reset one cycle early, so no port
  // takes a transfer in the cycle before the core reset takes hold.
  always_ff @(posedge clk) begin
    port_rst_n <= core_stage_n && lane_rst_n;
  end

  // control domain
  always_ff @(posedge ctl_clk) begin
    ctl_rst_n <= s_axi_aresetn;
  end

endmodule
