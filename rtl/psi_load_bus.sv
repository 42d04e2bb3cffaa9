// Load distribution along the spine. A ray load goes ahead of a particle into
// the centre register, and each side carries the word outward through one
// stage register for every group of two lane columns. A lane takes its load
// from its own group's stage, g + 1 cycles after the centre register.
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
  output logic [LANES-1:0] load_kind,
  output logic [LANES-1:0] load_slot,
  output logic [LANES-1:0][LOAD_BITS-1:0] load_data
);

  logic [LANES-1:0] centre_valid;
  logic centre_kind;
  logic centre_slot;
  logic [LOAD_BITS-1:0] centre_data;
  logic centre_gated_clk;

  logic [1:0][GROUPS-1:0][LANES-1:0] side_valid;
  logic [1:0][GROUPS-1:0] side_kind;
  logic [1:0][GROUPS-1:0] side_slot;
  logic [1:0][GROUPS-1:0][LOAD_BITS-1:0] side_data;

  // centre register
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n)
        centre_valid[lane] <= 1'b0;
      else if (ray_load)
        centre_valid[lane] <= ray_lane == LANE_BITS'(lane);
      else
        centre_valid[lane] <= particle_send && particle_lane == LANE_BITS'(lane);
    end
  end

  psi_clock_gate u_load_gate (
    .clk(clk),
    .enable(ray_load || particle_send),
    .test_enable(scan_en),
    .gated_clk(centre_gated_clk)
  );

  always_ff @(posedge centre_gated_clk) begin
    if (ray_load) begin
      centre_kind <= LOAD_RAY;
      centre_slot <= ray_slot;
      centre_data <= LOAD_BITS'(ray_data);
    end else begin
      centre_kind <= LOAD_PARTICLE;
      centre_slot <= particle_slot;
      centre_data <= particle_data;
    end
  end

  // side stages
  // A stage keeps the valid bits of the lanes in its group and beyond, and
  // its word is clocked only for a load to one of them. The keep attribute
  // names the flip-flops after the stage rather than after a lane's port.
  for (genvar side = 0; side < 2; side++) begin : gen_side
    for (genvar group = 0; group < side_groups(side); group++) begin : gen_group
      localparam logic [LANES-1:0] REACH = lanes_from(side, group);

      logic [LANES-1:0] feed_valid;
      logic feed_kind;
      logic feed_slot;
      logic [LOAD_BITS-1:0] feed_data;
      logic stage_gated_clk;
      (* keep *) logic [LANES-1:0] stage_valid;
      (* keep *) logic stage_kind;
      (* keep *) logic stage_slot;
      (* keep *) logic [LOAD_BITS-1:0] stage_data;

      if (group == 0) begin : gen_centre_feed
        assign feed_valid = centre_valid;
        assign feed_kind = centre_kind;
        assign feed_slot = centre_slot;
        assign feed_data = centre_data;
      end else begin : gen_stage_feed
        assign feed_valid = side_valid[side][group-1];
        assign feed_kind = side_kind[side][group-1];
        assign feed_slot = side_slot[side][group-1];
        assign feed_data = side_data[side][group-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          stage_valid <= '0;
        else
          stage_valid <= feed_valid & REACH;
      end

      psi_clock_gate u_stage_gate (
        .clk(clk),
        .enable(|(feed_valid & REACH)),
        .test_enable(scan_en),
        .gated_clk(stage_gated_clk)
      );

      always_ff @(posedge stage_gated_clk) begin
        stage_kind <= feed_kind;
        stage_slot <= feed_slot;
        stage_data <= feed_data;
      end

      assign side_valid[side][group] = stage_valid;
      assign side_kind[side][group] = stage_kind;
      assign side_slot[side][group] = stage_slot;
      assign side_data[side][group] = stage_data;
    end

    for (genvar group = side_groups(side); group < GROUPS; group++) begin : gen_unused
      assign side_valid[side][group] = '0;
      assign side_kind[side][group] = 1'b0;
      assign side_slot[side][group] = 1'b0;
      assign side_data[side][group] = '0;
    end
  end

  // lane ports
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign load_valid[lane] = side_valid[lane_side(lane)][lane_group(lane)][lane];
    assign load_kind[lane] = side_kind[lane_side(lane)][lane_group(lane)];
    assign load_slot[lane] = side_slot[lane_side(lane)][lane_group(lane)];
    assign load_data[lane] = side_data[lane_side(lane)][lane_group(lane)];
  end

endmodule
