// Load bus register at the spine, where a ray load goes ahead of a particle
module psi_load_bus
  import psi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sources
  input  logic ray_load,
  input  logic [LANE_BITS-1:0] ray_lane,
  input  logic ray_slot,
  input  logic [RAY_BITS-1:0] ray_data,
  input  logic particle_send,
  input  logic [LANE_BITS-1:0] particle_lane,
  input  logic particle_slot,
  input  logic [PARTICLE_BITS-1:0] particle_data,

  // lanes
  output logic [LANES-1:0] load_valid,
  output logic load_kind,
  output logic load_slot,
  output logic [LOAD_BITS-1:0] load_data
);

  logic load_gated_clk;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n)
        load_valid[lane] <= 1'b0;
      else if (ray_load)
        load_valid[lane] <= ray_lane == LANE_BITS'(lane);
      else
        load_valid[lane] <= particle_send && particle_lane == LANE_BITS'(lane);
    end
  end

  psi_clock_gate u_load_gate (
    .clk(clk),
    .enable(ray_load || particle_send),
    .test_enable(scan_en),
    .gated_clk(load_gated_clk)
  );

  always_ff @(posedge load_gated_clk) begin
    if (ray_load) begin
      load_kind <= LOAD_RAY;
      load_slot <= ray_slot;
      load_data <= LOAD_BITS'(ray_data);
    end else begin
      load_kind <= LOAD_PARTICLE;
      load_slot <= particle_slot;
      load_data <= particle_data;
    end
  end

endmodule
