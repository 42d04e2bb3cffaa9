// Hanksite-PSI control top. Rays take a context and are loaded into the
// context's lane, particles follow over the same load bus by tag, and the
// lanes' records are gathered and sent out as three beats each. The AXI4-Lite
// registers run on a control clock made from every other core edge.
module psi_top
  import psi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic ctl_phase,

  // ray stream
  input  logic ray_valid,
  output logic ray_ready,
  input  logic [RAY_BITS-1:0] ray_data,

  // particle stream
  input  logic part_valid,
  output logic part_ready,
  input  logic [PARTICLE_BITS-1:0] part_data,

  // hit stream
  output logic hit_valid,
  input  logic hit_ready,
  output logic [HIT_BITS-1:0] hit_data,

  // control port
  input  logic s_axi_aresetn,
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
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // scan
  input  logic scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  localparam int TAG_BITS = RAY_BITS - RAY_TAG_LSB;

  logic ctl_clk;
  logic core_sample_n;
  logic lane_rst_n;
  logic core_rst_n;
  logic port_rst_n;
  logic control_sync_n;
  logic ctl_rst_n;

  logic [CONTEXTS-1:0] context_free;
  logic [CONTEXTS-1:0] context_open;
  logic [CONTEXTS-1:0][TAG_BITS-1:0] context_tag;
  logic [CONTEXTS-1:0] context_close;
  logic [CONTEXTS-1:0] context_release;

  logic ray_waiting;
  logic [LANE_BITS-1:0] ray_lane;
  logic ray_slot;
  logic ray_load;
  logic [RAY_BITS-1:0] ray_load_data;
  logic particle_send;
  logic [LANE_BITS-1:0] particle_lane;
  logic particle_slot;
  logic [PARTICLE_BITS-1:0] particle_data;

  logic [LANES-1:0] load_valid;
  logic [LANES-1:0] load_kind;
  logic [LANES-1:0] load_slot;
  logic [LANES-1:0][LOAD_BITS-1:0] load_data;
  logic [LANES-1:0] lane_credit;
  logic [LANES-1:0] lane_test_done;
  logic [LANES-1:0] lane_rec_request;
  logic [LANES-1:0] rec_grant;
  logic [LANES-1:0] lane_rec_valid;
  logic [LANES-1:0][HIT_BITS-1:0] lane_rec_data;

  logic ray_accepted;
  logic ray_dropped;
  logic particle_accepted;
  logic particle_dropped;
  logic record_sent;
  logic [1:0] error_clear;
  logic [1:0] errors;
  logic [31:0] ray_count;
  logic [31:0] particle_count;
  logic [31:0] test_count;
  logic [31:0] record_count;
  logic [31:0] dropped_particles;
  logic [31:0] dropped_rays;

  // clocking and resets
  psi_reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .core_sample_n(core_sample_n),
    .lane_rst_n(lane_rst_n),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .control_sync_n(control_sync_n),
    .ctl_rst_n(ctl_rst_n)
  );

  psi_clock_div u_clock_div (
    .clk(clk),
    .core_sample_n(core_sample_n),
    .control_sync_n(control_sync_n),
    .scan_en(scan_en),
    .ctl_clk(ctl_clk),
    .ctl_phase(ctl_phase)
  );

  // intake
  psi_ray_intake u_ray_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .context_free(context_free),
    .context_open(context_open),
    .context_tag(context_tag),
    .context_close(context_close),
    .context_release(context_release),
    .ray_waiting(ray_waiting),
    .ray_lane(ray_lane),
    .ray_slot(ray_slot),
    .ray_load(ray_load),
    .ray_load_data(ray_load_data),
    .ray_accepted(ray_accepted),
    .ray_dropped(ray_dropped)
  );

  psi_particle_intake u_particle_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data(part_data),
    .context_open(context_open),
    .context_tag(context_tag),
    .context_close(context_close),
    .ray_waiting(ray_waiting),
    .ray_lane(ray_lane),
    .ray_slot(ray_slot),
    .ray_load(ray_load),
    .lane_credit(lane_credit),
    .particle_send(particle_send),
    .particle_lane(particle_lane),
    .particle_slot(particle_slot),
    .particle_data(particle_data),
    .particle_accepted(particle_accepted),
    .particle_dropped(particle_dropped)
  );

  psi_load_bus u_load_bus (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ray_load(ray_load),
    .ray_lane(ray_lane),
    .ray_slot(ray_slot),
    .ray_data(ray_load_data),
    .particle_send(particle_send),
    .particle_lane(particle_lane),
    .particle_slot(particle_slot),
    .particle_data(particle_data),
    .load_valid(load_valid),
    .load_kind(load_kind),
    .load_slot(load_slot),
    .load_data(load_data)
  );

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    psi_lane u_lane (
      .clk(clk),
      .rst_n(lane_rst_n),
      .load_valid(load_valid[k]),
      .load_kind(load_kind[k]),
      .load_slot(load_slot[k]),
      .load_data(load_data[k]),
      .credit(lane_credit[k]),
      .test_done(lane_test_done[k]),
      .rec_request(lane_rec_request[k]),
      .rec_grant(rec_grant[k]),
      .rec_valid(lane_rec_valid[k]),
      .rec_data(lane_rec_data[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[LANE_CHAINS*k +: LANE_CHAINS]),
      .scan_out(scan_out[LANE_CHAINS*k +: LANE_CHAINS])
    );
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[CHAINS-1:LANE_CHAINS*LANES] = '0;

  // hit collection
  psi_hit_collect u_hit_collect (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .lane_rec_request(lane_rec_request),
    .lane_rec_valid(lane_rec_valid),
    .lane_rec_data(lane_rec_data),
    .rec_grant(rec_grant),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .context_release(context_release),
    .record_sent(record_sent)
  );

  // status and control
  psi_status u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .ctl_phase(ctl_phase),
    .ray_accepted(ray_accepted),
    .ray_dropped(ray_dropped),
    .particle_accepted(particle_accepted),
    .particle_dropped(particle_dropped),
    .record_sent(record_sent),
    .lane_test_done(lane_test_done),
    .error_clear(error_clear),
    .errors(errors),
    .ray_count(ray_count),
    .particle_count(particle_count),
    .test_count(test_count),
    .record_count(record_count),
    .dropped_particles(dropped_particles),
    .dropped_rays(dropped_rays)
  );

  psi_axil u_axil (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .core_rst_n(core_rst_n),
    .idle(&context_free),
    .errors(errors),
    .ray_count(ray_count),
    .particle_count(particle_count),
    .test_count(test_count),
    .record_count(record_count),
    .dropped_particles(dropped_particles),
    .dropped_rays(dropped_rays),
    .error_clear(error_clear)
  );

endmodule
