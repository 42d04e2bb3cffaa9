// Register-file model for the queue bench: 24 words, four reads, three writes.
module psi_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  read_addr [4],
  output logic [31:0] read_data [4],
  input  logic        write_enable [3],
  input  logic [4:0]  write_addr [3],
  input  logic [31:0] write_data [3]
);

  logic [31:0] word [24];

  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      if (write_enable[port])
        word[write_addr[port]] <= write_data[port];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++)
      read_data[port] = word[read_addr[port]];
  end

endmodule
