// Status counters and sticky error flags in the core domain
module psi_status
  import psi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_phase,

  // events
  input  logic ray_accepted,
  input  logic ray_dropped,
  input  logic particle_accepted,
  input  logic particle_dropped,
  input  logic record_sent,
  input  logic [LANES-1:0] lane_test_done,

  // control domain
  input  logic [1:0] error_clear,
  output logic [1:0] errors,
  output logic [31:0] ray_count,
  output logic [31:0] particle_count,
  output logic [31:0] test_count,
  output logic [31:0] record_count,
  output logic [31:0] dropped_particles,
  output logic [31:0] dropped_rays
);

  localparam int DONE_BITS = $clog2(LANES + 1);

  logic [LANES-1:0] test_done;
  logic [DONE_BITS-1:0] tests_finished;
  logic [1:0] clear;
  logic ray_event;
  logic ray_drop_event;
  logic particle_event;
  logic particle_drop_event;
  logic record_event;

  // We register the events first, so that no port input feeds a carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_event <= 1'b0;
      ray_drop_event <= 1'b0;
      particle_event <= 1'b0;
      particle_drop_event <= 1'b0;
      record_event <= 1'b0;
      test_done <= '0;
    end else begin
      ray_event <= ray_accepted;
      ray_drop_event <= ray_dropped;
      particle_event <= particle_accepted;
      particle_drop_event <= particle_dropped;
      record_event <= record_sent;
      test_done <= lane_test_done;
    end
  end

  always_comb begin
    tests_finished = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tests_finished = tests_finished + DONE_BITS'(test_done[lane]);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_count <= '0;
      particle_count <= '0;
      test_count <= '0;
      record_count <= '0;
      dropped_particles <= '0;
      dropped_rays <= '0;
    end else begin
      ray_count <= ray_count + 32'(ray_event);
      particle_count <= particle_count + 32'(particle_event);
      test_count <= test_count + 32'(tests_finished);
      record_count <= record_count + 32'(record_event);
      dropped_particles <= dropped_particles + 32'(particle_drop_event);
      dropped_rays <= dropped_rays + 32'(ray_drop_event);
    end
  end

  // The control domain holds a clear for a whole control cycle. We apply it
  // only in the first core cycle of that control cycle, where ctl_phase is low.
  assign clear = error_clear & {2{!ctl_phase}};

  // sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n)
      errors <= '0;
    else
      errors <= (errors & ~clear) | {ray_drop_event, particle_drop_event};
  end

endmodule
