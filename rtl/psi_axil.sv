// AXI4-Lite slave and register decode in the control domain. Write address
// and data are held until both have arrived, and the write is done at the
// edge that completes the pair. Reads sample the core-domain registers over
// the synchronous path at the address handshake.
module psi_axil
  import psi_pkg::*;
(
  input  logic ctl_clk,
  input  logic ctl_rst_n,

  // write channels
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,

  // read channels
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // core-domain registers
  input  logic core_rst_n,
  input  logic idle,
  input  logic [1:0] errors,
  input  logic [31:0] ray_count,
  input  logic [31:0] particle_count,
  input  logic [31:0] test_count,
  input  logic [31:0] record_count,
  input  logic [31:0] dropped_particles,
  input  logic [31:0] dropped_rays,
  output logic [1:0] error_clear
);

  localparam int WORD_BITS = AXI_ADDR_BITS - 2;

  // word addresses
  localparam logic [WORD_BITS-1:0] ADDRESS_ID = WORD_BITS'(8'h00 >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_CONFIG = WORD_BITS'(8'h04 >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_STATUS = WORD_BITS'(8'h08 >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_ERRORS = WORD_BITS'(8'h0C >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_RAY_COUNT = WORD_BITS'(8'h10 >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_PARTICLE_COUNT = WORD_BITS'(8'h14 >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_TEST_COUNT = WORD_BITS'(8'h18 >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_RECORD_COUNT = WORD_BITS'(8'h1C >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_DROPPED_PARTICLES = WORD_BITS'(8'h20 >> 2);
  localparam logic [WORD_BITS-1:0] ADDRESS_DROPPED_RAYS = WORD_BITS'(8'h24 >> 2);

  logic address_take;
  logic data_take;
  logic address_held;
  logic data_held;
  logic address_present;
  logic data_present;
  logic write;
  logic held_errors;
  logic [1:0] held_clear;
  logic write_errors;
  logic [1:0] write_clear;
  logic bvalid_next;
  logic read_take;
  logic rvalid_next;
  logic [31:0] read_value;

  // write channels
  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign address_present = address_held || address_take;
  assign data_present = data_held || data_take;
  assign write = address_present && data_present;
  assign bvalid_next = write || (s_axi_bvalid && !s_axi_bready);

  // Only a write to ERRORS has an effect, so we keep just its decode and
  // its two clear bits.
  assign write_errors = address_take ? s_axi_awaddr[AXI_ADDR_BITS-1:2] == ADDRESS_ERRORS : held_errors;
  assign write_clear = data_take ? s_axi_wdata[1:0] & {2{s_axi_wstrb[0]}} : held_clear;

  always_ff @(posedge ctl_clk) begin
    if (address_take)
      held_errors <= s_axi_awaddr[AXI_ADDR_BITS-1:2] == ADDRESS_ERRORS;
    if (data_take)
      held_clear <= s_axi_wdata[1:0] & {2{s_axi_wstrb[0]}};
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      error_clear <= '0;
    end else begin
      address_held <= address_present && !write;
      data_held <= data_present && !write;
      s_axi_awready <= !(address_present && !write) && !bvalid_next;
      s_axi_wready <= !(data_present && !write) && !bvalid_next;
      s_axi_bvalid <= bvalid_next;
      error_clear <= write && write_errors ? write_clear : '0;
    end
  end

  // read channels
  assign read_take = s_axi_arvalid && s_axi_arready;
  assign rvalid_next = read_take || (s_axi_rvalid && !s_axi_rready);

  always_comb begin
    case (s_axi_araddr[AXI_ADDR_BITS-1:2])
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONFIG: read_value = {16'b0, 8'(CONTEXTS), 8'(LANES)};
      ADDRESS_STATUS: read_value = {30'b0, idle, !core_rst_n};
      ADDRESS_ERRORS: read_value = {30'b0, errors};
      ADDRESS_RAY_COUNT: read_value = ray_count;
      ADDRESS_PARTICLE_COUNT: read_value = particle_count;
      ADDRESS_TEST_COUNT: read_value = test_count;
      ADDRESS_RECORD_COUNT: read_value = record_count;
      ADDRESS_DROPPED_PARTICLES: read_value = dropped_particles;
      ADDRESS_DROPPED_RAYS: read_value = dropped_rays;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (read_take)
      s_axi_rdata <= read_value;
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= !rvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // every response is OKAY
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule
