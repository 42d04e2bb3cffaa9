// Any-hit queues of the lane's two ray slots, four entries each, kept sorted by t.
// An accepted hit is inserted in the cycle of its final comparison, behind every
// entry whose t is less than or equal to its own, and a fifth entry falls off the
// end. When the insert leaves the queue full, the new last t is written into the
// ray's t_max entry of the register file at the end of the same cycle.
module psi_hit_queue
  import psi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         check,
  input  logic         check_slot,
  input  logic [31:0]  t,
  input  logic         le_flag,
  input  logic         pass_flags,
  input  logic [23:0]  id,
  input  logic [15:0]  tex_u,
  input  logic [15:0]  tex_v,
  input  logic         clear,
  input  logic         clear_slot,
  input  logic         read_slot,
  input  logic [1:0]   read_beat,
  input  logic [15:0]  read_tag,
  output logic         tmax_write,
  output logic [4:0]   tmax_addr,
  output logic [31:0]  tmax_value,
  output logic [127:0] beat_data
);

  localparam int T_LSB = 24;

  typedef logic [REC_ENTRY_BITS-1:0] entry_t;
  typedef entry_t [QUEUE_DEPTH-1:0] queue_t;

  // Ordered a <= b on binary32 with flushed subnormals and +0 = -0. Zeros and
  // subnormals are decided beside the magnitude compare rather than masked into
  // it, to keep the exponent test off the path from t. NaN is never inserted.
  function automatic logic ordered_le(input logic [31:0] a, input logic [31:0] b);
    logic a_zero;
    logic b_zero;
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    if (a_zero && b_zero)
      return 1'b1;
    if (a_zero)
      return !b[31];
    if (b_zero)
      return a[31];
    if (a[31] != b[31])
      return a[31];
    if (a[31])
      return a[30:0] >= b[30:0];
    return a[30:0] <= b[30:0];
  endfunction

  queue_t entry [SLOTS];
  logic [2:0] count [SLOTS];

  // accept
  logic accept;

  assign accept = check & le_flag & pass_flags;

  // insert position
  entry_t hit;
  queue_t old_entry;
  logic [2:0] old_count;
  logic [QUEUE_DEPTH-1:0] behind;

  assign hit = {tex_v, tex_u, t, id};
  assign old_count = count[check_slot];
  assign old_entry = entry[check_slot];

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_position
    logic [31:0] old_t;

    assign old_t = old_entry[k][T_LSB +: 32];
    assign behind[k] = (old_count > 3'(k)) & ordered_le(old_t, t);
  end

  // inserted queue
  queue_t inserted;

  assign inserted[0] = behind[0] ? old_entry[0] : hit;

  for (genvar k = 1; k < QUEUE_DEPTH; k++) begin : g_insert
    assign inserted[k] = behind[k] ? old_entry[k] : (behind[k-1] ? hit : old_entry[k-1]);
  end

  // t_max update
  assign tmax_write = accept & (old_count >= 3'd3);
  assign tmax_addr = {1'b0, check_slot, 3'd7};
  assign tmax_value = inserted[QUEUE_DEPTH-1][T_LSB +: 32];

  // entries and counts
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic insert;
    logic gated_clk;
    queue_t stored;

    assign insert = accept & (check_slot == s);

    psi_clock_gate u_gate (
      .clk(clk),
      .enable(insert),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= inserted;
    end

    assign entry[s] = stored;

    always_ff @(posedge clk) begin
      if (rst || (clear && clear_slot == s))
        count[s] <= 3'd0;
      else if (insert && count[s] != 3'(QUEUE_DEPTH))
        count[s] <= count[s] + 3'd1;
    end
  end

  // record beat view
  logic [2:0] read_count;
  queue_t read_entry;
  logic [RECORD_BITS-1:0] record;

  assign read_count = count[read_slot];
  assign read_entry = entry[read_slot];

  always_comb begin
    record = '0;
    record[15:0] = read_tag;
    record[REC_COUNT_LSB +: 3] = read_count;
    record[19] = read_slot;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (read_count > 3'(k))
        record[REC_ENTRY_LSB + k * REC_ENTRY_BITS +: REC_ENTRY_BITS] = read_entry[k];
    end
  end

  always_comb begin
    case (read_beat)
      2'd0: beat_data = record[127:0];
      2'd1: beat_data = record[255:128];
      default: beat_data = record[383:256];
    endcase
  end

endmodule
