// Record readout: keeps the ready slots in the order their last tests ended and
// asks the top for a grant while one is not yet granted. A registered grant reads
// the oldest slot's three beats from the hit queue on consecutive cycles into the
// output register, and the third beat empties that slot's queue and its loaded bit.
module psi_lane_record (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         last_done,
  input  logic         last_slot,
  input  logic         rec_grant,
  input  logic [127:0] beat_data,
  output logic         rec_request,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  output logic         read_slot,
  output logic [1:0]   read_beat,
  output logic         slot_release,
  output logic         release_slot,
  output logic         clear,
  output logic         clear_slot
);

  // grant input register
  logic grant_q;

  always_ff @(posedge clk) begin
    if (rst)
      grant_q <= 1'b0;
    else
      grant_q <= rec_grant;
  end

  // beat counter
  logic busy;
  logic [1:0] beat;
  logic reading;
  logic final_beat;

  assign reading = grant_q | busy;
  assign final_beat = busy & (beat == 2'd2);

  always_ff @(posedge clk) begin
    if (rst || final_beat)
      busy <= 1'b0;
    else if (grant_q)
      busy <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || final_beat)
      beat <= 2'd0;
    else if (reading)
      beat <= beat + 2'd1;
  end

  // Ready slots are kept oldest first. When both are ready the younger is the
  // other slot, so we store only the oldest.
  logic [1:0] ready_count;
  logic oldest_slot;
  logic [1:0] next_count;

  assign next_count = ready_count + {1'b0, last_done} - {1'b0, final_beat};

  always_ff @(posedge clk) begin
    if (rst)
      ready_count <= 2'd0;
    else
      ready_count <= next_count;
  end

  always_ff @(posedge clk) begin
    if (final_beat)
      oldest_slot <= (ready_count == 2'd2) ? !oldest_slot : last_slot;
    else if (ready_count == 2'd0)
      oldest_slot <= last_slot;
  end

  // request
  logic next_busy;

  assign next_busy = (busy | grant_q) & !final_beat;

  always_ff @(posedge clk) begin
    if (rst)
      rec_request <= 1'b0;
    else
      rec_request <= next_count > {1'b0, next_busy};
  end

  // queue read, release and clear
  assign read_slot = oldest_slot;
  assign read_beat = beat;
  assign slot_release = final_beat;
  assign release_slot = oldest_slot;
  assign clear = final_beat;
  assign clear_slot = oldest_slot;

  // beat output register
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst)
      rec_valid <= 1'b0;
    else
      rec_valid <= reading;
  end

  // We clock the data in while reading and for one cycle after, to return it
  // to zero, and in reset.
  psi_clock_gate u_data_gate (
    .clk(clk),
    .enable(reading | rec_valid | rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst || !reading)
      rec_data <= '0;
    else
      rec_data <= beat_data;
  end

endmodule
