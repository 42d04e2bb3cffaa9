// Lane sequencer: runs the 24-position wheel of the modulo schedule and keeps
// the two test contexts. At the last position of a period it starts the oldest
// waiting particle when its ray slot is loaded. Every cycle it decodes the
// schedule rows of the next position for the test of each half and registers
// the one-hot read, write and operand selects, so the issue cycle sees only flops.
module psi_sequencer
  import psi_pkg::*;
  import psi_schedule_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // intake
  input  logic        waiting_valid,
  input  logic [1:0]  waiting_entry,
  input  logic        waiting_slot,
  input  logic [1:0]  loaded,
  input  logic [23:0] entry_id [LANE_CREDITS],
  input  logic        entry_last [LANE_CREDITS],
  input  logic        entry_null [LANE_CREDITS],
  output logic [4:0]  wheel,
  output logic        test_start,
  output logic        test_finish,
  output logic [1:0]  finish_entry,

  // register file
  output logic [23:0] read_select [4],
  output logic [23:0] multiply_write,
  output logic [23:0] add_write,
  output logic [23:0] compare_write,

  // operand network
  output logic [2:0]  multiply_entry_next,
  output logic [8:0]  multiply_word_next,
  output logic [2:0]  add_entry_next,
  output logic [4:0]  add_word_next,
  output logic        multiply_b_file,
  output logic        add_a_file,
  output logic [3:0]  compare_a_select,
  output logic [3:0]  compare_b_select,
  output logic        compare_b_one,

  // units
  output logic        multiply_valid,
  output logic        add_valid,
  output logic        add_subtract,
  output logic [1:0]  compare_op,
  output logic        compare_seed,
  output logic        compare_check,
  input  logic [31:0] compare_result,
  input  logic        compare_flag,

  // hit queue and record
  output logic        check,
  output logic        check_slot,
  output logic        pass_flags,
  output logic [23:0] id,
  output logic [15:0] tex_u,
  output logic [15:0] tex_v,
  output logic        last_done,
  output logic        last_slot,
  output logic        test_done
);

  localparam int LAST_POSITION = POSITIONS - 1;

  // wheel and lookahead
  logic [4:0] ahead;
  logic wrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      wheel <= 5'd0;
      ahead <= 5'd1;
    end else begin
      wheel <= ahead;
      ahead <= (ahead == 5'(LAST_POSITION)) ? 5'd0 : ahead + 5'd1;
    end
  end

  assign wrap = (ahead == 5'd0);

  // test start at the end of a period
  logic phase;
  logic young_valid;
  logic old_valid;
  logic next_phase;
  logic next_young_valid;
  logic next_old_valid;

  assign test_start = wrap & waiting_valid & loaded[waiting_slot];
  assign next_phase = phase ^ wrap;
  assign next_young_valid = wrap ? test_start : young_valid;
  assign next_old_valid = wrap ? young_valid : old_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      young_valid <= 1'b0;
      old_valid <= 1'b0;
    end else begin
      phase <= next_phase;
      young_valid <= next_young_valid;
      old_valid <= next_old_valid;
    end
  end

  // context registers
  logic [1:0] context_entry [2];
  logic context_slot [2];
  logic [1:0] context_entry_next [2];
  logic context_slot_next [2];

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic load;

    assign load = test_start & (next_phase == c);
    assign context_entry_next[c] = load ? waiting_entry : context_entry[c];
    assign context_slot_next[c] = load ? waiting_slot : context_slot[c];

    always_ff @(posedge clk) begin
      context_entry[c] <= context_entry_next[c];
      context_slot[c] <= context_slot_next[c];
    end
  end

  // Half 0 of a row belongs to the test started in the period of the next cycle,
  // half 1 to the test started one period earlier.
  logic half_context [2];
  logic half_running [2];
  logic half_slot [2];
  logic [1:0] half_entry [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_context[h] = next_phase ^ 1'(h);
    assign half_running[h] = (h == 0) ? next_young_valid : next_old_valid;
    assign half_slot[h] = context_slot_next[half_context[h]];
    assign half_entry[h] = context_entry_next[half_context[h]];
  end

  // read ports
  for (genvar p = 0; p < 4; p++) begin : g_read
    read_port_t row;
    logic [4:0] entry;
    logic [23:0] select_next;

    assign row = read_port(ahead, 2'(p));
    assign entry = (row.entry < 5'(TEMPORARY_BASE)) ? {1'b0, half_slot[row.half], row.entry[2:0]} : row.entry;
    assign select_next = (row.valid & half_running[row.half]) ? (24'd1 << entry) : 24'd0;

    always_ff @(posedge clk) begin
      if (rst)
        read_select[p] <= 24'd0;
      else
        read_select[p] <= select_next;
    end
  end

  // multiplier
  multiply_row_t multiply_row;
  logic multiply_valid_next;
  logic [23:0] multiply_result_next;
  logic [23:0] multiply_result;

  assign multiply_row = multiply_issue(ahead);
  assign multiply_valid_next = multiply_row.valid & half_running[multiply_row.half];
  assign multiply_entry_next = 3'd1 << half_entry[multiply_row.half];
  assign multiply_word_next = (multiply_valid_next & ~multiply_row.b_file) ? (9'd1 << (multiply_row.b_word - 4'd3)) : 9'd0;
  assign multiply_result_next = multiply_valid_next ? (24'd1 << (TEMPORARY_BASE + 32'(multiply_row.result))) : 24'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      multiply_result <= 24'd0;
      multiply_write <= 24'd0;
    end else begin
      multiply_valid <= multiply_valid_next;
      multiply_result <= multiply_result_next;
      multiply_write <= multiply_result;
    end
  end

  always_ff @(posedge clk)
    multiply_b_file <= multiply_row.b_file;

  // adder
  add_row_t add_row;
  logic add_valid_next;
  logic [23:0] add_result_next;
  logic [23:0] add_result;
  logic [4:0] add_word_select;

  assign add_row = add_issue(ahead);
  assign add_valid_next = add_row.valid & half_running[add_row.half];
  assign add_entry_next = 3'd1 << half_entry[add_row.half];
  assign add_result_next = add_valid_next ? (24'd1 << (TEMPORARY_BASE + 32'(add_row.result))) : 24'd0;

  // words 0 to 2 are c, 12 and 13 the constants 2.0 and 1.0
  always_comb begin
    case (add_row.a_word)
      4'd0: add_word_select = 5'b00001;
      4'd1: add_word_select = 5'b00010;
      4'd2: add_word_select = 5'b00100;
      4'd12: add_word_select = 5'b01000;
      4'd13: add_word_select = 5'b10000;
      default: add_word_select = 5'b00000;
    endcase
  end

  assign add_word_next = (add_valid_next & ~add_row.a_file) ? add_word_select : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      add_result <= 24'd0;
      add_write <= 24'd0;
    end else begin
      add_valid <= add_valid_next;
      add_result <= add_result_next;
      add_write <= add_result;
    end
  end

  always_ff @(posedge clk) begin
    add_subtract <= add_row.subtract;
    add_a_file <= add_row.a_file;
  end

  // compare unit
  compare_row_t compare_row;
  logic compare_valid_next;
  logic compare_context_next;
  logic compare_slot_next;
  logic [23:0] compare_write_next;
  logic compare_minimum;
  logic compare_radius;
  logic compare_tex_u;
  logic compare_tex_v;
  logic compare_context;
  logic compare_slot;
  logic [1:0] compare_entry;

  assign compare_row = compare_issue(ahead);
  assign compare_valid_next = compare_row.valid & half_running[compare_row.half];
  assign compare_context_next = half_context[compare_row.half];
  assign compare_slot_next = half_slot[compare_row.half];

  // seed result on the compare write port
  assign compare_write_next = (compare_valid_next & compare_row.seed) ? (24'd1 << (TEMPORARY_BASE + 32'(compare_row.result))) : 24'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_seed <= 1'b0;
      compare_minimum <= 1'b0;
      compare_radius <= 1'b0;
      compare_check <= 1'b0;
      compare_tex_u <= 1'b0;
      compare_tex_v <= 1'b0;
      compare_write <= 24'd0;
    end else begin
      compare_seed <= compare_valid_next & compare_row.seed;
      compare_minimum <= compare_valid_next & compare_row.minimum;
      compare_radius <= compare_valid_next & compare_row.radius;
      compare_check <= compare_valid_next & compare_row.check;
      compare_tex_u <= compare_valid_next & compare_row.tex_u;
      compare_tex_v <= compare_valid_next & compare_row.tex_v;
      compare_write <= compare_write_next;
    end
  end

  always_ff @(posedge clk) begin
    compare_a_select <= 4'd1 << compare_row.a_port;
    compare_b_select <= compare_row.b_file ? (4'd1 << compare_row.b_port) : 4'd0;
    compare_b_one <= ~compare_row.b_file;
    compare_context <= compare_context_next;
    compare_slot <= compare_slot_next;
    compare_entry <= half_entry[compare_row.half];
    if (compare_row.seed)
      compare_op <= 2'd0;
    else if (compare_row.tex_u | compare_row.tex_v)
      compare_op <= 2'd2;
    else
      compare_op <= 2'd1;
  end

  // flags and texture coordinates of each context
  logic minimum_flag [2];
  logic radius_flag [2];
  logic [15:0] tex_u_held [2];
  logic [15:0] tex_v_held [2];

  always_ff @(posedge clk) begin
    if (compare_minimum)
      minimum_flag[compare_context] <= compare_flag;
    if (compare_radius)
      radius_flag[compare_context] <= compare_flag;
    if (compare_tex_u)
      tex_u_held[compare_context] <= compare_result[15:0];
    if (compare_tex_v)
      tex_v_held[compare_context] <= compare_result[15:0];
  end

  // final comparison
  assign check = compare_check;
  assign check_slot = compare_slot;
  assign pass_flags = minimum_flag[compare_context] & radius_flag[compare_context] & ~entry_null[compare_entry];
  assign id = entry_id[compare_entry];
  assign tex_u = tex_u_held[compare_context];
  assign tex_v = tex_v_held[compare_context];
  assign test_finish = compare_check;
  assign finish_entry = compare_entry;
  assign last_done = compare_check & entry_last[compare_entry];
  assign last_slot = compare_slot;

  always_ff @(posedge clk) begin
    if (rst)
      test_done <= 1'b0;
    else
      test_done <= compare_check;
  end

endmodule
