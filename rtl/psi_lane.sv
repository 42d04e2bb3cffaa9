// One hardened lane: intake, sequencer, register file, operand network, the
// multiplier, adder and compare unit, the hit queue and the record readout.
// The compare unit's write port carries the seed, the ray load and the t_max
// update, which the schedule keeps in different cycles.
module psi_lane
  import psi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_valid,
  input  logic         load_kind,
  input  logic         load_slot,
  input  logic [447:0] load_data,
  output logic         credit,
  output logic         test_done,
  output logic         rec_request,
  input  logic         rec_grant,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset register
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  assign rst = ~rst_n_q;

  // The flow stitches the chains after synthesis.
  assign scan_out = 4'd0;

  // intake
  logic [4:0] wheel;
  logic slot_release;
  logic release_slot;
  logic test_start;
  logic test_finish;
  logic [1:0] finish_entry;
  logic ray_write;
  logic [4:0] ray_write_addr;
  logic [31:0] ray_write_data;
  logic [1:0] loaded;
  logic [15:0] slot_tag [SLOTS];
  logic waiting_valid;
  logic [1:0] waiting_entry;
  logic waiting_slot;
  logic [383:0] entry_data [LANE_CREDITS];
  logic [23:0] entry_id [LANE_CREDITS];
  logic entry_last [LANE_CREDITS];
  logic entry_null [LANE_CREDITS];

  psi_lane_intake u_intake (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_kind(load_kind),
    .load_slot(load_slot),
    .load_data(load_data),
    .wheel(wheel),
    .slot_release(slot_release),
    .release_slot(release_slot),
    .test_start(test_start),
    .test_finish(test_finish),
    .finish_entry(finish_entry),
    .ray_write(ray_write),
    .ray_write_addr(ray_write_addr),
    .ray_write_data(ray_write_data),
    .loaded(loaded),
    .slot_tag(slot_tag),
    .waiting_valid(waiting_valid),
    .waiting_entry(waiting_entry),
    .waiting_slot(waiting_slot),
    .entry_data(entry_data),
    .entry_id(entry_id),
    .entry_last(entry_last),
    .entry_null(entry_null),
    .credit(credit)
  );

  // sequencer
  logic [23:0] read_select [4];
  logic [23:0] multiply_write;
  logic [23:0] add_write;
  logic [23:0] compare_write;
  logic [2:0] multiply_entry_next;
  logic [8:0] multiply_word_next;
  logic [2:0] add_entry_next;
  logic [4:0] add_word_next;
  logic multiply_b_file;
  logic add_a_file;
  logic [3:0] compare_a_select;
  logic [3:0] compare_b_select;
  logic compare_b_one;
  logic multiply_valid;
  logic add_valid;
  logic add_subtract;
  logic [1:0] compare_op;
  logic compare_seed;
  logic compare_check;
  logic [31:0] compare_result;
  logic compare_flag;
  logic check;
  logic check_slot;
  logic pass_flags;
  logic [23:0] id;
  logic [15:0] tex_u;
  logic [15:0] tex_v;
  logic last_done;
  logic last_slot;

  psi_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .waiting_valid(waiting_valid),
    .waiting_entry(waiting_entry),
    .waiting_slot(waiting_slot),
    .loaded(loaded),
    .entry_id(entry_id),
    .entry_last(entry_last),
    .entry_null(entry_null),
    .wheel(wheel),
    .test_start(test_start),
    .test_finish(test_finish),
    .finish_entry(finish_entry),
    .read_select(read_select),
    .multiply_write(multiply_write),
    .add_write(add_write),
    .compare_write(compare_write),
    .multiply_entry_next(multiply_entry_next),
    .multiply_word_next(multiply_word_next),
    .add_entry_next(add_entry_next),
    .add_word_next(add_word_next),
    .multiply_b_file(multiply_b_file),
    .add_a_file(add_a_file),
    .compare_a_select(compare_a_select),
    .compare_b_select(compare_b_select),
    .compare_b_one(compare_b_one),
    .multiply_valid(multiply_valid),
    .add_valid(add_valid),
    .add_subtract(add_subtract),
    .compare_op(compare_op),
    .compare_seed(compare_seed),
    .compare_check(compare_check),
    .compare_result(compare_result),
    .compare_flag(compare_flag),
    .check(check),
    .check_slot(check_slot),
    .pass_flags(pass_flags),
    .id(id),
    .tex_u(tex_u),
    .tex_v(tex_v),
    .last_done(last_done),
    .last_slot(last_slot),
    .test_done(test_done)
  );

  // register file
  logic [31:0] read_data [4];
  logic [23:0] write_select [3];
  logic [31:0] write_data [3];
  logic [31:0] multiply_result;
  logic [31:0] add_result;
  logic [23:0] ray_select;
  logic [31:0] compare_b;
  logic tmax_write;
  logic [31:0] tmax_value;
  logic [31:0] tmax_data;
  logic [1:0] tmax_select;

  assign ray_select = ray_write ? (24'd1 << ray_write_addr) : 24'd0;

  // The final comparison always opens the t_max entry's clock gate, because the
  // queue's accept comes too late in the cycle for a gate enable. Without an
  // update the entry takes back the t_max it just gave the comparison.
  assign tmax_data = tmax_write ? tmax_value : compare_b;
  assign tmax_select = {2{compare_check}} & {check_slot, ~check_slot};

  assign write_select[0] = multiply_write;
  assign write_select[1] = add_write;
  assign write_select[2] = compare_write | ray_select;
  assign write_data[0] = multiply_result;
  assign write_data[1] = add_result;
  assign write_data[2] = compare_seed ? compare_result : ray_write_data;

  psi_regfile u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .read_select(read_select),
    .read_data(read_data),
    .write_select(write_select),
    .write_data(write_data),
    .tmax_select(tmax_select),
    .tmax_data(tmax_data)
  );

  // operand network
  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] compare_a;

  psi_operands u_operands (
    .clk(clk),
    .read_data(read_data),
    .entry_data(entry_data),
    .multiply_entry_next(multiply_entry_next),
    .multiply_word_next(multiply_word_next),
    .add_entry_next(add_entry_next),
    .add_word_next(add_word_next),
    .multiply_b_file(multiply_b_file),
    .add_a_file(add_a_file),
    .compare_a_select(compare_a_select),
    .compare_b_select(compare_b_select),
    .compare_b_one(compare_b_one),
    .multiply_a(multiply_a),
    .multiply_b(multiply_b),
    .add_a(add_a),
    .add_b(add_b),
    .compare_a(compare_a),
    .compare_b(compare_b)
  );

  // units
  psi_fmul u_fmul (
    .clk(clk),
    .scan_en(scan_en),
    .valid(multiply_valid),
    .a(multiply_a),
    .b(multiply_b),
    .result(multiply_result)
  );

  psi_fadd u_fadd (
    .clk(clk),
    .scan_en(scan_en),
    .valid(add_valid),
    .a(add_a),
    .b(add_b),
    .subtract(add_subtract),
    .result(add_result)
  );

  psi_fcmp u_fcmp (
    .op(compare_op),
    .a(compare_a),
    .b(compare_b),
    .result(compare_result),
    .flag(compare_flag)
  );

  // hit queue and record readout
  logic clear;
  logic clear_slot;
  logic read_slot;
  logic [1:0] read_beat;
  logic [127:0] beat_data;

  psi_hit_queue u_hit_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .check(check),
    .check_slot(check_slot),
    .t(compare_a),
    .le_flag(compare_flag),
    .pass_flags(pass_flags),
    .id(id),
    .tex_u(tex_u),
    .tex_v(tex_v),
    .clear(clear),
    .clear_slot(clear_slot),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_tag(slot_tag[read_slot]),
    .tmax_write(tmax_write),
    .tmax_addr(),
    .tmax_value(tmax_value),
    .beat_data(beat_data)
  );

  psi_lane_record u_record (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .last_done(last_done),
    .last_slot(last_slot),
    .rec_grant(rec_grant),
    .beat_data(beat_data),
    .rec_request(rec_request),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .slot_release(slot_release),
    .release_slot(release_slot),
    .clear(clear),
    .clear_slot(clear_slot)
  );

endmodule
