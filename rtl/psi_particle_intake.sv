// Particle intake and lane credits. A particle is looked up in the cycle
// after its handshake and enters a three-entry queue when its tag matches an
// open context, or is dropped when none does. part_ready rises only when the
// queue can take every particle already accepted, so a lookup never waits.
// The queue sends its oldest particle when the lane has a credit, the load
// bus carries no ray and that particle's ray has been loaded.
module psi_particle_intake
  import psi_pkg::*;
#(
  localparam int TAG_BITS = PART_LAST_BIT - PART_TAG_LSB
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // particle port
  input  logic part_valid,
  output logic part_ready,
  input  logic [PARTICLE_BITS-1:0] part_data,

  // context table
  input  logic [CONTEXTS-1:0] context_open,
  input  logic [CONTEXTS-1:0][TAG_BITS-1:0] context_tag,
  output logic [CONTEXTS-1:0] context_close,

  // ray intake
  input  logic ray_waiting,
  input  logic [LANE_BITS-1:0] ray_lane,
  input  logic ray_slot,
  input  logic ray_load,

  // lanes
  input  logic [LANES-1:0] lane_credit,

  // particle load
  output logic particle_send,
  output logic [LANE_BITS-1:0] particle_lane,
  output logic particle_slot,
  output logic [PARTICLE_BITS-1:0] particle_data,

  // events
  output logic particle_accepted,
  output logic particle_dropped
);

  localparam int ENTRIES = 3;
  localparam int INDEX_BITS = 2;
  localparam int COUNT_BITS = 2;
  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1);

  logic take;
  logic part_full;
  logic [PARTICLE_BITS-1:0] part_register;
  logic [TAG_BITS-1:0] part_tag;
  logic part_last;
  logic part_gated_clk;
  logic [CONTEXTS-1:0] match;
  logic matched;
  logic [LANE_BITS-1:0] match_lane;
  logic match_slot;
  logic enqueue;
  logic [ENTRIES-1:0][PARTICLE_BITS-1:0] entry_data;
  logic [ENTRIES-1:0][LANE_BITS-1:0] entry_lane;
  logic [ENTRIES-1:0] entry_slot;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [LANES-1:0] credit_return;
  logic [LANES-1:0][CREDIT_BITS-1:0] credits;
  logic head_valid;
  logic head_credit;
  logic head_blocked;

  assign take = part_valid && part_ready;

  // input register
  psi_clock_gate u_part_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(part_gated_clk)
  );

  always_ff @(posedge part_gated_clk) begin
    part_register <= part_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_full <= 1'b0;
    else
      part_full <= take;
  end

  // tag lookup
  assign part_tag = part_register[PART_TAG_LSB +: TAG_BITS];
  assign part_last = part_register[PART_LAST_BIT];

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      match[k] = context_open[k] && context_tag[k] == part_tag;
    end
  end

  always_comb begin
    match_lane = '0;
    match_slot = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      match_lane = match_lane | ({LANE_BITS{match[k]}} & LANE_BITS'(k % LANES));
      match_slot = match_slot | (match[k] && k >= LANES);
    end
  end

  assign matched = |match;
  assign enqueue = part_full && matched;
  assign context_close = {CONTEXTS{part_full && part_last}} & match;

  // queue entries
  // The entry is written on every lookup, matched or not. Only a match
  // advances the write index, so a dropped particle leaves a free entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic entry_gated_clk;
    logic [PARTICLE_BITS-1:0] data;
    logic [LANE_BITS-1:0] lane;
    logic slot;

    psi_clock_gate u_entry_gate (
      .clk(clk),
      .enable(part_full && write_index == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      data <= part_register;
      lane <= match_lane;
      slot <= match_slot;
    end

    assign entry_data[i] = data;
    assign entry_lane[i] = lane;
    assign entry_slot[i] = slot;
  end

  // queue head
  assign head_valid = count != '0;
  assign particle_lane = entry_lane[read_index];
  assign particle_slot = entry_slot[read_index];
  assign particle_data = entry_data[read_index];
  assign head_credit = credits[particle_lane] != '0;
  assign head_blocked = ray_waiting && ray_lane == particle_lane && ray_slot == particle_slot;
  assign particle_send = head_valid && head_credit && !ray_load && !head_blocked;

  // queue pointers
  assign count_next = count + COUNT_BITS'(enqueue) - COUNT_BITS'(particle_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (enqueue)
        write_index <= write_index == INDEX_BITS'(ENTRIES - 1) ? '0 : write_index + 1'b1;
      if (particle_send)
        read_index <= read_index == INDEX_BITS'(ENTRIES - 1) ? '0 : read_index + 1'b1;
    end
  end

  // The particle accepted now is looked up in the next cycle and may find
  // the queue without a send, so ready needs room for both that particle
  // and the one in the input register.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      part_ready <= 1'b0;
    else if (take)
      part_ready <= count_next <= COUNT_BITS'(ENTRIES - 2);
    else
      part_ready <= count_next <= COUNT_BITS'(ENTRIES - 1);
  end

  // lane credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= '0;
    else
      credit_return <= lane_credit;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n)
        credits[lane] <= CREDIT_BITS'(LANE_CREDITS);
      else
        credits[lane] <= credits[lane] + CREDIT_BITS'(credit_return[lane]) - CREDIT_BITS'(particle_send && particle_lane == LANE_BITS'(lane));
    end
  end

  assign particle_accepted = take;
  assign particle_dropped = part_full && !matched;

endmodule
