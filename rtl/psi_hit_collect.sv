// Hit collection. Lane requests are granted round robin, one grant at a
// time and only while a record buffer is free for all three beats. The
// granted lane's beats come back over an AND-OR bus into one register and
// fill that buffer. Full buffers drain in order through the hit output
// register, and the third beat's handshake frees the record's context.
module psi_hit_collect
  import psi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // lanes
  input  logic [LANES-1:0] lane_rec_request,
  input  logic [LANES-1:0] lane_rec_valid,
  input  logic [LANES-1:0][HIT_BITS-1:0] lane_rec_data,
  output logic [LANES-1:0] rec_grant,

  // hit port
  output logic hit_valid,
  input  logic hit_ready,
  output logic [HIT_BITS-1:0] hit_data,

  // context release
  output logic [CONTEXTS-1:0] context_release,
  output logic record_sent
);

  localparam int BUFFERS = 2;
  localparam int BEATS = RECORD_BITS / HIT_BITS;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int SLOT_BIT = 19;

  logic [LANES-1:0] request;
  logic [LANES-1:0] beat_valid_lane;
  logic [HIT_BITS-1:0] bus_data;
  logic [HIT_BITS-1:0] beat_data;
  logic [LANES-1:0] select;
  logic beat_valid;
  logic last_beat;
  logic [BEAT_BITS-1:0] collect_beat;
  logic grant_busy;
  logic [LANES-1:0] after_select;
  logic [LANES-1:0] upper_request;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] pick;
  logic [LANE_BITS-1:0] pick_lane;
  logic grant;
  logic fill_buffer;
  logic target_buffer;
  logic [BUFFERS-1:0] reserved;
  logic [BUFFERS-1:0] complete;
  logic [BUFFERS-1:0][LANE_BITS-1:0] buffer_lane;
  logic [BUFFERS-1:0] buffer_slot;
  logic [BUFFERS*BEATS-1:0][HIT_BITS-1:0] buffer_data;
  logic read_buffer;
  logic [BEAT_BITS-1:0] read_beat;
  logic [HIT_BITS-1:0] read_data;
  logic out_load;
  logic hit_last;
  logic [LANE_BITS-1:0] hit_lane;
  logic hit_slot;
  logic hit_gated_clk;

  // lane outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      beat_valid_lane <= '0;
    end else begin
      request <= lane_rec_request;
      beat_valid_lane <= lane_rec_valid;
    end
  end

  // collection bus
  always_comb begin
    bus_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_data = bus_data | (lane_rec_data[lane] & {HIT_BITS{select[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= bus_data;
  end

  assign beat_valid = |(beat_valid_lane & select);
  assign last_beat = beat_valid && collect_beat == BEAT_BITS'(BEATS - 1);

  // round-robin pick, starting after the last lane granted
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      after_select[lane] = seen;
      seen = seen || select[lane];
    end
  end

  assign upper_request = request & after_select;
  assign candidates = upper_request != '0 ? upper_request : request;

  always_comb begin
    logic below;
    below = 1'b0;
    pick_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick[lane] = candidates[lane] && !below;
      below = below || candidates[lane];
      pick_lane = pick_lane | ({LANE_BITS{pick[lane]}} & LANE_BITS'(lane));
    end
  end

  // grant
  // Buffers are filled alternately. The next grant may go out in the cycle
  // that collects the third beat of the previous one.
  assign target_buffer = !fill_buffer;
  assign grant = (!grant_busy || last_beat) && !reserved[target_buffer] && request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_grant <= '0;
      select <= LANES'(1) << (LANES - 1);
      grant_busy <= 1'b0;
      fill_buffer <= 1'b1;
    end else begin
      rec_grant <= grant ? pick : '0;
      if (grant) begin
        select <= pick;
        fill_buffer <= target_buffer;
      end
      grant_busy <= grant || (grant_busy && !last_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (grant)
      buffer_lane[target_buffer] <= pick_lane;
  end

  // beat count
  always_ff @(posedge clk) begin
    if (!rst_n)
      collect_beat <= '0;
    else if (last_beat)
      collect_beat <= '0;
    else if (beat_valid)
      collect_beat <= collect_beat + 1'b1;
  end

  // record buffers
  // Beat 0 brings the lane's slot in bit 19, which is zero in the record.
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_buffer
    for (genvar beat = 0; beat < BEATS; beat++) begin : gen_beat
      logic beat_gated_clk;
      logic [HIT_BITS-1:0] data;

      psi_clock_gate u_beat_gate (
        .clk(clk),
        .enable(beat_valid && fill_buffer == 1'(buffer) && collect_beat == BEAT_BITS'(beat)),
        .test_enable(scan_en),
        .gated_clk(beat_gated_clk)
      );

      if (beat == 0) begin : gen_slot
        logic slot;

        always_ff @(posedge beat_gated_clk) begin
          data <= {beat_data[HIT_BITS-1:SLOT_BIT+1], 1'b0, beat_data[SLOT_BIT-1:0]};
          slot <= beat_data[SLOT_BIT];
        end

        assign buffer_slot[buffer] = slot;
      end else begin : gen_plain
        always_ff @(posedge beat_gated_clk) begin
          data <= beat_data;
        end
      end

      assign buffer_data[buffer*BEATS + beat] = data;
    end
  end

  // buffer states
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (!rst_n) begin
        reserved[buffer] <= 1'b0;
        complete[buffer] <= 1'b0;
      end else begin
        if (grant && target_buffer == 1'(buffer))
          reserved[buffer] <= 1'b1;
        else if (out_load && read_buffer == 1'(buffer) && read_beat == BEAT_BITS'(BEATS - 1))
          reserved[buffer] <= 1'b0;
        if (last_beat && fill_buffer == 1'(buffer))
          complete[buffer] <= 1'b1;
        else if (out_load && read_buffer == 1'(buffer) && read_beat == BEAT_BITS'(BEATS - 1))
          complete[buffer] <= 1'b0;
      end
    end
  end

  // buffer readout
  assign out_load = complete[read_buffer] && (!hit_valid || hit_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_beat <= '0;
    end else if (out_load) begin
      if (read_beat == BEAT_BITS'(BEATS - 1)) begin
        read_beat <= '0;
        read_buffer <= !read_buffer;
      end else begin
        read_beat <= read_beat + 1'b1;
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        read_data = read_data | (buffer_data[buffer*BEATS + beat] & {HIT_BITS{read_buffer == 1'(buffer) && read_beat == BEAT_BITS'(beat)}});
      end
    end
  end

  // hit output register
  psi_clock_gate u_hit_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(hit_gated_clk)
  );

  always_ff @(posedge hit_gated_clk) begin
    hit_data <= read_data;
    hit_last <= read_beat == BEAT_BITS'(BEATS - 1);
    hit_lane <= buffer_lane[read_buffer];
    hit_slot <= buffer_slot[read_buffer];
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      hit_valid <= 1'b0;
    else
      hit_valid <= out_load || (hit_valid && !hit_ready);
  end

  // context release
  assign record_sent = hit_valid && hit_ready && hit_last;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      context_release[k] = record_sent && hit_lane == LANE_BITS'(k % LANES) && hit_slot == 1'(k / LANES);
    end
  end

endmodule
