// Hit collection. Lane requests are registered at the spine's centre and
// granted round robin, at most one grant in three cycles and only while a
// record buffer is free for all three beats. The grant reaches an inner lane
// through one more register than an outer lane, and the beats come back on
// an OR chain along each side, so every lane's first beat is collected seven
// cycles after its grant decision. Buffers fill and drain in grant order
// through the hit output register, and the third beat's handshake frees the
// record's buffer and context.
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

  localparam int BUFFERS = 3;
  localparam int BUFFER_BITS = $clog2(BUFFERS);
  localparam int BEATS = RECORD_BITS / HIT_BITS;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int SLOT_BIT = 19;

  logic [LANES-1:0] request;
  logic [LANES-1:0] outstanding;
  logic [LANES-1:0] collected;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] select;
  logic [LANES-1:0] after_select;
  logic [LANES-1:0] upper_request;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] pick;
  logic [LANE_BITS-1:0] pick_lane;
  logic [BEATS-2:0] grant_recent;
  logic grant;
  logic [LANES-1:0] centre_grant;

  logic [1:0][GROUPS-1:0] side_valid;
  logic [1:0][GROUPS-1:0][HIT_BITS-1:0] side_data;
  logic beat_valid;
  logic [HIT_BITS-1:0] beat_data;
  logic last_beat;
  logic [BEAT_BITS-1:0] collect_beat;

  logic [BUFFER_BITS-1:0] grant_buffer;
  logic [BUFFER_BITS-1:0] fill_buffer;
  logic [BUFFER_BITS-1:0] read_buffer;
  logic [BUFFERS-1:0] reserved;
  logic [BUFFERS-1:0] complete;
  logic [BUFFERS-1:0][LANE_BITS-1:0] buffer_lane;
  logic [BUFFERS-1:0] buffer_slot;
  logic [BUFFERS*BEATS-1:0][HIT_BITS-1:0] buffer_data;
  logic [BEAT_BITS-1:0] read_beat;
  logic [HIT_BITS-1:0] read_data;
  logic out_load;
  logic hit_last;
  logic [LANE_BITS-1:0] hit_lane;
  logic hit_slot;
  logic [BUFFER_BITS-1:0] hit_buffer;
  logic hit_gated_clk;

  function automatic logic [BUFFER_BITS-1:0] next_buffer(logic [BUFFER_BITS-1:0] buffer);
    return buffer == BUFFER_BITS'(BUFFERS - 1) ? '0 : buffer + 1'b1;
  endfunction

  // requests
  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= '0;
    else
      request <= lane_rec_request;
  end

  // A granted lane stays out of the round robin until its third beat is in
  // the collection register. Its registered request has followed the grant
  // by then, so a lane with its other slot's record ready may be granted in
  // that same cycle.
  assign collected = last_beat ? LANES'(1) << buffer_lane[fill_buffer] : '0;
  assign eligible = request & ~(outstanding & ~collected);

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= (outstanding & ~collected) | (grant ? pick : '0);
  end

  // round-robin pick, starting after the last lane granted
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      after_select[lane] = seen;
      seen = seen || select[lane];
    end
  end

  assign upper_request = eligible & after_select;
  assign candidates = upper_request != '0 ? upper_request : eligible;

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
  // A record takes the chain for three cycles, so grants are at least three
  // cycles apart. Every lane's beats are collected at the same distance from
  // its grant, so that spacing keeps records apart on the whole chain.
  assign grant = grant_recent == '0 && !reserved[grant_buffer] && eligible != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_grant <= '0;
      grant_recent <= '0;
      select <= LANES'(1) << (LANES - 1);
      grant_buffer <= '0;
    end else begin
      centre_grant <= grant ? pick : '0;
      grant_recent <= {grant_recent[BEATS-3:0], grant};
      if (grant) begin
        select <= pick;
        grant_buffer <= next_buffer(grant_buffer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant)
      buffer_lane[grant_buffer] <= pick_lane;
  end

  // spine
  // Per side and group, from the centre out: the grant delay of the group's
  // lanes, G - g registers, and the chain register that ORs the beats of
  // the group's lanes, each masked by its own rec_valid, into the chain from
  // the groups beyond. The chain data is clocked every cycle, so an idle
  // chain holds zeros whatever a lane's port shows. The keep attribute names
  // the flip-flops after their registers rather than after a lane's port.
  for (genvar side = 0; side < 2; side++) begin : gen_side
    for (genvar group = 0; group < side_groups(side); group++) begin : gen_group
      localparam logic [LANES-1:0] MEMBERS = lanes_from(side, group) & ~lanes_from(side, group + 1);
      localparam int DELAYS = GROUPS - group;

      (* keep *) logic [DELAYS-1:0][LANES-1:0] grant_delay;
      (* keep *) logic chain_valid;
      (* keep *) logic [HIT_BITS-1:0] chain_data;
      logic outer_valid;
      logic [HIT_BITS-1:0] outer_data;
      logic [HIT_BITS-1:0] column_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          grant_delay <= '0;
        end else begin
          grant_delay[0] <= centre_grant & MEMBERS;
          for (int delay = 1; delay < DELAYS; delay++)
            grant_delay[delay] <= grant_delay[delay-1];
        end
      end

      for (genvar lane = 0; lane < LANES; lane++) begin : gen_grant
        if (MEMBERS[lane]) begin : gen_member
          assign rec_grant[lane] = grant_delay[DELAYS-1][lane];
        end
      end

      if (group == side_groups(side) - 1) begin : gen_chain_end
        assign outer_valid = 1'b0;
        assign outer_data = '0;
      end else begin : gen_chain_link
        assign outer_valid = side_valid[side][group+1];
        assign outer_data = side_data[side][group+1];
      end

      always_comb begin
        column_data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (MEMBERS[lane])
            column_data = column_data | (lane_rec_data[lane] & {HIT_BITS{lane_rec_valid[lane]}});
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          chain_valid <= 1'b0;
        else
          chain_valid <= outer_valid || |(lane_rec_valid & MEMBERS);
      end

      always_ff @(posedge clk) begin
        chain_data <= outer_data | column_data;
      end

      assign side_valid[side][group] = chain_valid;
      assign side_data[side][group] = chain_data;

`ifndef SYNTHESIS
      // The checks start once the core reset has been held long enough to
      // flush the chain's data registers, which have no reset.
      int reset_cycles;
      logic checks_armed;

      initial begin
        reset_cycles = 0;
        checks_armed = 1'b0;
      end

      always @(posedge clk) begin
        reset_cycles <= rst_n ? 0 : reset_cycles + 1;
        if (!rst_n && reset_cycles >= GROUPS + 2)
          checks_armed <= 1'b1;
      end

      // one beat at a time, and no data without a valid
      always @(posedge clk) begin
        if (rst_n && checks_armed) begin
          assert ($onehot0({outer_valid, lane_rec_valid & MEMBERS}))
            else $error("two beats meet at chain register %0d of side %0d", group, side);
          assert (chain_valid || chain_data == '0)
            else $error("chain register %0d of side %0d holds data without a valid beat", group, side);
        end
      end
`endif
    end

    for (genvar group = side_groups(side); group < GROUPS; group++) begin : gen_unused
      assign side_valid[side][group] = 1'b0;
      assign side_data[side][group] = '0;
    end
  end

  // collection register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= side_valid[WEST][0] || side_valid[EAST][0];
  end

  always_ff @(posedge clk) begin
    beat_data <= side_data[WEST][0] | side_data[EAST][0];
  end

  assign last_beat = beat_valid && collect_beat == BEAT_BITS'(BEATS - 1);

  // beat count
  always_ff @(posedge clk) begin
    if (!rst_n)
      collect_beat <= '0;
    else if (last_beat)
      collect_beat <= '0;
    else if (beat_valid)
      collect_beat <= collect_beat + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_buffer <= '0;
    else if (last_beat)
      fill_buffer <= next_buffer(fill_buffer);
  end

  // record buffers
  // Beat 0 brings the lane's slot in bit 19, which is zero in the record.
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_buffer
    for (genvar beat = 0; beat < BEATS; beat++) begin : gen_beat
      logic beat_gated_clk;
      logic [HIT_BITS-1:0] data;

      psi_clock_gate u_beat_gate (
        .clk(clk),
        .enable(beat_valid && fill_buffer == BUFFER_BITS'(buffer) && collect_beat == BEAT_BITS'(beat)),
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
  // A buffer is reserved from its grant to its third beat's handshake at the
  // hit port, and complete from its third beat's collection to that beat's
  // move into the hit output register.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (!rst_n) begin
        reserved[buffer] <= 1'b0;
        complete[buffer] <= 1'b0;
      end else begin
        if (grant && grant_buffer == BUFFER_BITS'(buffer))
          reserved[buffer] <= 1'b1;
        else if (record_sent && hit_buffer == BUFFER_BITS'(buffer))
          reserved[buffer] <= 1'b0;
        if (last_beat && fill_buffer == BUFFER_BITS'(buffer))
          complete[buffer] <= 1'b1;
        else if (out_load && read_buffer == BUFFER_BITS'(buffer) && read_beat == BEAT_BITS'(BEATS - 1))
          complete[buffer] <= 1'b0;
      end
    end
  end

  // buffer readout
  assign out_load = complete[read_buffer] && (!hit_valid || hit_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= '0;
      read_beat <= '0;
    end else if (out_load) begin
      if (read_beat == BEAT_BITS'(BEATS - 1)) begin
        read_beat <= '0;
        read_buffer <= next_buffer(read_buffer);
      end else begin
        read_beat <= read_beat + 1'b1;
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        read_data = read_data | (buffer_data[buffer*BEATS + beat] & {HIT_BITS{read_buffer == BUFFER_BITS'(buffer) && read_beat == BEAT_BITS'(beat)}});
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
    hit_buffer <= read_buffer;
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

`ifndef SYNTHESIS
  // The checks start once the core reset has been held long enough to
  // flush the chain's data registers, which have no reset.
  int reset_cycles;
  logic checks_armed;

  initial begin
    reset_cycles = 0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= GROUPS + 2)
      checks_armed <= 1'b1;
  end

  // Each lane's beats are counted at its port and taken as collected when
  // they reach the collection register, g + 2 cycles later. A grant must find
  // every earlier beat of its lane collected by the end of the cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_owed
    localparam int COLLECT = lane_group(lane) + 2;

    logic [COLLECT-1:0] beat_delay;
    int owed;

    always @(posedge clk) begin
      beat_delay <= COLLECT'({beat_delay, lane_rec_valid[lane]});
      if (!rst_n) begin
        owed <= 0;
      end else begin
        owed <= owed + (grant && pick[lane] ? BEATS : 0) - int'(beat_delay[COLLECT-1]);
        if (grant && pick[lane] && checks_armed)
          assert (owed == int'(beat_delay[COLLECT-1]))
            else $error("lane %0d granted with %0d beats of its previous record not collected", lane, owed);
      end
    end
  end

  // the collection register as the chain registers
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(side_valid[WEST][0] && side_valid[EAST][0]))
        else $error("beats of both sides meet at the collection register");
      assert (beat_valid || beat_data == '0)
        else $error("collection register holds data without a valid beat");
    end
  end
`endif

endmodule
