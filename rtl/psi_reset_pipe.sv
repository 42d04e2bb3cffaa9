// Reset pipelines of the core and control domains
module psi_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_sample_n,
  output logic lane_rst_n,
  output logic core_rst_n,
  output logic port_rst_n,
  output logic control_sync_n,
  output logic ctl_rst_n
);

  localparam int HOLD_CYCLES = 4;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  logic core_stage_n;
  logic [HOLD_BITS-1:0] control_hold;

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

  // control reset synchronizer
  psi_sync u_control_sync (
    .clk(clk),
    .d(s_axi_aresetn),
    .q(control_sync_n)
  );

  // ctl_rst_n rises five core edges after the synchronizer's output, so the
  // control domain still takes its reset at the first two divided ctl_clk
  // edges after a divider clear. It is a core flop, so the release is timed
  // to the control flops as a core-to-control path.
  always_ff @(posedge clk) begin
    if (!control_sync_n)
      control_hold <= HOLD_BITS'(HOLD_CYCLES);
    else if (control_hold != '0)
      control_hold <= control_hold - 1'b1;
  end

  always_ff @(posedge clk) begin
    ctl_rst_n <= control_sync_n && control_hold == '0;
  end

endmodule
