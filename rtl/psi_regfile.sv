// Lane register file of 24 flip-flop words with four read and three write ports.
// Read and write selects arrive one-hot from registers, so a read is one AND-OR
// over the entries that its port can be asked for, and each entry's clock gate
// opens only in a cycle that writes it. Ports 0 and 1 write the temporaries only,
// and port 2's t_max update has its own data input into the two t_max entries.
module psi_regfile
  import psi_schedule_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [23:0] read_select [4],
  output logic [31:0] read_data [4],
  input  logic [23:0] write_select [3],
  input  logic [31:0] write_data [3],
  input  logic [1:0]  tmax_select,
  input  logic [31:0] tmax_data
);

  localparam int TMAX_ENTRY = 7;

  logic [31:0] entries [24];

  // entries
  for (genvar e = 0; e < 24; e++) begin : g_entry
    logic [2:0] hit;
    logic update;
    logic [31:0] data;
    logic entry_clk;
    logic [31:0] word;

    assign hit[0] = (e >= TEMPORARY_BASE) & write_select[0][e];
    assign hit[1] = (e >= TEMPORARY_BASE) & write_select[1][e];
    assign hit[2] = write_select[2][e];

    // The queue's t_max comes late in the cycle, so it drives only its own two entries.
    if (e % 8 == TMAX_ENTRY && e < TEMPORARY_BASE) begin : g_tmax
      assign update = tmax_select[e / 8];
    end else begin : g_other
      assign update = 1'b0;
    end

    always_comb begin
      data = {32{update}} & tmax_data;
      for (int p = 0; p < 3; p++)
        data = data | ({32{hit[p]}} & write_data[p]);
    end

    psi_clock_gate u_gate (
      .clk(clk),
      .enable(|hit | update),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= data;

    assign entries[e] = word;
  end

  // read ports
  for (genvar p = 0; p < 4; p++) begin : g_read
    always_comb begin
      read_data[p] = '0;
      for (int e = 0; e < 24; e++) begin
        if (READ_ENTRIES[24 * p + e])
          read_data[p] = read_data[p] | ({32{read_select[p][e]}} & entries[e]);
      end
    end
  end

endmodule
