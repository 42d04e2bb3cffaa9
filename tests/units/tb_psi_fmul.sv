// Unit bench of psi_fmul against the model's vectors.
module tb_psi_fmul;

  import psi_unit_bench_pkg::*;

  localparam string UNIT = "psi_fmul";

  // fields of a vector
  localparam int A = 0;
  localparam int B = 1;
  localparam int OPERANDS = 2;

  logic clk;
  logic scan_en;
  logic valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;

  psi_fmul dut (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid),
    .a(a),
    .b(b),
    .result(result)
  );

  function automatic void drive(vector_t vector);
    a = vector[A];
    b = vector[B];
  endfunction

  function automatic string operation(vector_t vector);
    return $sformatf("%08x * %08x", vector[A], vector[B]);
  endfunction

  `include "psi_unit_issue.svh"

endmodule
