// Shift clock, pseudo-random scan inputs and the record of both sides
module scan_pattern #(
  parameter int CHAINS = 4
) (
  output logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int cycles;
  int seed;
  logic [CHAINS-1:0] observed;
  logic [31:0] state [CHAINS];

  // shift clock, 10 ns
  initial clk = 1'b0;
  always #5 clk = !clk;

  // xorshift32, one generator per chain
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Inputs change and outputs are read at the falling edge, away from the
  // rising edge that shifts. Each cycle prints the outputs it read and the
  // inputs it drives, chain 0 rightmost.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_pattern: no +cycles");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (chain + 1);
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, observed, scan_in);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
