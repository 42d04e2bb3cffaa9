// Lane intake: captures the loads addressed to this lane, holds a ray until its
// eight words are written into the register file on the reserved wheel positions,
// and keeps up to three particles in a ring in arrival order. Tests start and
// finish in arrival order, so an entry is free again by the time the ring's write
// pointer comes back to it, and a credit goes back to the top for each finished test.
module psi_lane_intake
  import psi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic         load_kind,
  input  logic         load_slot,
  input  logic [447:0] load_data,
  input  logic [4:0]   wheel,
  input  logic         slot_release,
  input  logic         release_slot,
  input  logic         test_start,
  input  logic         test_finish,
  input  logic [1:0]   finish_entry,
  output logic         ray_write,
  output logic [4:0]   ray_write_addr,
  output logic [31:0]  ray_write_data,
  output logic [1:0]   loaded,
  output logic [15:0]  slot_tag [SLOTS],
  output logic         waiting_valid,
  output logic [1:0]   waiting_entry,
  output logic         waiting_slot,
  output logic [383:0] entry_data [LANE_CREDITS],
  output logic [23:0]  entry_id [LANE_CREDITS],
  output logic         entry_last [LANE_CREDITS],
  output logic         entry_null [LANE_CREDITS],
  output logic         credit
);

  // load input register
  logic load_valid_q;
  logic load_kind_q;
  logic load_slot_q;
  logic [LOAD_BITS-1:0] load_data_q;
  logic load_clk;

  always_ff @(posedge clk) begin
    if (rst)
      load_valid_q <= 1'b0;
    else
      load_valid_q <= load_valid;
  end

  // The data bus is broadcast to every lane, so we clock it in only on our own valid.
  psi_clock_gate u_load_gate (
    .clk(clk),
    .enable(load_valid),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_kind_q <= load_kind;
    load_slot_q <= load_slot;
    load_data_q <= load_data;
  end

  logic ray_capture;
  logic particle_capture;

  assign ray_capture = load_valid_q & (load_kind_q == LOAD_RAY);
  assign particle_capture = load_valid_q & (load_kind_q == LOAD_PARTICLE);

  // ray holding register
  logic [RAY_TAG_LSB-1:0] ray_words;
  logic ray_slot;
  logic ray_clk;

  psi_clock_gate u_ray_gate (
    .clk(clk),
    .enable(ray_capture),
    .test_enable(scan_en),
    .gated_clk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_words <= load_data_q[RAY_TAG_LSB-1:0];
    ray_slot <= load_slot_q;
  end

  // slot tags
  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    always_ff @(posedge clk) begin
      if (ray_capture && load_slot_q == s)
        slot_tag[s] <= load_data_q[RAY_TAG_LSB +: 16];
    end
  end

  // ray load into the register file
  logic ray_pending;
  logic [2:0] ray_word;
  logic ray_done;

  assign ray_write = ray_pending & psi_schedule_pkg::RAY_LOAD_SLOT[wheel];
  assign ray_write_addr = {1'b0, ray_slot, ray_word};
  assign ray_write_data = ray_words[ray_word * 32 +: 32];
  assign ray_done = ray_write & (ray_word == 3'd7);

  always_ff @(posedge clk) begin
    if (rst)
      ray_pending <= 1'b0;
    else if (ray_capture)
      ray_pending <= 1'b1;
    else if (ray_done)
      ray_pending <= 1'b0;
  end

  // The word counter wraps to zero with the last write, ready for the next ray.
  always_ff @(posedge clk) begin
    if (rst)
      ray_word <= 3'd0;
    else if (ray_write)
      ray_word <= ray_word + 3'd1;
  end

  // loaded bits
  for (genvar s = 0; s < SLOTS; s++) begin : g_loaded
    always_ff @(posedge clk) begin
      if (rst)
        loaded[s] <= 1'b0;
      else if (ray_done && ray_slot == s)
        loaded[s] <= 1'b1;
      else if (slot_release && release_slot == s)
        loaded[s] <= 1'b0;
    end
  end

  // Entries are freed in the order they were filled, so the ring needs no free
  // list and finish_entry is not decoded.
  logic [1:0] write_pointer;
  logic [1:0] start_pointer;
  logic [LANE_CREDITS-1:0] waiting;

  always_ff @(posedge clk) begin
    if (rst)
      write_pointer <= 2'd0;
    else if (particle_capture)
      write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_pointer <= 2'd0;
    else if (test_start)
      start_pointer <= (start_pointer == 2'd2) ? 2'd0 : start_pointer + 2'd1;
  end

  // Waiting entries are contiguous from the start pointer, so any waiting bit
  // means the entry at the start pointer is waiting.
  assign waiting_valid = |waiting;
  assign waiting_entry = start_pointer;

  // particle buffer entries
  logic entry_slot [LANE_CREDITS];

  for (genvar k = 0; k < LANE_CREDITS; k++) begin : g_entry
    logic fill;
    logic entry_clk;
    logic [PART_ID_LSB-1:0] fields;
    logic [23:0] particle_id;
    logic last;
    logic null_particle;
    logic slot;

    assign fill = particle_capture & (write_pointer == k);

    always_ff @(posedge clk) begin
      if (rst)
        waiting[k] <= 1'b0;
      else if (fill)
        waiting[k] <= 1'b1;
      else if (test_start && start_pointer == k)
        waiting[k] <= 1'b0;
    end

    psi_clock_gate u_gate (
      .clk(clk),
      .enable(fill),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= load_data_q[PART_ID_LSB-1:0];
      particle_id <= load_data_q[PART_ID_LSB +: 24];
      last <= load_data_q[PART_LAST_BIT];
      null_particle <= load_data_q[PART_NULL_BIT];
      slot <= load_slot_q;
    end

    assign entry_data[k] = fields;
    assign entry_id[k] = particle_id;
    assign entry_last[k] = last;
    assign entry_null[k] = null_particle;
    assign entry_slot[k] = slot;
  end

  assign waiting_slot = entry_slot[start_pointer];

  // credit return
  always_ff @(posedge clk) begin
    if (rst)
      credit <= 1'b0;
    else
      credit <= test_finish;
  end

endmodule
