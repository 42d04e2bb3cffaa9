// Unit bench of psi_fadd against the model's vectors.
module tb_psi_fadd;

  import psi_unit_bench_pkg::*;

  localparam string UNIT = "psi_fadd";

  // fields of a vector
  localparam int A = 0;
  localparam int B = 1;
  localparam int SUBTRACT = 2;
  localparam int OPERANDS = 3;

  logic clk;
  logic scan_en;
  logic valid;
  logic [31:0] a;
  logic [31:0] b;
  logic subtract;
  logic [31:0] result;

  psi_fadd dut (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid),
    .a(a),
    .b(b),
    .subtract(subtract),
    .result(result)
  );

  function automatic void drive(vector_t vector);
    a = vector[A];
    b = vector[B];
    subtract = vector[SUBTRACT][0];
  endfunction

  function automatic string operation(vector_t vector);
    return $sformatf("%08x %s %08x", vector[A], vector[SUBTRACT][0] ? "-" : "+", vector[B]);
  endfunction

  `include "psi_unit_issue.svh"

endmodule
