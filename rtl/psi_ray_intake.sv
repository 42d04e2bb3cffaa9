// Ray intake and context table. The lowest free context is kept reserved,
// and a ray takes it at its handshake. In the next cycle the ray's tag is
// compared with every context that is open or still holds an unsent record,
// so a new tag opens the context and a tag in use drops the ray. A checked
// ray then waits in the input register until its lane has had no ray load
// for a whole period.
module psi_ray_intake
  import psi_pkg::*;
#(
  localparam int TAG_BITS = RAY_BITS - RAY_TAG_LSB
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // ray port
  input  logic ray_valid,
  output logic ray_ready,
  input  logic [RAY_BITS-1:0] ray_data,

  // context table
  output logic [CONTEXTS-1:0] context_free,
  output logic [CONTEXTS-1:0] context_open,
  output logic [CONTEXTS-1:0][TAG_BITS-1:0] context_tag,
  input  logic [CONTEXTS-1:0] context_close,
  input  logic [CONTEXTS-1:0] context_release,

  // ray load
  output logic ray_waiting,
  output logic [LANE_BITS-1:0] ray_lane,
  output logic ray_slot,
  output logic ray_load,
  output logic [RAY_BITS-1:0] ray_load_data,

  // events
  output logic ray_accepted,
  output logic ray_dropped
);

  localparam int TIMER_BITS = $clog2(PERIOD);

  logic take;
  logic ray_full;
  logic ray_checked;
  logic [RAY_BITS-1:0] ray_register;
  logic [TAG_BITS-1:0] ray_tag;
  logic [CONTEXTS-1:0] ray_context;
  logic check;
  logic reused;
  logic drop;
  logic stay;
  logic [LANES-1:0][TIMER_BITS-1:0] spacing;
  logic lane_quiet;
  logic lane_quiet_next;
  logic reserved_quiet_next;
  logic [CONTEXTS-1:0] lowest_free;
  logic [LANE_BITS-1:0] lowest_lane;
  logic lowest_slot;
  logic [LANE_BITS-1:0] reserved_lane;
  logic reserved_slot;
  logic [CONTEXTS-1:0] reserved_context;
  logic any_free;
  logic ray_gated_clk;

  assign take = ray_valid && ray_ready;

  // input register
  psi_clock_gate u_ray_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(ray_gated_clk)
  );

  always_ff @(posedge ray_gated_clk) begin
    ray_register <= ray_data;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ray_lane <= reserved_lane;
      ray_slot <= reserved_slot;
    end
  end

  assign ray_tag = ray_register[RAY_TAG_LSB +: TAG_BITS];

  // context of the registered ray
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      ray_context[k] = ray_lane == LANE_BITS'(k % LANES) && ray_slot == 1'(k / LANES);
    end
  end

  // tag check
  // A closed context keeps its tag until its record's third beat is taken.
  // The ray's own context is left out, since it is not free yet and still
  // holds the tag of its previous ray.
  always_comb begin
    reused = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      reused = reused || (!context_free[k] && !ray_context[k] && context_tag[k] == ray_tag);
    end
  end

  assign check = ray_full && !ray_checked;
  assign drop = check && reused;
  assign ray_load = ray_full && ray_checked && lane_quiet;
  assign stay = ray_full && !drop && !ray_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_full <= 1'b0;
      ray_checked <= 1'b0;
    end else begin
      ray_full <= take || stay;
      ray_checked <= stay;
    end
  end

  // load spacing
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n)
        spacing[lane] <= '0;
      else if (ray_load && ray_lane == LANE_BITS'(lane))
        spacing[lane] <= TIMER_BITS'(PERIOD - 1);
      else if (spacing[lane] != '0)
        spacing[lane] <= spacing[lane] - 1'b1;
    end
  end

  // We keep the spacing test of the registered ray's lane in a flop, so the
  // load bus select comes straight from flops. A timer at one or zero reads
  // zero in the next cycle unless that lane takes a ray load now.
  assign lane_quiet_next = spacing[ray_lane] <= TIMER_BITS'(1);
  assign reserved_quiet_next = spacing[reserved_lane] <= TIMER_BITS'(1) && !(ray_load && ray_lane == reserved_lane);

  always_ff @(posedge clk) begin
    if (take)
      lane_quiet <= reserved_quiet_next;
    else
      lane_quiet <= lane_quiet_next;
  end

  // reservation
  always_comb begin
    logic below;
    below = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      lowest_free[k] = context_free[k] && !below;
      below = below || context_free[k];
    end
  end

  always_comb begin
    lowest_lane = '0;
    lowest_slot = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      lowest_lane = lowest_lane | ({LANE_BITS{lowest_free[k]}} & LANE_BITS'(k % LANES));
      lowest_slot = lowest_slot | (lowest_free[k] && k >= LANES);
    end
  end

  assign any_free = |context_free;

  // The reservation is stale for one cycle after a take, which is harmless
  // because ray_ready is low in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_lane <= '0;
      reserved_slot <= 1'b0;
    end else begin
      reserved_lane <= lowest_lane;
      reserved_slot <= lowest_slot;
    end
  end

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      reserved_context[k] = reserved_lane == LANE_BITS'(k % LANES) && reserved_slot == 1'(k / LANES);
    end
  end

  // ray port
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      ray_ready <= 1'b0;
    else
      ray_ready <= !take && any_free && (!stay || lane_quiet_next);
  end

  // context states
  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (!rst_n) begin
        context_free[k] <= 1'b1;
        context_open[k] <= 1'b0;
      end else begin
        context_free[k] <= (context_free[k] && !(take && reserved_context[k])) || (drop && ray_context[k]) || context_release[k];
        context_open[k] <= (context_open[k] && !context_close[k]) || (check && !reused && ray_context[k]);
      end
    end
  end

  // tag table
  for (genvar k = 0; k < CONTEXTS; k++) begin : gen_tag
    logic tag_gated_clk;
    logic [TAG_BITS-1:0] tag;

    psi_clock_gate u_tag_gate (
      .clk(clk),
      .enable(check && ray_context[k]),
      .test_enable(scan_en),
      .gated_clk(tag_gated_clk)
    );

    always_ff @(posedge tag_gated_clk) begin
      tag <= ray_tag;
    end

    assign context_tag[k] = tag;
  end

  assign ray_waiting = ray_full;
  assign ray_load_data = ray_register;
  assign ray_accepted = take;
  assign ray_dropped = drop;

endmodule
