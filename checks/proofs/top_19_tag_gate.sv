// Top mutant 19: context 6's tag register on an inverted gate clock
`default_nettype none
module top (
  input wire clk,
  input wire rst_n,
  input wire port_rst_n,
  input wire scan_en,
  input wire ray_valid,
  input wire [271:0] ray_data,
  input wire [31:0] context_close,
  input wire [31:0] context_release
);
  wire ray_ready, ray_waiting, ray_slot, ray_load, ray_accepted, ray_dropped;
  wire ray_checked, reused;
  wire [31:0] context_free, context_open;
  wire [511:0] context_tag;
  wire [3:0] ray_lane;
  wire [271:0] ray_load_data;

  ray_intake design (
    .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n), .scan_en(scan_en), .ray_valid(ray_valid),
    .ray_ready(ray_ready), .ray_data(ray_data), .context_free(context_free), .context_open(context_open),
    .context_tag(context_tag), .context_close(context_close), .context_release(context_release),
    .ray_waiting(ray_waiting), .ray_lane(ray_lane), .ray_slot(ray_slot), .ray_load(ray_load),
    .ray_load_data(ray_load_data), .ray_accepted(ray_accepted), .ray_dropped(ray_dropped),
    .ray_checked(ray_checked), .reused(reused)
  );

  // The clock is low in the first step and toggles at every step. Inputs
  // change only as it rises, since they come from flops on clk and the ports.
  reg clock_last = 1'b1;
  reg started = 1'b0;
  reg [578:0] inputs_last = 579'd0;
  wire [578:0] inputs = {rst_n, port_rst_n, scan_en, ray_valid, ray_data, context_close, context_release};

  always @($global_clock) begin
    clock_last <= clk;
    started <= 1'b1;
    inputs_last <= inputs;
  end

  // context whose ray is in its tag check
  reg [31:0] ray_context;
  reg [31:0] check_context;
  integer k;

  always @* begin
    for (k = 0; k < 32; k = k + 1) begin
      ray_context[k] = ray_lane == k % 16 && ray_slot == k / 16;
      check_context[k] = ray_waiting && !ray_checked && ray_context[k];
    end
  end

  // the mutant's tag register of context 6
  wire mutant_gated_clk;
  reg [15:0] mutant_tag = 16'd0;
  wire [15:0] ray_tag = ray_load_data[271:256];

  psi_clock_gate u_mutant_gate (
    .clk(~clk),
`ifdef EVERY_CYCLE
    .enable(1'b1),
`else
    .enable(check_context[6]),
`endif
    .test_enable(scan_en),
    .gated_clk(mutant_gated_clk)
  );

  always @(posedge mutant_gated_clk)
    mutant_tag <= ray_tag;

  // the reuse check with the mutant's tag
  reg reused_mutant;
  reg [15:0] tag;

  always @* begin
    reused_mutant = 1'b0;
    for (k = 0; k < 32; k = k + 1) begin
      tag = k == 6 ? mutant_tag : context_tag[16 * k +: 16];
      reused_mutant = reused_mutant || (!context_free[k] && !ray_context[k] && tag == ray_tag);
    end
  end

  // The particle lookup reads a tag only while its context is open.
  always @* begin
    assume (clk != clock_last);
    if (started && !clk)
      assume (inputs == inputs_last);
    assume (!scan_en);
`ifndef ANY_RELEASE
    assume ((context_release & (context_free | context_open | check_context)) == 32'd0);
`endif
`ifdef ACTS
    assert (mutant_tag == context_tag[96 +: 16]);
`else
    assert (reused_mutant == reused);
    assert (!context_open[6] || mutant_tag == context_tag[96 +: 16]);
`endif
  end
endmodule
