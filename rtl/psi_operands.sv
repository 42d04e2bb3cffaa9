// Operand network in front of the multiplier, adder and compare unit. Particle
// words and the constants are chosen a cycle ahead into one register for the
// multiplier and one for the adder, so in the issue cycle each unit input is at
// most a two-way choice between a read port and that register.
module psi_operands
  import psi_pkg::*;
  import psi_schedule_pkg::*;
(
  input  logic         clk,
  input  logic [31:0]  read_data [4],
  input  logic [383:0] entry_data [LANE_CREDITS],
  input  logic [2:0]   multiply_entry_next,
  input  logic [8:0]   multiply_word_next,
  input  logic [2:0]   add_entry_next,
  input  logic [4:0]   add_word_next,
  input  logic         multiply_b_file,
  input  logic         add_a_file,
  input  logic [3:0]   compare_a_select,
  input  logic [3:0]   compare_b_select,
  input  logic         compare_b_one,
  output logic [31:0]  multiply_a,
  output logic [31:0]  multiply_b,
  output logic [31:0]  add_a,
  output logic [31:0]  add_b,
  output logic [31:0]  compare_a,
  output logic [31:0]  compare_b
);

  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  // particle word of the next multiply: n, a or b
  logic [31:0] multiply_word_entry [LANE_CREDITS];
  logic [31:0] multiply_word_next_value;
  logic [31:0] multiply_word;

  for (genvar k = 0; k < LANE_CREDITS; k++) begin : g_multiply_entry
    always_comb begin
      multiply_word_entry[k] = '0;
      for (int w = 0; w < 9; w++)
        multiply_word_entry[k] = multiply_word_entry[k] | ({32{multiply_word_next[w]}} & entry_data[k][PART_NORMAL_LSB + 32 * w +: 32]);
    end
  end

  always_comb begin
    multiply_word_next_value = '0;
    for (int k = 0; k < LANE_CREDITS; k++)
      multiply_word_next_value = multiply_word_next_value | ({32{multiply_entry_next[k]}} & multiply_word_entry[k]);
  end

  always_ff @(posedge clk)
    multiply_word <= multiply_word_next_value;

  // particle word or constant of the next add: c, 2.0 or 1.0
  logic [31:0] add_word_entry [LANE_CREDITS];
  logic [31:0] add_word_next_value;
  logic [31:0] add_word;

  for (genvar k = 0; k < LANE_CREDITS; k++) begin : g_add_entry
    always_comb begin
      add_word_entry[k] = '0;
      for (int w = 0; w < 3; w++)
        add_word_entry[k] = add_word_entry[k] | ({32{add_word_next[w]}} & entry_data[k][PART_CENTRE_LSB + 32 * w +: 32]);
    end
  end

  always_comb begin
    add_word_next_value = ({32{add_word_next[3]}} & TWO) | ({32{add_word_next[4]}} & ONE);
    for (int k = 0; k < LANE_CREDITS; k++)
      add_word_next_value = add_word_next_value | ({32{add_entry_next[k]}} & add_word_entry[k]);
  end

  always_ff @(posedge clk)
    add_word <= add_word_next_value;

  // unit inputs
  assign multiply_a = read_data[0];
  assign multiply_b = multiply_b_file ? read_data[1] : multiply_word;
  assign add_a = add_a_file ? read_data[2] : add_word;
  assign add_b = read_data[3];

  always_comb begin
    compare_a = '0;
    compare_b = {32{compare_b_one}} & ONE;
    for (int p = 0; p < 4; p++) begin
      if (COMPARE_A_PORTS[p])
        compare_a = compare_a | ({32{compare_a_select[p]}} & read_data[p]);
      if (COMPARE_B_PORTS[p])
        compare_b = compare_b | ({32{compare_b_select[p]}} & read_data[p]);
    end
  end

endmodule
