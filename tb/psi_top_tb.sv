`timescale 1ns/1ps

// Self-checking top-level bench of psi_top
module psi_top_tb;

  localparam int LANES = psi_pkg::LANES;
  localparam int CHAINS = psi_pkg::CHAINS;
  localparam int CONTEXTS = 2 * LANES;
  localparam int PERIOD_CYCLES = 24;

  localparam int EVENT_LIMIT = 4096;
  localparam int RECORD_LIMIT = 1024;
  localparam int SAMPLE_LIMIT = 1024;
  localparam int LOG_LIMIT = 1024;
  localparam int TAG_LIMIT = 1024;
  localparam int FAILURE_LIMIT = 30;

  // A model value must have held this many cycles before a register read is compared with it,
  // because the latency from a port event to its counter or flag is the design's choice.
  localparam int SETTLE_CYCLES = 12;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h0C;
  localparam logic [7:0] ADDRESS_RAY_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_PARTICLE_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_TEST_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_RECORD_COUNT = 8'h1C;
  localparam logic [7:0] ADDRESS_DROPPED_PARTICLES = 8'h20;
  localparam logic [7:0] ADDRESS_DROPPED_RAYS = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h5053_4901;
  localparam logic [31:0] CONFIG_VALUE = 32'((CONTEXTS << 8) | LANES);

  // counter indices, in address order from RAY_COUNT
  localparam int COUNT_RAYS = 0;
  localparam int COUNT_PARTICLES = 1;
  localparam int COUNT_TESTS = 2;
  localparam int COUNT_RECORDS = 3;
  localparam int COUNT_DROPPED_PARTICLES = 4;
  localparam int COUNT_DROPPED_RAYS = 5;

  localparam logic [3:0] KIND_RAY = 4'd1;
  localparam logic [3:0] KIND_PARTICLE = 4'd2;
  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;
  localparam logic [31:0] FLOAT_INFINITY = 32'h7F80_0000;
  localparam int UNMATCHED_TAG = 16'hFFF0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_phase;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [271:0] ray_data = '0;
  logic part_valid = 1'b0;
  logic part_ready;
  logic [447:0] part_data = '0;
  logic hit_valid;
  logic hit_ready = 1'b0;
  logic [127:0] hit_data;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  psi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_phase(ctl_phase),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data(part_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .s_axi_aresetn(s_axi_aresetn),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name = "smoke";
  int unsigned seed = 1;
  real period_ns = 1.25;
  longint watchdog_cycles = 30000;

  // clock
  longint cycle = 0;
  realtime drive_time = -1.0;
  event drive_point;
  event sample_point;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns, the core clock runs at %0.3f ns", period_ns);
    #(period_ns * 0.5);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns * 0.08);
      drive_time = $realtime;
      -> drive_point;
      #(period_ns * 0.42);
      clk = 1'b0;
      #(period_ns * 0.46);
      -> sample_point;
      #(period_ns * 0.04);
    end
  end

  // failures and the end of a run
  int failures = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d failures in %s", failures, test_name);
      $finish;
    end
  endtask

  always @(sample_point) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %s did not end within %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (failures > FAILURE_LIMIT)
      finish_run();
  end

  // random numbers
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // transfers at the coming edge
  bit control_edge_ahead = 1'b0;
  bit ray_fire = 1'b0;
  bit part_fire = 1'b0;
  bit hit_fire = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  logic [31:0] r_fire_data = '0;

  // reset models
  bit [3:0] reset_pipe = 4'b1111;
  bit core_reset_now = 1'b0;
  bit core_armed = 1'b0;
  longint core_reset_changed = 0;
  longint release_edge = -1;
  bit previous_rst_n = 1'b1;
  bit ray_ready_seen = 1'b0;
  bit part_ready_seen = 1'b0;
  longint reset_low_edge = -1;

  // The control reset goes through a two-flop synchronizer and a hold of four more core
  // edges, all on the core clock, and the slave samples the result at control edges.
  localparam int CONTROL_HOLD = 4;

  // minimum rst_n length, alone or with s_axi_aresetn
  localparam int CORE_RESET_CYCLES = 14;
  bit [1:0] control_sync = 2'b11;
  int control_sync_known = 0;
  int control_hold = 0;
  bit control_rst_n_model = 1'b1;
  bit control_model_known = 1'b0;
  bit previous_aresetn = 1'b1;
  longint control_high_edge = -1;
  bit control_reset_now = 1'b0;
  bit control_armed = 1'b0;
  longint control_release_edge = -1;
  longint control_edge_last = -1;
  longint control_edge_before = -1;

  // divider, cleared while the core's first stage and the synchronized control reset are low
  bit phase_model = 1'b0;
  bit phase_armed = 1'b0;

  // previous cycle
  logic previous_ctl_phase = 1'b0;
  logic previous_hit_valid = 1'b0;
  logic previous_hit_ready = 1'b0;
  logic [127:0] previous_hit_data = '0;
  logic [40:0] previous_axi = '0;

  // port-level model
  bit open_tags [int];
  // A tag stays in use from its ray's handshake until the third beat of its record.
  bit busy_tags [int];
  int occupancy = 0;
  longint occupancy_changed = 0;
  longint model_counter [6] = '{default: 0};
  longint model_counter_changed [6] = '{default: 0};
  bit [1:0] model_errors = 2'b00;
  bit [1:0] errors_uncertain = 2'b00;
  longint errors_changed = 0;
  longint errors_set_edge [2] = '{default: -1000};
  longint fill_edge = -1;
  longint first_last_edge = -1;
  longint last_particle_edge = -1;
  longint last_ray_edge = -1;
  longint last_unmatched_edge = -1;
  longint last_record_edge = -1;

  // hit records
  logic [383:0] record_assembly = '0;
  int beat_index = 0;
  int records_received = 0;
  logic [383:0] expected_record [RECORD_LIMIT];
  bit expected_taken [RECORD_LIMIT];
  int expected_total = 0;
  int expected_matched = 0;
  int beat_stalls [3] = '{default: 0};

  // first beat of a watched tag's record taken at the hit port
  int record_watch_tag = -1;
  longint record_watch_cycle = -1;

  // AXI4-Lite model
  bit aw_pending = 1'b0;
  logic [7:0] aw_address = '0;
  bit w_pending = 1'b0;
  logic [31:0] w_data = '0;
  logic [3:0] w_strobe = '0;
  int write_state = 0;
  longint last_write_edge = -1;
  int read_state = 0;
  logic [7:0] read_address = '0;
  longint read_rise = -1;
  longint last_read_edge = -1;

  // logs for latency fits
  bit log_enable = 1'b0;
  longint log_ray [LOG_LIMIT];
  int log_ray_count = 0;
  longint log_particle [LOG_LIMIT];
  int log_particle_count = 0;
  longint log_unmatched [LOG_LIMIT];
  int log_unmatched_count = 0;
  longint log_dropped_ray [LOG_LIMIT];
  int log_dropped_ray_count = 0;
  longint log_record [LOG_LIMIT];
  int log_record_count = 0;
  longint log_read_rise [LOG_LIMIT];
  logic [7:0] log_read_address [LOG_LIMIT];
  logic [31:0] log_read_data [LOG_LIMIT];
  int log_read_count = 0;

  // traffic
  logic [463:0] event_word [EVENT_LIMIT];
  int event_total = 0;
  int ray_event [EVENT_LIMIT];
  int ray_total = 0;
  int particle_event [EVENT_LIMIT];
  int particle_total = 0;
  int rays_before [EVENT_LIMIT];
  int particles_before [EVENT_LIMIT];
  int ray_cursor = 0;
  int particle_cursor = 0;
  bit traffic_running = 1'b0;
  bit ray_from_traffic = 1'b0;
  bit part_from_traffic = 1'b0;
  int ray_gap_percent = 0;
  int particle_gap_percent = 0;
  logic [31:0] expect_word [9] = '{default: 0};

  // hit port policy
  int hit_ready_percent = 100;
  bit hit_hold = 1'b0;
  longint hit_open_first = -1;
  longint hit_open_last = -1;
  bit hit_beat_stalls = 1'b0;
  int hit_stall_left = 0;
  bit hit_record_stalled = 1'b0;
  int hit_long_every = 0;
  int hit_long_length = 0;
  longint hit_long_next = 0;

  // generator of the bench's own traffic
  bit generator_open [TAG_LIMIT];
  logic [31:0] generator_t_min [TAG_LIMIT];
  logic [31:0] generator_t_max [TAG_LIMIT];
  int generator_count [TAG_LIMIT];
  logic [87:0] generator_entry [TAG_LIMIT][4];
  int generator_ident = 1;

  // background register traffic
  bit poll_enable = 1'b0;
  bit poll_running = 1'b0;
  bit poll_clears = 1'b0;
  bit read_busy = 1'b0;
  bit write_busy = 1'b0;

  //--------------------------------------------------------------------------
  // per-cycle checks and bookkeeping

  always @(sample_point) begin
    check_cycle();
    find_transfers();
    record_transfers();
    advance_models();
  end

  function automatic void check_cycle();
    logic [40:0] axi_outputs;
    bit ports_closed;
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                   s_axi_rvalid, s_axi_rdata, s_axi_rresp};

    // The stream flops take the reset an edge ahead of the rest, so the ports close, and a beat
    // still waiting is lost, at A + 3 of the reset timing table, one edge before the core's reset.
    ports_closed = core_reset_now || !reset_pipe[3];

    // stream ports
    if (core_armed) begin
      if ($isunknown({ray_ready, part_ready, hit_valid}))
        fail("stream ready or valid is unknown");
      if (ports_closed && (ray_ready || part_ready || hit_valid))
        fail("stream port open while the core is in reset");
      if (!ports_closed && previous_hit_valid && !previous_hit_ready) begin
        if (!hit_valid)
          fail("hit_valid fell before its beat was accepted");
        else if (hit_data !== previous_hit_data)
          fail("hit_data changed while waiting for hit_ready");
      end
      if (hit_valid && !hit_ready && beat_index < 3)
        beat_stalls[beat_index] = beat_stalls[beat_index] + 1;
      if (release_edge >= 0 && !core_reset_now) begin
        ray_ready_seen = ray_ready_seen || ray_ready;
        part_ready_seen = part_ready_seen || part_ready;
        if (cycle == release_edge + 8 && !(ray_ready_seen && part_ready_seen))
          fail("stream ports still closed 8 cycles after rst_n was released");
      end
    end

    // divided clock
    if (phase_armed) begin
      if ($isunknown(ctl_phase))
        fail("ctl_phase is unknown");
      else if (ctl_phase !== phase_model)
        fail($sformatf("ctl_phase is %0d where the divider gives %0d", ctl_phase, phase_model));
    end

    // control port
    if (control_armed) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI4-Lite ready or valid is unknown");
      if (phase_armed && !control_edge_ahead && axi_outputs !== previous_axi)
        fail("AXI4-Lite output changed on a core edge that is not a control edge");
      if (control_reset_now && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        fail("AXI4-Lite ready or valid high while the control domain is in reset");
      if (!control_reset_now && !(s_axi_arready || s_axi_rvalid))
        fail("AXI4-Lite arready and rvalid both low while the control domain runs");
      check_control_protocol(axi_outputs);

      // Out of reset the slave always has arready or rvalid high, so they show that ctl_rst_n
      // was high at the control edge just taken. Such an edge must follow the one before it
      // by two core cycles: the control logic never runs on a core-rate ctl_clk.
      if (control_edge_last == cycle && control_edge_before >= 0 && (s_axi_arready || s_axi_rvalid) === 1'b1
          && cycle - control_edge_before != 2)
        fail($sformatf("control logic ran out of reset at a ctl_clk edge %0d core cycles after the one before",
                       cycle - control_edge_before));
    end

    previous_ctl_phase = ctl_phase;
    previous_hit_valid = hit_valid;
    previous_hit_ready = hit_ready;
    previous_hit_data = hit_data;
    previous_axi = axi_outputs;
  endfunction

  function automatic void check_control_protocol(logic [40:0] axi_outputs);
    if (s_axi_bvalid && s_axi_bresp !== 2'b00)
      fail("write response is not OKAY");
    if (s_axi_rvalid && s_axi_rresp !== 2'b00)
      fail("read response is not OKAY");
    if (s_axi_bvalid && (s_axi_awready || s_axi_wready))
      fail("awready or wready high while a write response waits");
    if (read_state != 0 && s_axi_arready)
      fail("arready high before the read data was accepted");

    // write response
    if (write_state == 1) begin
      if (!s_axi_bvalid)
        fail("bvalid did not rise in the control cycle after the write");
      write_state = 2;
    end else if (write_state == 2) begin
      if (!s_axi_bvalid)
        fail("bvalid fell before bready");
    end else if (s_axi_bvalid) begin
      fail("bvalid without a write");
    end

    // read response
    if (read_state == 1) begin
      if (!s_axi_rvalid) begin
        fail("rvalid did not rise in the control cycle after the read address");
      end else begin
        read_rise = cycle;
        check_read(read_address, s_axi_rdata, cycle);
      end
      read_state = 2;
    end else if (read_state == 2) begin
      if (!s_axi_rvalid)
        fail("rvalid fell before rready");
      else if (s_axi_rdata !== previous_axi[33:2])
        fail("rdata changed while waiting for rready");
    end else if (s_axi_rvalid) begin
      fail("rvalid without a read");
    end
  endfunction

  function automatic void find_transfers();
    control_edge_ahead = (ctl_phase === 1'b1);
    ray_fire = (ray_valid && ray_ready === 1'b1);
    part_fire = (part_valid && part_ready === 1'b1);
    hit_fire = (hit_valid === 1'b1 && hit_ready);
    aw_fire = control_edge_ahead && s_axi_awvalid && s_axi_awready === 1'b1;
    w_fire = control_edge_ahead && s_axi_wvalid && s_axi_wready === 1'b1;
    b_fire = control_edge_ahead && s_axi_bvalid === 1'b1 && s_axi_bready;
    ar_fire = control_edge_ahead && s_axi_arvalid && s_axi_arready === 1'b1;
    r_fire = control_edge_ahead && s_axi_rvalid === 1'b1 && s_axi_rready;
    if (r_fire)
      r_fire_data = s_axi_rdata;
  endfunction

  function automatic void count_up(int index, longint edge_cycle);
    model_counter[index] = model_counter[index] + 1;
    model_counter_changed[index] = edge_cycle;
  endfunction

  function automatic void set_error(int index, longint edge_cycle);
    model_errors[index] = 1'b1;
    errors_changed = edge_cycle;
    errors_set_edge[index] = edge_cycle;
  endfunction

  function automatic void record_transfers();
    longint edge_cycle;
    edge_cycle = cycle + 1;

    // A third beat frees its tag for a ray taken at the same edge.
    if (core_armed) begin
      if (hit_fire)
        note_beat(edge_cycle);
      if (ray_fire)
        note_ray(edge_cycle);
      if (part_fire)
        note_particle(edge_cycle);
    end

    // transfers at a control edge where the slave runs, which it still does for a while after the port falls
    if (control_armed && control_edge_ahead && control_rst_n_model) begin
      if (aw_fire) begin
        aw_pending = 1'b1;
        aw_address = s_axi_awaddr;
      end
      if (w_fire) begin
        w_pending = 1'b1;
        w_data = s_axi_wdata;
        w_strobe = s_axi_wstrb;
      end
      if (b_fire)
        write_state = 0;
      if (aw_pending && w_pending) begin
        aw_pending = 1'b0;
        w_pending = 1'b0;
        if (write_state != 0)
          fail("write taken while a write response waits");
        write_state = 1;
        last_write_edge = edge_cycle;
        apply_write(aw_address, w_data, w_strobe, edge_cycle);
      end
      if (r_fire)
        read_state = 0;
      if (ar_fire) begin
        read_state = 1;
        read_address = s_axi_araddr;
        last_read_edge = edge_cycle;
      end
    end
  endfunction

  function automatic void note_ray(longint edge_cycle);
    int tag;
    tag = int'(ray_data[271:256]);
    if (occupancy >= CONTEXTS)
      fail($sformatf("ray %04h accepted while all %0d contexts are in use", tag, CONTEXTS));
    count_up(COUNT_RAYS, edge_cycle);
    last_ray_edge = edge_cycle;
    if (log_enable && log_ray_count < LOG_LIMIT) begin
      log_ray[log_ray_count] = edge_cycle;
      log_ray_count = log_ray_count + 1;
    end
    if (busy_tags.exists(tag)) begin
      count_up(COUNT_DROPPED_RAYS, edge_cycle);
      set_error(1, edge_cycle);
      if (log_enable && log_dropped_ray_count < LOG_LIMIT) begin
        log_dropped_ray[log_dropped_ray_count] = edge_cycle;
        log_dropped_ray_count = log_dropped_ray_count + 1;
      end
    end else begin
      open_tags[tag] = 1'b1;
      busy_tags[tag] = 1'b1;
      occupancy = occupancy + 1;
      occupancy_changed = edge_cycle;
      if (occupancy == CONTEXTS && fill_edge < 0)
        fill_edge = edge_cycle;
    end
    if (ray_from_traffic)
      ray_cursor = ray_cursor + 1;
  endfunction

  function automatic void note_particle(longint edge_cycle);
    int tag;
    tag = int'(part_data[423:408]);
    count_up(COUNT_PARTICLES, edge_cycle);
    last_particle_edge = edge_cycle;
    if (log_enable && log_particle_count < LOG_LIMIT) begin
      log_particle[log_particle_count] = edge_cycle;
      log_particle_count = log_particle_count + 1;
    end
    if (open_tags.exists(tag)) begin
      count_up(COUNT_TESTS, edge_cycle);
      if (part_data[424]) begin
        open_tags.delete(tag);
        if (first_last_edge < 0)
          first_last_edge = edge_cycle;
      end
    end else begin
      count_up(COUNT_DROPPED_PARTICLES, edge_cycle);
      set_error(0, edge_cycle);
      last_unmatched_edge = edge_cycle;
      if (log_enable && log_unmatched_count < LOG_LIMIT) begin
        log_unmatched[log_unmatched_count] = edge_cycle;
        log_unmatched_count = log_unmatched_count + 1;
      end
    end
    if (part_from_traffic)
      particle_cursor = particle_cursor + 1;
  endfunction

  function automatic void note_beat(longint edge_cycle);
    if (beat_index == 0 && record_watch_cycle < 0 && int'(hit_data[15:0]) == record_watch_tag)
      record_watch_cycle = cycle;
    record_assembly[beat_index * 128 +: 128] = hit_data;
    if (beat_index < 2) begin
      beat_index = beat_index + 1;
    end else begin
      beat_index = 0;
      records_received = records_received + 1;
      hit_record_stalled = 1'b0;
      count_up(COUNT_RECORDS, edge_cycle);
      last_record_edge = edge_cycle;
      occupancy = occupancy - 1;
      occupancy_changed = edge_cycle;
      if (log_enable && log_record_count < LOG_LIMIT) begin
        log_record[log_record_count] = edge_cycle;
        log_record_count = log_record_count + 1;
      end
      if (!busy_tags.exists(int'(record_assembly[15:0])))
        fail($sformatf("record of tag %04h with no ray of that tag in use", record_assembly[15:0]));
      busy_tags.delete(int'(record_assembly[15:0]));
      check_record(record_assembly);
    end
  endfunction

  function automatic void check_record(logic [383:0] record);
    int count;
    int same_tag;
    count = int'(record[18:16]);
    if (count > 4)
      fail($sformatf("record of tag %04h has count %0d", record[15:0], count));
    if (record[31:19] != 0)
      fail($sformatf("record of tag %04h has bits [31:19] set", record[15:0]));
    for (int entry = count; entry < 4 && entry >= 0; entry++) begin
      if (record[32 + 88 * entry +: 88] != 0)
        fail($sformatf("record of tag %04h has entry %0d beyond its count", record[15:0], entry));
    end

    // Records of one tag must leave in the order of their rays, each with its own ray's hits.
    same_tag = -1;
    for (int index = 0; index < expected_total; index++) begin
      if (!expected_taken[index] && expected_record[index][15:0] == record[15:0]) begin
        if (expected_record[index] == record) begin
          if (same_tag >= 0)
            fail($sformatf("record of tag %04h left ahead of an older ray's record of that tag\n  received %096h\n  expected %096h",
                           record[15:0], record, expected_record[same_tag]));
          expected_taken[index] = 1'b1;
          expected_matched = expected_matched + 1;
          return;
        end
        if (same_tag < 0)
          same_tag = index;
      end
    end
    if (same_tag >= 0)
      fail($sformatf("record of tag %04h differs\n  received %096h\n  expected %096h",
                     record[15:0], record, expected_record[same_tag]));
    else
      fail($sformatf("unexpected record of tag %04h: %096h", record[15:0], record));
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint edge_cycle);
    if (address != ADDRESS_ERRORS || !strobe[0] || core_reset_now)
      return;
    for (int index = 0; index < 2; index++) begin
      if (data[index]) begin
        // A flag set by an event just before the clear may reach its register after it.
        errors_uncertain[index] = model_errors[index] && errors_set_edge[index] > edge_cycle - SETTLE_CYCLES;
        model_errors[index] = 1'b0;
        errors_changed = edge_cycle + 1;
      end
    end
  endfunction

  function automatic void advance_models();
    bit reset_at_edge;
    bit core_sample;
    longint edge_cycle;
    edge_cycle = cycle + 1;

    // core reset pipeline of four flops
    core_sample = reset_pipe[0];
    reset_at_edge = !reset_pipe[3];
    reset_pipe = {reset_pipe[2:0], rst_n === 1'b1};
    if (rst_n === 1'b1 && !previous_rst_n) begin
      release_edge = edge_cycle;
      ray_ready_seen = 1'b0;
      part_ready_seen = 1'b0;
    end
    if (rst_n !== 1'b1 && previous_rst_n)
      reset_low_edge = edge_cycle;
    previous_rst_n = (rst_n === 1'b1);
    if (reset_at_edge != core_reset_now)
      core_reset_changed = edge_cycle;
    if (reset_at_edge)
      clear_core_model(edge_cycle, !core_reset_now);
    core_reset_now = reset_at_edge;
    if (reset_at_edge)
      core_armed = 1'b1;

    advance_control(edge_cycle, core_sample);
  endfunction

  function automatic void advance_control(longint edge_cycle, bit core_sample);
    bit clear;

    // the slave at this edge, from ctl_rst_n as it stands before it
    if (control_edge_ahead) begin
      control_edge_before = control_edge_last;
      control_edge_last = edge_cycle;
      if (control_model_known && !control_rst_n_model) begin
        control_reset_now = 1'b1;
        control_armed = 1'b1;
        aw_pending = 1'b0;
        w_pending = 1'b0;
        write_state = 0;
        read_state = 0;
      end else if (control_model_known) begin
        if (control_reset_now)
          control_release_edge = edge_cycle;
        control_reset_now = 1'b0;
      end
    end

    // divider
    clear = control_sync_known >= 2 && !core_sample && !control_sync[1];
    if (clear)
      phase_armed = 1'b1;
    phase_model = clear ? 1'b1 : phase_armed ? !phase_model : (ctl_phase === 1'b0);

    // hold and ctl_rst_n
    if (control_sync_known >= 2) begin
      control_rst_n_model = control_sync[1] && control_model_known && control_hold == 0;
      if (!control_sync[1]) begin
        control_hold = CONTROL_HOLD;
        control_model_known = 1'b1;
      end else if (control_hold != 0) begin
        control_hold = control_hold - 1;
      end
    end

    // synchronizer
    control_sync = {control_sync[0], s_axi_aresetn === 1'b1};
    if (control_sync_known < 2)
      control_sync_known = control_sync_known + 1;
    if (s_axi_aresetn === 1'b1 && !previous_aresetn)
      control_high_edge = edge_cycle;
    previous_aresetn = (s_axi_aresetn === 1'b1);
  endfunction

  function automatic void clear_core_model(longint edge_cycle, bit entering);
    open_tags.delete();
    busy_tags.delete();
    occupancy = 0;
    beat_index = 0;
    hit_record_stalled = 1'b0;
    model_errors = 2'b00;
    errors_uncertain = 2'b00;
    for (int index = 0; index < 6; index++)
      model_counter[index] = 0;
    if (entering) begin
      occupancy_changed = edge_cycle;
      errors_changed = edge_cycle;
      for (int index = 0; index < 6; index++)
        model_counter_changed[index] = edge_cycle;
    end
  endfunction

  // STATUS.core_reset for an address handshake at edge, from the reset timing table
  function automatic bit core_reset_read(longint edge_cycle);
    if (reset_low_edge < 0 || edge_cycle < reset_low_edge + 4)
      return 1'b0;
    return release_edge <= reset_low_edge || edge_cycle <= release_edge + 3;
  endfunction

  // A read returns the value held in the core cycle that ends on the edge where rvalid rises.
  function automatic void check_read(logic [7:0] address, logic [31:0] data, longint rise);
    longint held;
    bit settled;
    int index;
    held = rise - 1;
    settled = core_reset_changed <= held - SETTLE_CYCLES;

    if (log_enable && log_read_count < LOG_LIMIT) begin
      log_read_rise[log_read_count] = rise;
      log_read_address[log_read_count] = address;
      log_read_data[log_read_count] = data;
      log_read_count = log_read_count + 1;
    end

    if (address[1:0] != 2'b00)
      return;
    if (address == ADDRESS_ID) begin
      if (data !== ID_VALUE)
        fail($sformatf("ID read %08h", data));
    end else if (address == ADDRESS_CONFIG) begin
      if (data !== CONFIG_VALUE)
        fail($sformatf("CONFIG read %08h, expected %08h", data, CONFIG_VALUE));
    end else if (address == ADDRESS_STATUS) begin
      if (data[31:2] != 0)
        fail($sformatf("STATUS read %08h with undefined bits set", data));
      if (core_armed && data[0] !== core_reset_read(rise))
        fail($sformatf("STATUS.core_reset read %0d at a handshake %0d cycles after rst_n was first sampled %s",
                       data[0], release_edge > reset_low_edge ? rise - release_edge : rise - reset_low_edge,
                       release_edge > reset_low_edge ? "high" : "low"));
      if (settled && !core_reset_now && occupancy_changed <= held - SETTLE_CYCLES && data[1] !== (occupancy == 0))
        fail($sformatf("STATUS.idle read %0d with %0d contexts in use", data[1], occupancy));
    end else if (address == ADDRESS_ERRORS) begin
      if (data[31:2] != 0)
        fail($sformatf("ERRORS read %08h with undefined bits set", data));
      if (settled && errors_changed <= held - SETTLE_CYCLES && ((data[1:0] ^ model_errors) & ~errors_uncertain) != 0)
        fail($sformatf("ERRORS read %0b, expected %0b", data[1:0], model_errors));
    end else if (address >= ADDRESS_RAY_COUNT && address <= ADDRESS_DROPPED_RAYS) begin
      index = int'(address - ADDRESS_RAY_COUNT) / 4;
      // tests finish long after their particles, so TEST_COUNT is compared only once the block is idle
      if (index == COUNT_TESTS && !(occupancy == 0 && occupancy_changed <= held - 100 && model_counter_changed[index] <= held - 100))
        return;
      if (settled && model_counter_changed[index] <= held - SETTLE_CYCLES && data !== model_counter[index][31:0])
        fail($sformatf("register %02h read %0d, expected %0d", address, data, model_counter[index]));
    end else begin
      if (data !== 32'd0)
        fail($sformatf("unmapped address %02h read %08h", address, data));
    end
  endfunction

  //--------------------------------------------------------------------------
  // stream drivers

  always @(drive_point) begin
    if (traffic_running) begin
      drive_ray();
      drive_particle();
    end
    drive_hit_ready();
  end

  function automatic void drive_ray();
    int index;
    if (ray_valid && !ray_fire)
      return;
    // data means nothing once valid is low: the bus moves off the beat taken
    if (ray_fire)
      ray_data = ~ray_data;
    ray_valid = 1'b0;
    ray_from_traffic = 1'b0;
    if (ray_cursor >= ray_total)
      return;
    index = ray_event[ray_cursor];
    if (particle_cursor < particles_before[index] || chance(ray_gap_percent))
      return;
    ray_valid = 1'b1;
    ray_data = event_word[index][271:0];
    ray_from_traffic = 1'b1;
  endfunction

  function automatic void drive_particle();
    int index;
    if (part_valid && !part_fire)
      return;
    if (part_fire)
      part_data = ~part_data;
    part_valid = 1'b0;
    part_from_traffic = 1'b0;
    if (particle_cursor >= particle_total)
      return;
    index = particle_event[particle_cursor];
    if (ray_cursor < rays_before[index] || chance(particle_gap_percent))
      return;
    part_valid = 1'b1;
    part_data = event_word[index][447:0];
    part_from_traffic = 1'b1;
  endfunction

  function automatic void drive_hit_ready();
    if (hit_hold) begin
      hit_ready = cycle >= hit_open_first && cycle <= hit_open_last;
      return;
    end
    if (hit_long_every > 0 && cycle >= hit_long_next) begin
      hit_stall_left = hit_long_length;
      hit_long_next = cycle + hit_long_every;
    end
    if (hit_stall_left > 0) begin
      hit_stall_left = hit_stall_left - 1;
      hit_ready = 1'b0;
      return;
    end
    // hold back one beat of each record, beat 0, 1 and 2 in turn
    if (hit_beat_stalls && hit_valid === 1'b1 && !hit_record_stalled && beat_index == records_received % 3) begin
      hit_record_stalled = 1'b1;
      hit_stall_left = random_below(4);
      hit_ready = 1'b0;
      return;
    end
    hit_ready = chance(hit_ready_percent);
  endfunction

  //--------------------------------------------------------------------------
  // cycle helpers

  task automatic wait_cycles(int count);
    repeat (count) @(drive_point);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(drive_point);
  endtask

  // to the drive point after the next control edge
  task automatic control_step();
    do
      @(drive_point);
    while (!control_edge_ahead);
  endtask

  // stay when already at the drive point after a control edge
  task automatic control_align();
    if ($realtime != drive_time || !control_edge_ahead)
      control_step();
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master, driving only after control edges

  task automatic axi_read(input logic [7:0] address, input int ready_delay,
                          output logic [31:0] data, output longint rise, output bit done);
    data = '0;
    rise = -1;
    done = 1'b0;
    while (read_busy)
      @(drive_point);
    read_busy = 1'b1;
    control_align();
    if (s_axi_aresetn) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      do
        control_step();
      while (s_axi_aresetn && !ar_fire);
      s_axi_arvalid = 1'b0;
      // ARADDR means nothing once ARVALID is low: the bus moves to a register
      // that reads otherwise, so read data that follows the bus shows.
      s_axi_araddr = address[7:2] == ADDRESS_ID[7:2] ? ADDRESS_CONFIG : ADDRESS_ID;
      for (int step = 0; step < ready_delay && s_axi_aresetn; step++)
        control_step();
      if (s_axi_aresetn) begin
        s_axi_rready = 1'b1;
        do
          control_step();
        while (s_axi_aresetn && !r_fire);
        s_axi_rready = 1'b0;
        if (s_axi_aresetn) begin
          data = r_fire_data;
          rise = read_rise;
          done = 1'b1;
        end
      end
    end
    read_busy = 1'b0;
  endtask

  // ERRORS for any other address, and RAY_COUNT (read-only) for ERRORS
  function automatic logic [7:0] moved_address(logic [7:0] address);
    return address[7:2] == ADDRESS_ERRORS[7:2] ? ADDRESS_RAY_COUNT : ADDRESS_ERRORS;
  endfunction

  // the complement of the clear bits a write of data and strobe carries, with strobe 0 set
  function automatic logic [35:0] moved_data(logic [31:0] data, logic [3:0] strobe);
    return {~strobe | 4'b0001, ~data[31:2], ~(data[1:0] & {2{strobe[0]}})};
  endfunction

  // order: 0 together, n > 0 address n control cycles ahead, n < 0 data ahead
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int ready_delay, output bit done);
    int address_wait;
    int data_wait;
    bit address_done;
    bit data_done;
    done = 1'b0;
    while (write_busy)
      @(drive_point);
    write_busy = 1'b1;
    address_wait = order < 0 ? -order : 0;
    data_wait = order > 0 ? order : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    control_align();
    while (s_axi_aresetn && !(address_done && data_done)) begin
      if (!address_done && address_wait == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!data_done && data_wait == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      control_step();
      if (aw_fire) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        // AWADDR means nothing once AWVALID is low, and the slave holds the
        // address it took. The bus moves to an address whose write acts
        // otherwise, so a write that follows the bus instead shows.
        s_axi_awaddr = moved_address(address);
      end
      if (w_fire) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        // WDATA and WSTRB mean nothing once WVALID is low, and the slave holds
        // the clear bits it took. The bus moves to the complement of those
        // clear bits, with strobe 0 set, so a write that follows the bus shows.
        {s_axi_wstrb, s_axi_wdata} = moved_data(data, strobe);
      end
      if (address_wait > 0)
        address_wait = address_wait - 1;
      if (data_wait > 0)
        data_wait = data_wait - 1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (s_axi_aresetn) begin
      for (int step = 0; step < ready_delay && s_axi_aresetn; step++)
        control_step();
      s_axi_bready = 1'b1;
      do
        control_step();
      while (s_axi_aresetn && !b_fire);
      s_axi_bready = 1'b0;
      done = s_axi_aresetn;
    end
    write_busy = 1'b0;
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] data);
    longint rise;
    bit done;
    axi_read(address, 0, data, rise, done);
    if (!done)
      fail($sformatf("read of %02h did not complete", address));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_value(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h read %08h, expected %08h", label, address, data, expected));
  endtask

  task automatic write_value(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit done;
    axi_write(address, data, strobe, 0, 0, done);
    if (!done)
      fail($sformatf("write of %02h did not complete", address));
  endtask

  // random register reads, and with poll_clears also error clears
  task automatic poll_loop();
    logic [31:0] data;
    longint rise;
    bit done;
    poll_running = 1'b1;
    while (poll_enable) begin
      if (poll_clears && chance(20)) begin
        axi_write(ADDRESS_ERRORS, 32'(random_below(4)), 4'(random_below(16)), random_below(5) - 2, random_below(3), done);
      end else begin
        axi_read(8'(4 * random_below(12)), random_below(3), data, rise, done);
      end
      for (int step = random_below(4); step > 0 && poll_enable; step--)
        control_step();
    end
    poll_running = 1'b0;
  endtask

  task automatic poll_start(bit clears);
    poll_enable = 1'b1;
    poll_clears = clears;
    fork
      poll_loop();
    join_none
    @(drive_point);
  endtask

  task automatic poll_stop();
    poll_enable = 1'b0;
    while (poll_running || read_busy || write_busy)
      @(drive_point);
  endtask

  //--------------------------------------------------------------------------
  // traffic

  function automatic void traffic_prepare();
    ray_total = 0;
    particle_total = 0;
    for (int index = 0; index < event_total; index++) begin
      rays_before[index] = ray_total;
      particles_before[index] = particle_total;
      if (event_word[index][463:460] == KIND_RAY) begin
        ray_event[ray_total] = index;
        ray_total = ray_total + 1;
      end else if (event_word[index][463:460] == KIND_PARTICLE) begin
        particle_event[particle_total] = index;
        particle_total = particle_total + 1;
      end else begin
        fail($sformatf("event %0d has kind %0d", index, event_word[index][463:460]));
      end
    end
    ray_cursor = 0;
    particle_cursor = 0;
    for (int index = 0; index < expected_total; index++)
      expected_taken[index] = 1'b0;
    expected_matched = 0;
  endfunction

  task automatic traffic_start();
    @(drive_point);
    traffic_prepare();
    ray_valid = 1'b0;
    part_valid = 1'b0;
    traffic_running = 1'b1;
    drive_ray();
    drive_particle();
  endtask

  task automatic traffic_abort();
    traffic_running = 1'b0;
    ray_valid = 1'b0;
    part_valid = 1'b0;
    ray_from_traffic = 1'b0;
    part_from_traffic = 1'b0;
  endtask

  task automatic traffic_finish(longint limit, string label);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && !(ray_cursor == ray_total && particle_cursor == particle_total && expected_matched == expected_total))
      @(drive_point);
    if (cycle >= deadline)
      fail($sformatf("%s: %0d of %0d rays, %0d of %0d particles, %0d of %0d records after %0d cycles",
                     label, ray_cursor, ray_total, particle_cursor, particle_total,
                     expected_matched, expected_total, limit));
    traffic_abort();
    wait_cycles(40);
  endtask

  // all activity drained, counters against the model or the case
  task automatic check_registers(string label, bit from_case);
    logic [31:0] data;
    logic [31:0] expected;
    wait_cycles(SETTLE_CYCLES + 4);
    for (int index = 0; index < 6; index++) begin
      expected = from_case ? expect_word[2 + index] : model_counter[index][31:0];
      if (from_case && expected !== model_counter[index][31:0])
        note($sformatf("%s: the case expects %0d in register %02h, the port model counted %0d",
                       label, expected, ADDRESS_RAY_COUNT + 8'(4 * index), model_counter[index]));
      read_expect(ADDRESS_RAY_COUNT + 8'(4 * index), expected, label);
    end
    expected = from_case ? expect_word[8] : {30'd0, model_errors};
    read_value(ADDRESS_ERRORS, data);
    if (((data ^ expected) & ~{30'd0, errors_uncertain}) != 0)
      fail($sformatf("%s: ERRORS read %08h, expected %08h", label, data, expected));
    read_expect(ADDRESS_STATUS, 32'h2, label);
  endtask

  //--------------------------------------------------------------------------
  // cases written by the reference model

  task automatic load_case(string name);
    string directory;
    string path;
    int handle;
    directory = {"tests/cases/", name, "/"};
    foreach (expect_word[index])
      expect_word[index] = '0;
    for (int index = 0; index < EVENT_LIMIT; index++)
      event_word[index] = '0;
    for (int index = 0; index < RECORD_LIMIT; index++)
      expected_record[index] = '0;
    path = {directory, "events.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    $fclose(handle);
    $readmemh(path, event_word);
    path = {directory, "records.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    $fclose(handle);
    $readmemh(path, expected_record);
    path = {directory, "expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    $fclose(handle);
    $readmemh(path, expect_word);

    event_total = int'(expect_word[0]);
    expected_total = int'(expect_word[1]);
    if (event_total <= 0 || event_total > EVENT_LIMIT || expected_total > RECORD_LIMIT) begin
      fail($sformatf("case %s: %0d events and %0d records do not fit the bench", name, event_total, expected_total));
      finish_run();
      return;
    end
    for (int index = 0; index < event_total; index++) begin
      if (event_word[index][459:448] != 0)
        fail($sformatf("case %s: event %0d has bits [459:448] set", name, index));
      if (event_word[index][463:460] == KIND_PARTICLE && event_word[index][425] && !event_word[index][424])
        fail($sformatf("case %s: event %0d is a null particle without last", name, index));
    end
    if (event_word[event_total - 1][463:460] == 0 || (expected_total > 0 && expected_record[expected_total - 1] == 0))
      fail($sformatf("case %s: files shorter than expect.hex states", name));
    note($sformatf("case %s: %0d events, %0d records", name, event_total, expected_total));
  endtask

  //--------------------------------------------------------------------------
  // the bench's own traffic, on axis-aligned rays where every result is exact

  // The four number helpers below read only their arguments, so Verilator can keep them out
  // of line instead of copying them into every unrolled generator loop. A task that touches
  // the bench's signals must stay inlined, because Verilator does not order the writes of a
  // task it keeps out of line against the logic that reads them.

  function automatic logic [31:0] float_of_integer(int value);
    /*verilator no_inline_task*/
    int top;
    if (value == 0)
      return 32'd0;
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++)
      if ((value >> bit_index) & 1)
        top = bit_index;
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  function automatic logic [31:0] float_of_quarters(int quarters);
    /*verilator no_inline_task*/
    logic [31:0] magnitude;
    int size;
    int top;
    size = quarters < 0 ? -quarters : quarters;
    if (size == 0)
      return 32'd0;
    top = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if ((size >> bit_index) & 1)
        top = bit_index;
    magnitude = {1'b0, 8'(125 + top), 23'((size << (23 - top)) & 32'h7F_FFFF)};
    return {quarters < 0, magnitude[30:0]};
  endfunction

  // unorm16 of (1 - quarters / 4) / 2, rounded to nearest even
  function automatic logic [15:0] texture_of_quarters(int quarters);
    /*verilator no_inline_task*/
    int numerator;
    int quotient;
    int remainder;
    numerator = (4 - quarters) * 65535;
    quotient = numerator / 8;
    remainder = numerator % 8;
    if (remainder > 4 || (remainder == 4 && (quotient & 1)))
      quotient = quotient + 1;
    return 16'(quotient);
  endfunction

  // ordered comparison of non-NaN binary32, +0 equal to -0
  function automatic bit float_less_equal(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    if (a[30:0] == 0 && b[30:0] == 0)
      return 1'b1;
    if (a[31] != b[31])
      return a[31];
    if (!a[31])
      return a[30:0] <= b[30:0];
    return a[30:0] >= b[30:0];
  endfunction

  // binary32 product of two normal numbers whose result is normal, rounded to nearest even
  function automatic logic [31:0] float_multiply(logic [31:0] a, logic [31:0] b);
    logic [47:0] product;
    logic [9:0] exponent;
    logic [23:0] significand;
    bit guard;
    bit sticky;
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    exponent = 10'(a[30:23]) + 10'(b[30:23]) - 10'd127;
    if (product[47]) begin
      significand = product[47:24];
      guard = product[23];
      sticky = product[22:0] != 0;
      exponent = exponent + 10'd1;
    end else begin
      significand = product[46:23];
      guard = product[22];
      sticky = product[21:0] != 0;
    end
    if (guard && (sticky || significand[0])) begin
      significand = significand + 24'd1;
      if (significand == 0) begin
        significand = 24'h80_0000;
        exponent = exponent + 10'd1;
      end
    end
    if (a[30:23] == 0 || b[30:23] == 0 || a[30:23] == 8'hFF || b[30:23] == 8'hFF || exponent == 0 || exponent >= 255)
      fail($sformatf("float_multiply takes normal operands and results only, not %08h x %08h", a, b));
    return {a[31] ^ b[31], exponent[7:0], significand[22:0]};
  endfunction

  function automatic void generator_clear();
    event_total = 0;
    expected_total = 0;
    for (int tag = 0; tag < TAG_LIMIT; tag++)
      generator_open[tag] = 1'b0;
  endfunction

  // t_max below zero stands for infinity
  function automatic void generator_ray(int tag, int t_min, int t_max);
    generator_ray_words(tag, float_of_integer(t_min), t_max < 0 ? FLOAT_INFINITY : float_of_integer(t_max));
  endfunction

  // a ray that the block is to drop, since its tag is still in use
  function automatic void generator_dropped_ray(int tag, int t_min, int t_max);
    logic [271:0] ray;
    ray = {16'(tag), t_max < 0 ? FLOAT_INFINITY : float_of_integer(t_max), float_of_integer(t_min), FLOAT_ONE, 64'd0, 96'd0};
    event_word[event_total] = {KIND_RAY, 12'd0, 176'd0, ray};
    event_total = event_total + 1;
    if (tag < TAG_LIMIT)
      generator_open[tag] = 1'b0;
  endfunction

  function automatic void generator_ray_words(int tag, logic [31:0] t_min, logic [31:0] t_max);
    logic [271:0] ray;
    ray = {16'(tag), t_max, t_min, FLOAT_ONE, 64'd0, 96'd0};
    event_word[event_total] = {KIND_RAY, 12'd0, 176'd0, ray};
    event_total = event_total + 1;
    if (tag < TAG_LIMIT && !generator_open[tag]) begin
      generator_open[tag] = 1'b1;
      generator_t_min[tag] = t_min;
      generator_t_max[tag] = t_max;
      generator_count[tag] = 0;
      for (int entry = 0; entry < 4; entry++)
        generator_entry[tag][entry] = '0;
    end
  endfunction

  // A disk of unit axes facing the ray, its centre at (x / 4, y / 4, depth), is met at t = depth.
  function automatic void generator_particle(int tag, int x_quarters, int y_quarters, int depth,
                                             bit last, bit null_particle);
    generator_particle_words(tag, float_of_quarters(x_quarters), float_of_quarters(y_quarters),
                             float_of_integer(depth), x_quarters, y_quarters, last, null_particle);
  endfunction

  // The centre's words are given apart from its quarters so that signed zeros can be placed.
  function automatic void generator_particle_words(int tag, logic [31:0] x, logic [31:0] y, logic [31:0] t,
                                                   int x_quarters, int y_quarters, bit last, bit null_particle);
    logic [447:0] particle;
    particle = {22'(random_word()), null_particle, last, 16'(tag), 24'(generator_ident),
                32'd0, FLOAT_ONE, 32'd0,
                32'd0, 32'd0, FLOAT_ONE,
                FLOAT_ONE, 32'd0, 32'd0,
                t, y, x};
    generator_event(tag, particle, {texture_of_quarters(y_quarters), texture_of_quarters(x_quarters), t},
                    !null_particle && x_quarters * x_quarters + y_quarters * y_quarters <= 16);
  endfunction

  // In a product probe d is (0, 0, 1), n is (n.x, 0, 1) and the axes are zero, so den is 1,
  // the disk is a whole plane and t is the single rounded product c.x n.x.
  function automatic void generator_product(int tag, logic [31:0] centre_x, logic [31:0] normal_x, bit last);
    logic [447:0] particle;
    particle = {22'(random_word()), 1'b0, last, 16'(tag), 24'(generator_ident),
                96'd0, 96'd0,
                FLOAT_ONE, 32'd0, normal_x,
                32'd0, 32'd0, centre_x};
    generator_event(tag, particle, {16'd32768, 16'd32768, float_multiply(centre_x, normal_x)}, 1'b1);
  endfunction

  // queue the particle and update the expected record of its ray; disk_hit is the outcome
  // apart from the ray's limits
  function automatic void generator_event(int tag, logic [447:0] particle, logic [63:0] result, bit disk_hit);
    logic [87:0] entry;
    logic [31:0] t;
    bit last;
    int position;
    bit accept;
    event_word[event_total] = {KIND_PARTICLE, 12'd0, particle};
    event_total = event_total + 1;
    t = result[31:0];
    last = particle[424];
    entry = {result[63:32], t, 24'(generator_ident)};
    generator_ident = (generator_ident + 1) & 32'hFF_FFFF;
    if (tag >= TAG_LIMIT || !generator_open[tag])
      return;

    accept = disk_hit && float_less_equal(generator_t_min[tag], t) && float_less_equal(t, generator_t_max[tag]);
    if (accept) begin
      position = 0;
      while (position < generator_count[tag] && float_less_equal(generator_entry[tag][position][55:24], t))
        position = position + 1;
      for (int index = 3; index > position; index--)
        generator_entry[tag][index] = generator_entry[tag][index - 1];
      if (position < 4)
        generator_entry[tag][position] = entry;
      if (generator_count[tag] < 4)
        generator_count[tag] = generator_count[tag] + 1;
      if (generator_count[tag] == 4)
        generator_t_max[tag] = generator_entry[tag][3][55:24];
    end
    if (last) begin
      expected_record[expected_total] = {generator_entry[tag][3], generator_entry[tag][2],
                                         generator_entry[tag][1], generator_entry[tag][0],
                                         13'd0, 3'(generator_count[tag]), 16'(tag)};
      expected_total = expected_total + 1;
      generator_open[tag] = 1'b0;
    end
  endfunction

  function automatic void generator_random_particle(int tag, bit last);
    int x_quarters;
    int y_quarters;
    x_quarters = chance(15) ? 6 : random_below(9) - 4;
    y_quarters = chance(15) ? -6 : random_below(9) - 4;
    generator_particle(tag, x_quarters, y_quarters, 1 + random_below(30), last, last && chance(10));
  endfunction

  function automatic void generator_random_ray(int tag);
    generator_ray(tag, chance(70) ? 0 : 3, chance(60) ? -1 : 12 + random_below(20));
  endfunction

  // rays over up to live_limit open contexts, particles in random order among them
  function automatic void generator_random(int ray_count, int length_min, int length_max, int first_tag, int live_limit);
    int live_tag [CONTEXTS];
    int live_left [CONTEXTS];
    int live = 0;
    int started = 0;
    int pick;
    while (started < ray_count || live > 0) begin
      if (started < ray_count && live < live_limit && (live == 0 || chance(30))) begin
        live_tag[live] = first_tag + started;
        live_left[live] = length_min + random_below(length_max - length_min + 1);
        generator_random_ray(live_tag[live]);
        live = live + 1;
        started = started + 1;
      end else begin
        pick = random_below(live);
        live_left[pick] = live_left[pick] - 1;
        generator_random_particle(live_tag[pick], live_left[pick] == 0);
        if (live_left[pick] == 0) begin
          live = live - 1;
          live_tag[pick] = live_tag[live];
          live_left[pick] = live_left[live];
        end
      end
    end
  endfunction

  task automatic run_generated(longint limit, string label);
    traffic_start();
    traffic_finish(limit, label);
  endtask

  //--------------------------------------------------------------------------
  // resets

  task automatic reset_both(int length);
    @(drive_point);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic reset_core(int length);
    @(drive_point);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // s_axi_aresetn is timed against ctl_clk, so it moves only after control edges
  task automatic reset_control(int control_cycles);
    control_step();
    s_axi_aresetn = 1'b0;
    repeat (control_cycles)
      control_step();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic wait_ports_open();
    longint deadline;
    deadline = cycle + 12;
    while (cycle < deadline && !(ray_ready === 1'b1 && part_ready === 1'b1))
      @(drive_point);
    if (cycle >= deadline)
      fail("stream ports did not open after reset");
  endtask

  task automatic start_block();
    s_axi_aresetn = 1'b0;
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_ports_open();
    wait_cycles(4);
  endtask

  //--------------------------------------------------------------------------
  // directly driven transfers

  task automatic send_particle_at(longint edge_cycle, int tag, bit last, bit null_particle);
    wait_until_cycle(edge_cycle - 1);
    part_valid = 1'b1;
    part_data = {22'd0, null_particle, last, 16'(tag), 24'hABCDEF, 384'd0};
    do
      @(drive_point);
    while (!part_fire);
    part_valid = 1'b0;
    part_data = ~part_data;
  endtask

  task automatic send_ray_now(int tag);
    @(drive_point);
    ray_valid = 1'b1;
    ray_data = {16'(tag), FLOAT_INFINITY, 32'd0, FLOAT_ONE, 64'd0, 96'd0};
    do
      @(drive_point);
    while (!ray_fire);
    ray_valid = 1'b0;
    ray_data = ~ray_data;
  endtask

  //--------------------------------------------------------------------------
  // runs on the model's cases

  task automatic run_case(string name, longint limit);
    load_case(name);
    if (limit < 2000 + 8 * event_total)
      limit = 2000 + 8 * event_total;
    poll_start(1'b0);
    traffic_start();
    traffic_finish(limit, name);
    poll_stop();
    check_registers(name, 1'b1);
  endtask

  task automatic test_errors();
    logic [31:0] data;
    run_case("errors", 4000);
    read_expect(ADDRESS_ERRORS, 32'h3, "errors before clearing");
    write_value(ADDRESS_ERRORS, 32'h3, 4'h0);
    read_expect(ADDRESS_ERRORS, 32'h3, "ERRORS after a write without wstrb[0]");
    write_value(ADDRESS_ERRORS, 32'h1, 4'h1);
    read_expect(ADDRESS_ERRORS, 32'h2, "ERRORS after clearing unmatched");
    write_value(ADDRESS_ERRORS, 32'hFFFF_FFFE, 4'hF);
    read_expect(ADDRESS_ERRORS, 32'h0, "ERRORS after clearing tag_reuse");
    read_expect(ADDRESS_DROPPED_PARTICLES, expect_word[6], "DROPPED_PARTICLES kept by a clear");
    read_expect(ADDRESS_DROPPED_RAYS, expect_word[7], "DROPPED_RAYS kept by a clear");

    // the case again, counted on top of the first pass
    traffic_start();
    traffic_finish(2000 + 8 * event_total, "errors again");
    read_expect(ADDRESS_ERRORS, 32'h3, "ERRORS set again");
    read_expect(ADDRESS_DROPPED_PARTICLES, 2 * expect_word[6], "DROPPED_PARTICLES after two passes");
    read_expect(ADDRESS_RAY_COUNT, 2 * expect_word[2], "RAY_COUNT after two passes");
    write_value(ADDRESS_ERRORS, 32'h3, 4'h1);
    read_value(ADDRESS_ERRORS, data);
    if (data !== 32'h0)
      fail($sformatf("ERRORS read %08h after clearing both", data));
  endtask

  task automatic test_backpressure();
    ray_gap_percent = 40;
    particle_gap_percent = 40;
    hit_ready_percent = 60;
    hit_beat_stalls = 1'b1;
    hit_long_every = 700;
    hit_long_length = 150;
    hit_long_next = cycle + 300;
    run_case("backpressure", 12000);
    for (int beat = 0; beat < 3; beat++) begin
      if (beat_stalls[beat] == 0)
        fail($sformatf("hit_ready was never low during beat %0d", beat));
    end
    note($sformatf("beats held back: %0d, %0d, %0d cycles", beat_stalls[0], beat_stalls[1], beat_stalls[2]));
  endtask

  // TEST_COUNT read every 24 cycles gives the rate over whole periods
  longint sample_rise [SAMPLE_LIMIT];
  logic [31:0] sample_value [SAMPLE_LIMIT];
  int sample_count = 0;
  bit sampling = 1'b0;
  bit sampler_running = 1'b0;

  task automatic sample_loop();
    longint next_issue;
    logic [31:0] data;
    longint rise;
    bit done;
    sampler_running = 1'b1;
    control_step();
    next_issue = cycle;
    while (sampling && sample_count < SAMPLE_LIMIT) begin
      wait_until_cycle(next_issue);
      axi_read(ADDRESS_TEST_COUNT, 0, data, rise, done);
      if (done) begin
        sample_rise[sample_count] = rise;
        sample_value[sample_count] = data;
        sample_count = sample_count + 1;
      end
      next_issue = next_issue + PERIOD_CYCLES;
    end
    sampler_running = 1'b0;
  endtask

  // window: whole periods, after every context is filled, before window_end
  function automatic bit rate_window(string name, longint window_end, output int first, output int final_sample);
    first = -1;
    final_sample = -1;
    for (int index = 0; index < sample_count; index++) begin
      if (first < 0 && fill_edge >= 0 && sample_rise[index] - 1 >= fill_edge + 4 * PERIOD_CYCLES)
        first = index;
      if (sample_rise[index] - 1 < window_end)
        final_sample = index;
    end
    if (first < 0 || final_sample <= first) begin
      fail($sformatf("%s: no throughput window (contexts filled at %0d, first last particle at %0d)",
                     name, fill_edge, first_last_edge));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_throughput(string name, string prefix, bit exact, longint limit);
    int first;
    int final_sample;
    longint window;
    longint tests;
    longint window_end;
    real per_kcycle;
    real per_lane_test;

    load_case(name);
    if (limit < 4000 + 12 * event_total)
      limit = 4000 + 12 * event_total;
    sampling = 1'b1;
    sample_count = 0;
    fork
      sample_loop();
    join_none
    traffic_start();
    traffic_finish(limit, name);
    sampling = 1'b0;
    while (sampler_running)
      @(drive_point);
    check_registers(name, 1'b1);

    window_end = exact ? first_last_edge : last_particle_edge;
    if (!rate_window(name, window_end, first, final_sample))
      return;
    window = sample_rise[final_sample] - sample_rise[first];
    tests = longint'(sample_value[final_sample] - sample_value[first]);
    if (window % PERIOD_CYCLES != 0)
      fail($sformatf("%s: window of %0d cycles is not whole periods", name, window));
    if (tests <= 0) begin
      fail($sformatf("%s: no tests in the window", name));
      return;
    end
    per_kcycle = 1000.0 * real'(tests) / real'(window);
    per_lane_test = real'(window) * real'(LANES) / real'(tests);
    note($sformatf("%s: %0d tests in %0d cycles from cycle %0d", name, tests, window, sample_rise[first]));
    if (exact) begin
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE tests_per_kcycle %0.3f", per_kcycle);
      $display("FIGURE cycles_per_lane_test %0.3f", per_lane_test);
      if (tests * PERIOD_CYCLES != window * LANES)
        fail($sformatf("%s: %0d tests in %0d cycles, a correct block does %0d", name, tests, window,
                       window * LANES / PERIOD_CYCLES));
    end else begin
      $display("FIGURE %s_tests_per_kcycle %0.3f", prefix, per_kcycle);
    end
  endtask

  //--------------------------------------------------------------------------
  // control registers

  // the set of latencies 0 to 15 under which every logged read agrees with the logged events
  function automatic int fit_latency(int kind, logic [7:0] address, longint base, bit saturate);
    int mask;
    longint count;
    longint edge_cycle;
    int total;
    mask = 0;
    for (int latency = 0; latency < 16; latency++) begin
      bit consistent;
      consistent = 1'b1;
      for (int read = 0; read < log_read_count; read++) begin
        if (log_read_address[read] != address)
          continue;
        count = base;
        total = kind == 0 ? log_ray_count : kind == 1 ? log_particle_count : kind == 2 ? log_unmatched_count
              : kind == 3 ? log_record_count : log_dropped_ray_count;
        for (int index = 0; index < total; index++) begin
          edge_cycle = kind == 0 ? log_ray[index] : kind == 1 ? log_particle[index] : kind == 2 ? log_unmatched[index]
               : kind == 3 ? log_record[index] : log_dropped_ray[index];
          if (edge_cycle + latency <= log_read_rise[read] - 1)
            count = count + 1;
        end
        if (saturate && count > 1)
          count = 1;
        if (saturate ? (log_read_data[read][0] != count[0]) : (log_read_data[read] != count[31:0]))
          consistent = 1'b0;
      end
      if (consistent)
        mask = mask | (1 << latency);
    end
    return mask;
  endfunction

  function automatic void clear_logs();
    log_ray_count = 0;
    log_particle_count = 0;
    log_unmatched_count = 0;
    log_dropped_ray_count = 0;
    log_record_count = 0;
    log_read_count = 0;
  endfunction

  // back-to-back reads of one register while something else runs
  bit watch_enable = 1'b0;
  bit watch_running = 1'b0;

  task automatic watch_loop(logic [7:0] address);
    logic [31:0] data;
    longint rise;
    bit done;
    watch_running = 1'b1;
    while (watch_enable)
      axi_read(address, 0, data, rise, done);
    watch_running = 1'b0;
  endtask

  task automatic watch_start(logic [7:0] address);
    watch_enable = 1'b1;
    fork
      watch_loop(address);
    join_none
    @(drive_point);
  endtask

  task automatic watch_stop();
    watch_enable = 1'b0;
    while (watch_running)
      @(drive_point);
  endtask

  // counters read in both phases of ctl_clk must follow their port events at one fixed latency
  task automatic phase_fit(int kind, logic [7:0] address, string label);
    longint base;
    int mask;
    base = model_counter[(address - ADDRESS_RAY_COUNT) / 4];
    clear_logs();
    log_enable = 1'b1;
    watch_start(address);
    ray_gap_percent = 50;
    particle_gap_percent = 50;
    hit_ready_percent = 50;
    generator_clear();
    if (kind == 2) begin
      for (int index = 0; index < 12; index++) begin
        generator_particle(UNMATCHED_TAG, 0, 0, 1, 1'b1, 1'b0);
      end
    end else if (kind == 4) begin
      generator_ray(300, 0, -1);
      for (int index = 0; index < 6; index++)
        generator_ray(300, 0, -1);
      generator_particle(300, 0, 0, 2, 1'b1, 1'b0);
    end else begin
      generator_random(10, 1, 3, 320, 10);
    end
    traffic_start();
    traffic_finish(3000, label);
    watch_stop();
    log_enable = 1'b0;
    mask = fit_latency(kind, address, base, 1'b0);
    if (mask == 0)
      fail($sformatf("%s reads fit no fixed latency after their events: an event was lost or counted late in one clock phase", label));
    else
      note($sformatf("%s follows its events at latency mask %04h over %0d reads", label, mask, log_read_count));
    ray_gap_percent = 0;
    particle_gap_percent = 0;
    hit_ready_percent = 100;
  endtask

  int flag_latency = -1;

  // unmatched flag set latency, from reads at every core phase of the event
  task automatic measure_flag_latency();
    int mask;
    int total_mask;
    longint edge_cycle;
    total_mask = 16'hFFFF;
    for (int phase = 0; phase < 4; phase++) begin
      write_value(ADDRESS_ERRORS, 32'h3, 4'hF);
      wait_cycles(SETTLE_CYCLES);
      clear_logs();
      log_enable = 1'b1;
      watch_start(ADDRESS_ERRORS);
      wait_cycles(9);
      control_step();
      edge_cycle = cycle + 6 + phase;
      send_particle_at(edge_cycle, UNMATCHED_TAG, 1'b1, 1'b0);
      wait_cycles(24);
      watch_stop();
      log_enable = 1'b0;
      if (log_unmatched_count != 1 || log_unmatched[0] != edge_cycle)
        fail("unmatched particle not taken at the planned edge");
      mask = fit_latency(2, ADDRESS_ERRORS, 0, 1'b1);
      total_mask = total_mask & mask;
    end
    if (total_mask == 0) begin
      fail("ERRORS.unmatched reads fit no fixed latency after the particle: the flag depends on the clock phase");
      return;
    end
    for (int latency = 15; latency >= 0; latency--)
      if ((total_mask >> latency) & 1)
        flag_latency = latency;
    if ((total_mask & (total_mask - 1)) != 0)
      fail($sformatf("unmatched flag latency not pinned down (mask %04h)", total_mask));
    note($sformatf("ERRORS.unmatched is set %0d cycles after the particle's handshake", flag_latency));
  endtask

  // clear written at control edge write_edge, with an unmatched particle offset cycles after the clear's core cycle
  task automatic clear_trial(int offset, output bit flag_after, output bit aligned);
    longint write_edge;
    longint particle_edge;
    logic [31:0] data;
    bit done;
    write_value(ADDRESS_ERRORS, 32'h3, 4'hF);
    wait_cycles(SETTLE_CYCLES);
    control_step();
    // the clear is taken at write_edge and applied at the core edge after it
    write_edge = cycle + 2 * 4;
    particle_edge = write_edge + 1 + offset - flag_latency;
    fork
      begin
        wait_until_cycle(write_edge - 2);
        axi_write(ADDRESS_ERRORS, 32'h1, 4'h1, 0, 0, done);
      end
      send_particle_at(particle_edge, UNMATCHED_TAG, 1'b1, 1'b0);
    join
    aligned = last_unmatched_edge == particle_edge && last_write_edge == write_edge;
    wait_cycles(SETTLE_CYCLES);
    read_value(ADDRESS_ERRORS, data);
    flag_after = data[0];
  endtask

  task automatic test_clear_timing();
    logic [31:0] data;
    longint write_edge;
    bit flag_after;
    bit aligned;
    bit done;

    // a read rising with the write sees the flag, one rising a control cycle later sees it cleared
    for (int read_offset = 0; read_offset < 2; read_offset++) begin
      send_particle_at(cycle + 4, UNMATCHED_TAG, 1'b1, 1'b0);
      wait_cycles(SETTLE_CYCLES);
      control_step();
      write_edge = cycle + 6;
      fork
        begin
          wait_until_cycle(write_edge - 2);
          axi_write(ADDRESS_ERRORS, 32'h1, 4'h1, 0, 0, done);
        end
        begin
          longint rise;
          wait_until_cycle(write_edge - 2 + 2 * read_offset);
          axi_read(ADDRESS_ERRORS, 0, data, rise, done);
          if (rise != write_edge + 2 * read_offset || last_write_edge != write_edge)
            fail("clear timing: transfers not at the planned edges");
          else if (data[0] != (read_offset == 0))
            fail($sformatf("ERRORS read rising %0d cycles after the clear's write edge shows unmatched = %0d",
                           2 * read_offset, data[0]));
        end
      join
    end

    if (flag_latency < 0)
      return;
    for (int offset = -2; offset <= 2; offset++) begin
      int attempt;
      attempt = 0;
      do begin
        clear_trial(offset, flag_after, aligned);
        attempt = attempt + 1;
      end while (!aligned && attempt < 3);
      if (!aligned)
        fail($sformatf("clear with an error %0d cycles later: transfers not at the planned edges", offset));
      else if (flag_after != (offset >= 0))
        fail($sformatf("flag set %0d cycles %s the clear's core cycle reads %0d after the clear",
                       offset < 0 ? -offset : offset, offset < 0 ? "before" : "after or in", flag_after));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit done;
    bit done_read;
    longint rise;

    // every word address after reset
    for (int address = 0; address < 256; address += 4) begin
      case (8'(address))
        ADDRESS_ID: read_expect(8'(address), ID_VALUE, "reset value");
        ADDRESS_CONFIG: read_expect(8'(address), CONFIG_VALUE, "reset value");
        ADDRESS_STATUS: read_expect(8'(address), 32'h2, "reset value");
        default: read_expect(8'(address), 32'h0, "reset value");
      endcase
    end

    // writes to read-only and unmapped addresses, in every channel order
    for (int address = 0; address < 64; address += 4) begin
      if (address == ADDRESS_ERRORS)
        continue;
      axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, (address / 4) % 5 - 2, (address / 4) % 3, done);
      if (!done)
        fail($sformatf("write to %02h did not complete", address));
    end
    axi_write(8'hFC, 32'hFFFF_FFFF, 4'hF, 3, 2, done);
    for (int address = 0; address < 64; address += 4) begin
      case (8'(address))
        ADDRESS_ID: read_expect(8'(address), ID_VALUE, "after writes");
        ADDRESS_CONFIG: read_expect(8'(address), CONFIG_VALUE, "after writes");
        ADDRESS_STATUS: read_expect(8'(address), 32'h2, "after writes");
        default: read_expect(8'(address), 32'h0, "after writes");
      endcase
    end
    read_expect(8'hFC, 32'h0, "after writes");

    // read and write channels at once, and reads with late rready
    for (int order = -2; order <= 2; order++) begin
      fork
        axi_write(ADDRESS_ERRORS, 32'h0, 4'hF, order, order + 2, done);
        begin
          axi_read(ADDRESS_ID, order + 2, data, rise, done_read);
          if (data !== ID_VALUE)
            fail("ID read beside a write");
        end
      join
    end

    // sticky flags and their clears
    send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
    send_ray_now(16'h0055);
    send_ray_now(16'h0055);
    wait_cycles(SETTLE_CYCLES);
    read_expect(ADDRESS_ERRORS, 32'h3, "both flags");
    read_expect(ADDRESS_DROPPED_RAYS, 32'h1, "reused tag");
    read_expect(ADDRESS_RAY_COUNT, 32'h2, "rays with a reused tag");
    write_value(ADDRESS_ERRORS, 32'h3, 4'hE);
    read_expect(ADDRESS_ERRORS, 32'h3, "clear without wstrb[0]");
    write_value(ADDRESS_ERRORS, 32'h2, 4'h1);
    read_expect(ADDRESS_ERRORS, 32'h1, "clear of tag_reuse");
    write_value(ADDRESS_ERRORS, 32'h1, 4'h1);
    read_expect(ADDRESS_ERRORS, 32'h0, "clear of unmatched");
    expected_record[0] = {368'd0, 16'h0055};
    expected_taken[0] = 1'b0;
    expected_total = 1;
    expected_matched = 0;
    send_particle_at(cycle + 3, 16'h0055, 1'b1, 1'b1);
    wait_cycles(150);
    if (expected_matched != 1)
      fail("no record for the null last of the reused tag");
    read_expect(ADDRESS_RECORD_COUNT, 32'h1, "null last of the reused tag");
    read_expect(ADDRESS_ERRORS, 32'h0, "null last of an open tag");

    // A write whose address comes first acts on the address taken at its
    // handshake, whatever AWADDR shows while the data waits.
    send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
    wait_cycles(SETTLE_CYCLES);
    read_expect(ADDRESS_ERRORS, 32'h1, "unmatched set again");
    for (int order = 1; order <= 3; order++) begin
      axi_write(ADDRESS_RAY_COUNT, 32'h3, 4'h1, order, 0, done);
      if (!done)
        fail("write to RAY_COUNT with its address ahead did not complete");
      read_expect(ADDRESS_ERRORS, 32'h1, $sformatf("write to RAY_COUNT, address %0d cycles ahead", order));
    end
    axi_write(ADDRESS_ERRORS, 32'h1, 4'h1, 2, 0, done);
    if (!done)
      fail("clear with its address ahead did not complete");
    read_expect(ADDRESS_ERRORS, 32'h0, "clear of unmatched, address 2 cycles ahead");

    // A write whose data comes first acts on the clear bits taken at its
    // handshake, whatever WDATA and WSTRB show while the address waits.
    send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
    wait_cycles(SETTLE_CYCLES);
    read_expect(ADDRESS_ERRORS, 32'h1, "unmatched set once more");
    for (int order = -3; order <= -2; order++) begin
      axi_write(ADDRESS_ERRORS, 32'h0, 4'h1, order, 0, done);
      if (!done)
        fail("write of clear bits 0 with its data ahead did not complete");
      read_expect(ADDRESS_ERRORS, 32'h1, $sformatf("clear bits 0, data %0d cycles ahead", -order));
      axi_write(ADDRESS_ERRORS, 32'h3, 4'hE, order, 0, done);
      if (!done)
        fail("write without strobe 0 with its data ahead did not complete");
      read_expect(ADDRESS_ERRORS, 32'h1, $sformatf("no strobe 0, data %0d cycles ahead", -order));
    end
    for (int order = -3; order <= -2; order++) begin
      axi_write(ADDRESS_ERRORS, 32'h1, 4'h1, order, 0, done);
      if (!done)
        fail("clear with its data ahead did not complete");
      read_expect(ADDRESS_ERRORS, 32'h0, $sformatf("clear of unmatched, data %0d cycles ahead", -order));
      if (order == -3) begin
        send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
        wait_cycles(SETTLE_CYCLES);
        read_expect(ADDRESS_ERRORS, 32'h1, "unmatched set for the next clear");
      end
    end

    measure_flag_latency();
    test_clear_timing();

    // counters in both clock phases
    phase_fit(0, ADDRESS_RAY_COUNT, "RAY_COUNT");
    phase_fit(1, ADDRESS_PARTICLE_COUNT, "PARTICLE_COUNT");
    phase_fit(2, ADDRESS_DROPPED_PARTICLES, "DROPPED_PARTICLES");
    phase_fit(3, ADDRESS_RECORD_COUNT, "RECORD_COUNT");
    phase_fit(4, ADDRESS_DROPPED_RAYS, "DROPPED_RAYS");
    check_registers("registers", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // resets

  task automatic start_random_traffic(int rays, int first_tag);
    generator_clear();
    generator_random(rays, 2, 10, first_tag, CONTEXTS);
    traffic_start();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    longint rise;
    bit done;
    bit done_read;
    longint write_edge;
    longint traffic_edge;
    longint record_deadline;
    int records_before;
    int first_last;

    // alone in mid-traffic, with register traffic running on
    ray_gap_percent = 20;
    particle_gap_percent = 20;
    hit_ready_percent = 70;
    records_before = records_received;
    start_random_traffic(40, 16);
    traffic_edge = cycle;
    poll_start(1'b1);
    wait_cycles(300);

    // The first record may come well after 300 cycles. Particles leave the top's queue in order
    // and a lane out of credits frees one a period, so we allow a period for each ray and particle
    // up to the first last particle, and four more for its ray's load, its test and the readout
    // (Hanksite-PSI specification, sections "Schedule", "Credits" and "Particles").
    first_last = 0;
    while (first_last < event_total - 1
           && !(event_word[first_last][463:460] == KIND_PARTICLE && event_word[first_last][424]))
      first_last = first_last + 1;
    record_deadline = traffic_edge + PERIOD_CYCLES * (first_last + 5);
    if (records_received == records_before) begin
      while (records_received == records_before && cycle < record_deadline)
        @(drive_point);
      if (records_received == records_before)
        fail($sformatf("no record within %0d cycles of the start of the traffic", record_deadline - traffic_edge));
      else
        note($sformatf("first record %0d cycles after the start of the traffic, %0d allowed",
                       last_record_edge - traffic_edge, record_deadline - traffic_edge));
    end
    poll_stop();
    fork
      begin
        axi_write(ADDRESS_ERRORS, 32'h3, 4'h1, 0, 6, done);
        if (!done)
          fail("clear across the core reset did not complete");
      end
    join_none
    wait_cycles(2);
    reset_core(CORE_RESET_CYCLES);
    @(drive_point);

    // first cycle after the reset
    traffic_abort();
    start_random_traffic(30, 100);
    read_value(ADDRESS_STATUS, data);
    if (last_read_edge > release_edge + 4)
      fail("the read after the core reset was not presented in its first control cycle");
    traffic_finish(6000, "traffic after the core reset");
    check_registers("after the core reset", 1'b0);

    // a clear and a counter read cut by the reset in each core cycle around them
    for (int offset = -3; offset <= 4; offset++) begin
      send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
      send_ray_now(16'h0077);
      wait_cycles(SETTLE_CYCLES);
      control_step();
      write_edge = cycle + 4;
      fork
        begin
          wait_until_cycle(write_edge - 2);
          axi_write(ADDRESS_ERRORS, 32'h1, 4'h1, 0, offset & 1, done);
          if (!done)
            fail("clear cut by the core reset did not complete");
        end
        begin
          wait_until_cycle(write_edge - 2);
          axi_read(ADDRESS_RAY_COUNT, (offset + 3) % 3, data, rise, done_read);
          if (!done_read)
            fail("read cut by the core reset did not complete");
        end
        begin
          wait_until_cycle(write_edge + offset - 1);
          rst_n = 1'b0;
          wait_cycles(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end
      join
      wait_ports_open();
      wait_cycles(SETTLE_CYCLES);
      read_expect(ADDRESS_ERRORS, 32'h0, "flags after a core reset");
      read_expect(ADDRESS_RAY_COUNT, 32'h0, "RAY_COUNT after a core reset");
    end

    // a longer reset, with a clear and status reads while the core is in reset
    @(drive_point);
    rst_n = 1'b0;
    wait_cycles(SETTLE_CYCLES + 6);
    write_value(ADDRESS_ERRORS, 32'h3, 4'hF);
    read_value(ADDRESS_STATUS, data);
    if (data[0] !== 1'b1 || data[31:2] != 0)
      fail($sformatf("STATUS read %08h during the core reset", data));
    read_expect(ADDRESS_PARTICLE_COUNT, 32'h0, "PARTICLE_COUNT during the core reset");
    rst_n = 1'b1;
    @(drive_point);
    start_random_traffic(20, 200);
    traffic_finish(5000, "traffic after the long core reset");
    check_registers("after the long core reset", 1'b0);
  endtask

  task automatic test_reset_control();
    logic [31:0] data;
    longint rise;
    longint write_edge;
    bit done;
    bit done_read;

    // alone in mid-traffic, with transfers abandoned
    ray_gap_percent = 20;
    particle_gap_percent = 20;
    hit_ready_percent = 70;
    generator_clear();
    generator_particle(UNMATCHED_TAG, 0, 0, 1, 1'b1, 1'b0);
    generator_random(40, 2, 10, 16, CONTEXTS);
    traffic_start();
    poll_start(1'b0);
    wait_cycles(300);

    // the poller's transfers in flight are abandoned
    control_step();
    s_axi_aresetn = 1'b0;
    poll_enable = 1'b0;
    repeat (4)
      control_step();
    s_axi_aresetn = 1'b1;
    poll_stop();
    control_step();
    read_expect(ADDRESS_ERRORS, 32'h1, "flag kept over the control reset");
    if (last_read_edge > control_release_edge + 4)
      fail("the read after the control reset was not presented in its first control cycle");
    traffic_finish(6000, "traffic through the control reset");
    check_registers("after the control reset", 1'b0);

    // a clear and a read cut by the reset at each control edge around them
    for (int offset = -2; offset <= 2; offset++) begin
      send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
      wait_cycles(SETTLE_CYCLES);
      control_step();
      write_edge = cycle + 6;
      fork
        begin
          wait_until_cycle(write_edge - 2);
          axi_write(ADDRESS_ERRORS, 32'h1, 4'h1, 0, 1, done);
        end
        begin
          wait_until_cycle(write_edge - 2);
          axi_read(ADDRESS_PARTICLE_COUNT, 1, data, rise, done_read);
        end
        begin
          wait_until_cycle(write_edge + 2 * offset - 2);
          s_axi_aresetn = 1'b0;
          repeat (4)
            control_step();
          s_axi_aresetn = 1'b1;
        end
      join
      control_step();
      read_value(ADDRESS_ERRORS, data);
      if (offset < 0 && data[0] !== 1'b1)
        fail($sformatf("clear abandoned %0d control cycles before its handshake still cleared the flag", -offset));
      if (offset > 0 && data[0] !== 1'b0)
        fail($sformatf("clear taken %0d control cycles before the control reset was lost", offset));
      write_value(ADDRESS_ERRORS, 32'h3, 4'h1);
      read_expect(ADDRESS_ERRORS, 32'h0, "clear after a control reset");
    end
    check_registers("after the cut transfers", 1'b0);
  endtask

  // release of the resets in either order, alone and together

  // A read and an ERRORS write presented together as soon as the reset ends
  task automatic transfers_after_reset(input logic [7:0] address, input logic [31:0] clear,
                                       output logic [31:0] data, output longint edge_cycle, input string label);
    bit done_read;
    bit done_write;
    longint rise;
    fork
      axi_read(address, 0, data, rise, done_read);
      axi_write(ADDRESS_ERRORS, clear, 4'h1, 0, 0, done_write);
    join
    edge_cycle = last_read_edge;
    if (!done_read || !done_write)
      fail($sformatf("%s: the read or the write after the reset did not complete", label));
    else if (last_write_edge != last_read_edge)
      fail($sformatf("%s: write taken at %0d and read at %0d, presented together", label, last_write_edge, last_read_edge));
  endtask

  // K, the first control edge at which the slave runs, against the table
  task automatic check_control_release(longint earlier_release, string label);
    longint low_to_high;
    if (control_release_edge <= earlier_release || control_release_edge <= control_high_edge) begin
      fail($sformatf("%s: no control edge with the slave out of reset", label));
      return;
    end
    low_to_high = control_release_edge - control_high_edge;
    if (release_edge > control_high_edge ? low_to_high != 8 : (low_to_high < 7 || low_to_high > 8))
      fail($sformatf("%s: control slave first ran %0d core edges after s_axi_aresetn was sampled high, rst_n %0d edges after it",
                     label, low_to_high, release_edge - control_high_edge));
  endtask

  task automatic settle_traffic(int first_tag, string label);
    generator_clear();
    generator_random(6, 1, 3, first_tag, 6);
    run_generated(2000, label);
    check_registers(label, 1'b0);
  endtask

  // both resets, with s_axi_aresetn released gap core cycles ahead of rst_n (negative: behind it)
  task automatic release_both(int gap, int first_tag);
    logic [31:0] data;
    longint handshake;
    longint earlier_release;
    string label;
    if (gap < 0)
      label = $sformatf("both resets, s_axi_aresetn released %0d cycles after rst_n", -gap);
    else
      label = $sformatf("both resets, s_axi_aresetn released %0d cycles before rst_n", gap);
    earlier_release = control_release_edge;
    @(drive_point);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    if (gap > 0) begin
      s_axi_aresetn = 1'b1;
      fork
        transfers_after_reset(ADDRESS_STATUS, 32'h3, data, handshake, label);
        begin
          wait_cycles(gap);
          rst_n = 1'b1;
        end
      join
    end else begin
      rst_n = 1'b1;
      wait_cycles(-gap);
      s_axi_aresetn = 1'b1;
      transfers_after_reset(ADDRESS_STATUS, 32'h3, data, handshake, label);
    end
    check_control_release(earlier_release, label);
    if (handshake != control_release_edge + 2)
      fail($sformatf("%s: first read taken %0d core edges after the slave first ran, expected 2", label, handshake - control_release_edge));
    if (data !== {30'd0, 1'b1, core_reset_read(handshake)})
      fail($sformatf("%s: STATUS read %08h at the first handshake", label, data));
    note($sformatf("%s: D %0d, R %0d, slave runs from %0d, STATUS %08h", label, control_high_edge, release_edge,
                   control_release_edge, data));
    wait_ports_open();
    settle_traffic(first_tag, label);
  endtask

  // ctl_phase must keep its phase to the core cycle count through a reset of one domain
  bit phase_watch = 1'b0;
  bit phase_reference = 1'b0;

  always @(sample_point) begin
    if (phase_watch && ctl_phase !== (phase_reference ^ cycle[0]))
      fail("ctl_phase changed its phase under a reset of one domain");
  end

  task automatic phase_watch_start();
    phase_reference = ctl_phase ^ cycle[0];
    phase_watch = 1'b1;
  endtask

  // late: the port changes one core cycle after the control edge, still within its budget
  task automatic release_control(bit late, int first_tag);
    logic [31:0] data;
    longint handshake;
    longint earlier_release;
    string label;
    label = late ? "control reset alone, driven a core cycle after the control edge" : "control reset alone, driven at the control edge";
    earlier_release = control_release_edge;
    send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
    wait_cycles(SETTLE_CYCLES);
    phase_watch_start();
    control_step();
    if (late)
      @(drive_point);
    s_axi_aresetn = 1'b0;
    repeat (4)
      control_step();
    if (late)
      @(drive_point);
    s_axi_aresetn = 1'b1;
    transfers_after_reset(ADDRESS_ERRORS, 32'h1, data, handshake, label);
    check_control_release(earlier_release, label);
    if (handshake != control_release_edge + 2)
      fail($sformatf("%s: first read taken %0d core edges after the slave first ran, expected 2", label, handshake - control_release_edge));
    if (data !== 32'h1)
      fail($sformatf("%s: ERRORS read %08h beside its clear, expected the flag kept over the reset", label, data));
    read_expect(ADDRESS_ERRORS, 32'h0, {label, ": clear after the reset"});
    phase_watch = 1'b0;
    note($sformatf("%s: D %0d, slave runs from %0d", label, control_high_edge, control_release_edge));
    settle_traffic(first_tag, label);
  endtask

  task automatic release_core(bit late, int first_tag);
    logic [31:0] data;
    longint handshake;
    longint deadline;
    string label;
    label = late ? "core reset alone, driven a core cycle after the control edge" : "core reset alone, driven at the control edge";
    phase_watch_start();
    control_step();
    if (late)
      @(drive_point);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    transfers_after_reset(ADDRESS_STATUS, 32'h3, data, handshake, label);
    if (handshake > release_edge + 2)
      fail($sformatf("%s: first read taken %0d core edges after rst_n was sampled high", label, handshake - release_edge));
    if (data !== 32'h3)
      fail($sformatf("%s: STATUS read %08h at %0d edges after rst_n was sampled high", label, data, handshake - release_edge));

    // STATUS follows the table edge by edge until the core runs
    deadline = cycle + 24;
    do
      read_value(ADDRESS_STATUS, data);
    while (data[0] && cycle < deadline);
    if (data !== 32'h2)
      fail($sformatf("%s: STATUS read %08h after the reset", label, data));
    phase_watch = 1'b0;
    note($sformatf("%s: R %0d, first read at %0d, core running for the read at %0d", label, release_edge,
                   handshake, last_read_edge));
    settle_traffic(first_tag, label);
  endtask

  // With s_axi_aresetn released 11 cycles ahead, the first read still finds the core in reset.
  task automatic test_reset_release();
    release_both(1, 100);
    release_both(4, 110);
    release_both(11, 120);
    release_both(-3, 130);
    release_both(-4, 140);
    release_control(1'b0, 200);
    release_control(1'b1, 210);
    release_core(1'b0, 220);
    release_core(1'b1, 230);
  endtask

  // random start, then each reset at its minimum length from a random run
  task automatic test_reset_random();
    logic [31:0] status;
    int order;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (20 + random_below(30)) begin
      @(drive_point);
      ray_valid = chance(50);
      ray_data = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(),
                  random_word(), random_word(), random_word()};
      part_valid = chance(50);
      part_data = {14{random_word()}};
      hit_ready = chance(50);
      s_axi_awvalid = chance(50);
      s_axi_awaddr = 8'(random_word());
      s_axi_wvalid = chance(50);
      s_axi_wdata = random_word();
      s_axi_wstrb = 4'(random_word());
      s_axi_bready = chance(50);
      s_axi_arvalid = chance(50);
      s_axi_araddr = 8'(random_word());
      s_axi_rready = chance(50);
    end
    @(drive_point);
    ray_valid = 1'b0;
    part_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    reset_both(CORE_RESET_CYCLES);
    wait_ports_open();
    start_random_traffic(12, 16);
    traffic_finish(4000, "traffic after the first reset");
    check_registers("after the first reset", 1'b0);

    for (int round = 0; round < 3; round++) begin
      order = (round + int'(seed)) % 3;
      ray_gap_percent = random_below(40);
      particle_gap_percent = random_below(40);
      hit_ready_percent = 50 + random_below(51);
      start_random_traffic(30, 300 + 40 * round);
      poll_start(1'b1);
      wait_cycles(50 + random_below(250));
      if (order == 0) begin
        note("core reset alone");
        reset_core(CORE_RESET_CYCLES);
      end else if (order == 1) begin
        note("control reset alone");
        reset_control(4);
      end else begin
        note("both resets");
        control_step();
        reset_both(CORE_RESET_CYCLES);
      end

      // The lost traffic stops before the ports open again, or a ray of it may take a context
      // that nothing closes while the poller finishes its last transfer.
      if (order != 1)
        traffic_abort();
      poll_stop();
      if (order == 1) begin
        read_value(ADDRESS_STATUS, status);
        traffic_finish(8000, "traffic through the control reset");
      end else begin
        start_random_traffic(12, 500);
        read_value(ADDRESS_STATUS, status);
        traffic_finish(4000, "traffic after the reset");
      end
      check_registers("after a reset from a random run", 1'b0);
    end
  endtask

  //--------------------------------------------------------------------------
  // tag reuse against records still in the block

  localparam int REUSED_TAG = 7;

  // present one generated event and wait for its handshake
  task automatic send_event(int index);
    if (event_word[index][463:460] == KIND_RAY) begin
      ray_valid = 1'b1;
      ray_data = event_word[index][271:0];
      do
        @(drive_point);
      while (!ray_fire);
      ray_valid = 1'b0;
      ray_data = ~ray_data;
    end else begin
      part_valid = 1'b1;
      part_data = event_word[index][447:0];
      do
        @(drive_point);
      while (!part_fire);
      part_valid = 1'b0;
      part_data = ~part_data;
    end
  endtask

  task automatic wait_records(int count, longint limit, string label);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && expected_matched < count)
      @(drive_point);
    if (expected_matched < count)
      fail($sformatf("%s: %0d of %0d records after %0d cycles", label, expected_matched, count, limit));
  endtask

  task automatic test_tag_reuse();
    logic [31:0] dropped;
    longint deadline;
    longint third_edge;
    longint old_record_edge;
    longint new_ray_edge;

    // Ray A takes context 0 and closes. Three other rays finish first, so their records fill
    // the record buffers behind the held hit port and A's record waits in its lane.
    generator_clear();
    hit_hold = 1'b1;
    generator_ray(REUSED_TAG, 0, -1);
    for (int other = 0; other < 3; other++)
      generator_ray(16'h0100 + other, 0, -1);
    for (int round = 0; round < 3; round++)
      for (int other = 0; other < 3; other++)
        generator_particle(16'h0100 + other, other - 1, round - 1, 4 + round + other, round == 2, 1'b0);
    generator_particle(REUSED_TAG, 1, 0, 6, 1'b0, 1'b0);
    generator_particle(REUSED_TAG, 0, -2, 5, 1'b0, 1'b0);
    generator_particle(REUSED_TAG, 2, 1, 8, 1'b1, 1'b0);
    generator_dropped_ray(REUSED_TAG, 0, -1);
    generator_particle(REUSED_TAG, 0, 0, 2, 1'b1, 1'b0);
    traffic_prepare();
    @(drive_point);
    for (int index = 0; index < 13; index++)
      send_event(index);
    wait_cycles(3 * PERIOD_CYCLES);
    for (int index = 13; index < 16; index++)
      send_event(index);
    wait_cycles(4 * PERIOD_CYCLES);
    if (hit_valid !== 1'b1 || expected_matched != 0)
      fail("tag reuse: no record waiting at the held hit port");

    // B reuses the tag while A's record is still in the block
    send_event(16);
    send_event(17);
    wait_cycles(SETTLE_CYCLES);
    read_expect(ADDRESS_DROPPED_RAYS, 32'd1, "tag reuse before the old record left");
    read_expect(ADDRESS_ERRORS, 32'h3, "tag reuse before the old record left");
    hit_hold = 1'b0;
    wait_records(expected_total, 2000, "tag reuse behind held records");
    write_value(ADDRESS_ERRORS, 32'h3, 4'h1);

    // B presented one cycle before, at, and one cycle after the edge of A's third beat
    for (int offset = -1; offset <= 1; offset++) begin
      read_value(ADDRESS_DROPPED_RAYS, dropped);
      generator_clear();
      hit_hold = 1'b1;
      generator_ray(REUSED_TAG, 0, -1);
      generator_particle(REUSED_TAG, offset, 1, 3, 1'b0, 1'b0);
      generator_particle(REUSED_TAG, -1, offset, 9, 1'b1, 1'b0);
      if (offset < 0)
        generator_dropped_ray(REUSED_TAG, 1, 20);
      else
        generator_ray(REUSED_TAG, 1, 20);
      generator_particle(REUSED_TAG, 2, -1, 4, 1'b0, 1'b0);
      generator_particle(REUSED_TAG, 1, 1, 7, 1'b1, 1'b0);
      traffic_prepare();
      @(drive_point);
      for (int index = 0; index < 3; index++)
        send_event(index);
      deadline = cycle + 400;
      while (cycle < deadline && hit_valid !== 1'b1)
        @(drive_point);
      if (hit_valid !== 1'b1)
        fail($sformatf("tag reuse at offset %0d: the old record never reached the hit port", offset));

      // hit_ready is high for exactly the three beats
      third_edge = cycle + 4;
      hit_open_first = cycle + 1;
      hit_open_last = cycle + 3;
      wait_until_cycle(third_edge + offset - 1);
      send_event(3);
      new_ray_edge = last_ray_edge;
      wait_records(1, 40, $sformatf("old record at offset %0d", offset));
      old_record_edge = last_record_edge;
      hit_hold = 1'b0;
      if (old_record_edge != third_edge || new_ray_edge != third_edge + offset)
        fail($sformatf("tag reuse at offset %0d: third beat at %0d and ray at %0d, planned %0d and %0d",
                       offset, old_record_edge, new_ray_edge, third_edge, third_edge + offset));
      send_event(4);
      send_event(5);
      wait_records(expected_total, 1000, $sformatf("tag reuse at offset %0d", offset));
      wait_cycles(SETTLE_CYCLES);
      read_expect(ADDRESS_DROPPED_RAYS, dropped + (offset < 0 ? 32'd1 : 32'd0),
                  $sformatf("ray reusing a tag %0d cycles after its old record's third beat", offset));
      note($sformatf("tag reuse: third beat at %0d, new ray at %0d, %0d records", old_record_edge, new_ray_edge,
                     expected_matched));
    end
    check_registers("tag reuse", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // design review items

  task automatic test_review();
    longint waiting_ray_edge;
    logic [31:0] dropped;

    // DR-1: a ray waits for a context, and its particle follows in the next cycle
    generator_clear();
    for (int index = 0; index < CONTEXTS; index++)
      generator_ray(200 + index, 0, -1);
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < CONTEXTS; index++)
        generator_particle(200 + index, random_below(9) - 4, random_below(9) - 4, 1 + random_below(20), 1'b0, 1'b0);
    generator_particle(200, 0, 0, 3, 1'b1, 1'b0);
    generator_ray(200 + CONTEXTS, 0, -1);
    generator_particle(200 + CONTEXTS, 1, 2, 5, 1'b0, 1'b0);
    generator_particle(200 + CONTEXTS, -2, 1, 4, 1'b1, 1'b0);
    for (int index = 1; index < CONTEXTS; index++)
      generator_particle(200 + index, 0, 1, 9, 1'b1, 1'b0);
    traffic_start();
    wait (ray_cursor == CONTEXTS + 1);
    waiting_ray_edge = last_ray_edge;
    wait (particle_cursor == 2 * CONTEXTS + 2);
    if (last_particle_edge != waiting_ray_edge + 1)
      fail($sformatf("DR-1: the waiting ray's particle was taken %0d cycles after the ray", last_particle_edge - waiting_ray_edge));
    traffic_finish(4000, "DR-1 waiting ray");
    if (model_counter[COUNT_DROPPED_PARTICLES] != 0)
      fail("DR-1: a particle was dropped");

    // DR-1: tag reuse while the old record is held at the hit port, and a particle of the closed
    // context. The reuse came after the old last particle, which once made it legal. The tag is
    // now in use until the record's third beat, so the ray is dropped and its particles too.
    generator_clear();
    hit_hold = 1'b1;
    generator_ray(260, 0, -1);
    generator_particle(260, 0, 0, 6, 1'b0, 1'b0);
    generator_particle(260, 1, 0, 7, 1'b1, 1'b0);
    generator_particle(260, 0, 0, 5, 1'b0, 1'b0);
    generator_dropped_ray(260, 0, 20);
    generator_particle(260, 0, -3, 8, 1'b0, 1'b0);
    generator_particle(260, 2, 2, 9, 1'b1, 1'b0);
    traffic_start();
    wait_cycles(200);
    if (expected_matched != 0)
      fail("DR-1: a record left while hit_ready was held low");
    hit_hold = 1'b0;
    traffic_finish(2000, "DR-1 tag reuse behind a held record");
    if (model_counter[COUNT_DROPPED_RAYS] != 1 || model_errors != 2'b11)
      fail("DR-1: a reuse behind a held record was not dropped, or a particle of the closed context was not flagged");
    read_expect(ADDRESS_DROPPED_RAYS, 32'd1, "DR-1 reuse behind a held record");
    read_expect(ADDRESS_DROPPED_PARTICLES, 32'd3, "DR-1 particles of a closed context and of the dropped ray");
    write_value(ADDRESS_ERRORS, 32'h3, 4'h1);

    // DR-4: a ray followed at once by its particle, on lanes busy with their other slot
    generator_clear();
    for (int lane = 0; lane < LANES; lane++)
      generator_ray(400 + lane, 0, -1);
    for (int round = 0; round < 3; round++)
      for (int lane = 0; lane < LANES; lane++)
        generator_particle(400 + lane, random_below(9) - 4, 0, 10 + round, 1'b0, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      generator_ray(400 + LANES + lane, 1, 30);
      generator_particle(400 + LANES + lane, lane % 5 - 2, 2 - lane % 5, 2 + lane, 1'b0, 1'b0);
      generator_particle(400 + lane, 1, 1, 20, 1'b0, 1'b0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      generator_particle(400 + LANES + lane, 0, 0, 31, 1'b1, 1'b0);
      generator_particle(400 + lane, 0, 0, 25, 1'b1, 1'b0);
    end
    run_generated(4000, "DR-4 ray load beside busy slots");

    // DR-10: a real particle then a null last, and a null last alone
    generator_clear();
    generator_ray(500, 0, -1);
    generator_particle(500, 0, 0, 2, 1'b0, 1'b0);
    generator_particle(500, 0, 0, 1, 1'b1, 1'b1);
    generator_ray(501, 0, -1);
    generator_particle(501, 0, 0, 1, 1'b1, 1'b1);
    run_generated(2000, "DR-10 null particles");

    // signed zeros: t of -0 against a t_min of +0, t of +0 against -0, and both at t_max
    generator_clear();
    generator_ray_words(520, 32'h0000_0000, FLOAT_INFINITY);
    generator_particle_words(520, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 0, 0, 1'b1, 1'b0);
    generator_ray_words(521, 32'h8000_0000, FLOAT_INFINITY);
    generator_particle_words(521, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 0, 0, 1'b1, 1'b0);
    generator_ray_words(522, 32'h8000_0000, 32'h8000_0000);
    generator_particle_words(522, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 0, 0, 1'b1, 1'b0);
    generator_ray_words(523, 32'h0000_0000, 32'h0000_0000);
    generator_particle_words(523, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 0, 0, 1'b1, 1'b0);
    run_generated(2000, "signed zeros");

    // DR-2: lanes in step, so that tests finish in one cycle, and events in both clock phases
    generator_clear();
    for (int lane = 0; lane < LANES; lane++)
      generator_ray(600 + lane, 0, -1);
    for (int round = 0; round < 3; round++)
      for (int lane = 0; lane < LANES; lane++)
        generator_particle(600 + lane, round - 1, 0, 5 + round, round == 2, 1'b0);
    run_generated(2000, "DR-2 lanes in step");
    read_value(ADDRESS_DROPPED_PARTICLES, dropped);
    send_particle_at(cycle + 3, UNMATCHED_TAG, 1'b1, 1'b0);
    send_particle_at(cycle + 1, UNMATCHED_TAG, 1'b1, 1'b0);
    send_particle_at(cycle + 2, UNMATCHED_TAG, 1'b1, 1'b0);
    wait_cycles(SETTLE_CYCLES);
    read_expect(ADDRESS_DROPPED_PARTICLES, dropped + 32'd3, "DR-2 drops in both phases");

    // DR-3: each beat of a record held back
    hit_beat_stalls = 1'b1;
    hit_ready_percent = 70;
    start_random_traffic(20, 700);
    traffic_finish(5000, "DR-3 beats held back");
    for (int beat = 0; beat < 3; beat++)
      if (beat_stalls[beat] == 0)
        fail($sformatf("DR-3: beat %0d was never held back", beat));
    check_registers("review", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // multiplier rounding probes

  // Each product lies one unit of bit 6 away from a change of rounding, so a partial
  // product that is off by one at bit 6 moves t by one unit in the last place. In the first
  // the exact product has bit 22 clear and bits 21 to 6 set, and n.x ends in 01, so Booth
  // digit 0 is +1. In the second bit 22 is set and bits 21 to 6 are clear, and n.x ends in
  // 11, so digit 0 is -1. Bit 6 of c.x is clear in both.
  task automatic test_products();
    logic [31:0] centre_x [2] = '{32'h3FDB_F23A, 32'h3F86_4029};
    logic [31:0] normal_x [2] = '{32'h3F81_7DE5, 32'h3F94_39C3};
    generator_clear();
    for (int lane = 0; lane < LANES; lane++)
      generator_ray(900 + lane, 0, -1);
    for (int probe = 0; probe < 2; probe++)
      for (int lane = 0; lane < LANES; lane++)
        generator_product(900 + lane, centre_x[probe], normal_x[probe], probe == 1);
    run_generated(2000, "multiplier rounding probes");
    check_registers("products", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // lane ports

  localparam int COLUMNS = LANES / 2;

`ifdef LANE_PROBES
  `include "psi_top_lane_probes.svh"
`else
  // Sign-off's bench checks at the top's ports only, so the lane-port probes do nothing here.
  function automatic void probe_grants_clear(); endfunction
  function automatic void probe_spine_grants_start(); endfunction
  function automatic void probe_grant_round(int outer, int inner); endfunction
  function automatic void probe_every_lane(); endfunction
  function automatic void probe_spine_grants_end(); endfunction
  function automatic void probe_stale_arm(int earlier, int later, bit together, bit ones); endfunction
  function automatic void probe_stale_held(int lane); endfunction
  function automatic void probe_stale_clear(int earlier, int later); endfunction
  function automatic void probe_in_flight_reference(longint traffic_edge, longint record_offset); endfunction
  function automatic void probe_in_flight_reset(longint traffic_edge, longint hold_edge); endfunction
  function automatic void probe_in_flight_end(int resets); endfunction
  function automatic void probe_done_clear(); endfunction
  function automatic void probe_outermost_tests(string label, longint window_start, longint window); endfunction
`endif

  //--------------------------------------------------------------------------
  // DR-19: an outer lane's grant and an inner lane's three cycles later

  // Lane before_outer's record goes first, so the round robin starts at the outer lane when
  // both lanes' records finish in one cycle. The outer lane's particle goes first, and its load
  // takes one cycle more, so both reach their lanes together.
  task automatic grant_round(int outer, int inner, int first_tag);
    int before_outer;
    before_outer = (outer + LANES - 1) % LANES;
    start_block();
    generator_clear();
    for (int lane = 0; lane < LANES; lane++)
      generator_ray(first_tag + lane, 0, -1);
    generator_particle(first_tag + before_outer, 0, 1, 3, 1'b1, 1'b0);
    for (int round = 0; round < 5; round++) begin
      generator_particle(first_tag + outer, round - 2, 1, 4 + round, round == 4, 1'b0);
      generator_particle(first_tag + inner, 1, round - 2, 9 - round, round == 4, 1'b0);
    end
    traffic_prepare();
    @(drive_point);
    for (int index = 0; index <= LANES; index++)
      send_event(index);
    wait_records(1, 400, $sformatf("record of lane %0d", before_outer));
    probe_grants_clear();
    for (int index = LANES + 1; index < event_total; index++)
      send_event(index);
    wait_records(3, 600, $sformatf("records of lanes %0d and %0d", outer, inner));
    probe_grant_round(outer, inner);
  endtask

  task automatic test_spine_grants();
    int outer [8] = '{0, 1, 6, 7, 8, 9, 14, 15};
    int inner [8] = '{2, 2, 10, 12, 13, 10, 4, 3};

    probe_spine_grants_start();
    for (int round = 0; round < 8; round++)
      grant_round(outer[round], inner[round], 32 * round);

    // every lane finishing records at once, with hit_ready always high and then at random
    for (int hold = 0; hold < 2; hold++) begin
      start_block();
      probe_grants_clear();
      generator_clear();
      for (int context_index = 0; context_index < CONTEXTS; context_index++)
        generator_ray(300 + 40 * hold + context_index, 0, -1);
      for (int round = 0; round < 3; round++)
        for (int context_index = 0; context_index < CONTEXTS; context_index++)
          generator_particle(300 + 40 * hold + context_index, random_below(9) - 4, random_below(9) - 4,
                             2 + random_below(20), round == 2, 1'b0);
      hit_ready_percent = hold ? 60 : 100;
      run_generated(4000, "records of every lane");
      probe_every_lane();
    end
    hit_ready_percent = 100;

    probe_spine_grants_end();
    check_registers("spine grants", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // DR-21: records of two lanes in turn, with a stale beat on the earlier lane's port

  // Lane earlier's record leaves first, and with the probes its last beat stays on its port
  // while lane later's record passes. Both records are full, so every beat carries data.
  task automatic stale_pair(int earlier, int later, bit together, bit ones, int first_tag);
    int records;
    generator_clear();
    for (int lane = 0; lane < LANES; lane++)
      generator_ray(first_tag + lane, 0, -1);
    for (int round = 0; round < 5; round++)
      generator_particle(first_tag + earlier, round - 2, 2 - round, 3 + round, round == 4, 1'b0);
    for (int round = 0; round < 5; round++)
      generator_particle(first_tag + later, 1 - round, round - 1, 12 - round, round == 4, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      if (lane != earlier && lane != later)
        generator_particle(first_tag + lane, 0, 0, 1, 1'b1, 1'b1);
    traffic_prepare();
    records = expected_matched;
    probe_stale_arm(earlier, later, together, ones);
    @(drive_point);
    for (int index = 0; index < LANES; index++)
      send_event(index);
    if (together) begin
      for (int round = 0; round < 5; round++) begin
        send_event(LANES + round);
        send_event(LANES + 5 + round);
      end
    end else begin
      for (int index = LANES; index < LANES + 5; index++)
        send_event(index);
      wait_records(records + 1, 600, $sformatf("record of lane %0d", earlier));
      wait_cycles(2);
      probe_stale_held(earlier);
      for (int index = LANES + 5; index < LANES + 10; index++)
        send_event(index);
    end
    wait_records(records + 2, 600, $sformatf("records of lanes %0d and %0d", earlier, later));
    if (together)
      note($sformatf("lanes %0d and %0d together, %0d records matched", earlier, later, expected_matched));
    else
      note($sformatf("lane %0d's record after lane %0d's, %0d records matched", later, earlier, expected_matched));
    probe_stale_clear(earlier, later);
    wait_cycles(2);

    // the other contexts closed by null particles
    for (int index = LANES + 10; index < event_total; index++)
      send_event(index);
    wait_records(records + LANES, 600, "records of the null particles");
  endtask

  task automatic test_stale_beat();
    int earlier [5] = '{1, 6, 3, 12, 8};
    int later [5] = '{9, 5, 0, 10, 13};
    for (int pair = 0; pair < 5; pair++) begin
      start_block();
      stale_pair(earlier[pair], later[pair], 1'b0, 1'b0, 100 + 20 * pair);
    end
    start_block();
    stale_pair(2, 7, 1'b1, 1'b0, 200);
    start_block();
    stale_pair(14, 11, 1'b0, 1'b1, 220);
    start_block();
    stale_pair(4, 15, 1'b1, 1'b1, 240);
    check_registers("stale beat", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // DR-22: a core reset of the minimum length with an outer lane's record in flight

  // Lanes 0 and 7 are the outermost of the west and east side.
  task automatic in_flight_traffic(int first_tag);
    generator_clear();
    for (int lane = 0; lane < COLUMNS; lane++)
      generator_ray(first_tag + lane, 0, -1);
    for (int round = 0; round < 5; round++) begin
      generator_particle(first_tag, round - 2, 1, 4 + round, round == 4, 1'b0);
      generator_particle(first_tag + COLUMNS - 1, 2, round - 2, 10 - round, round == 4, 1'b0);
    end
    record_watch_tag = first_tag;
    record_watch_cycle = -1;
    traffic_start();
  endtask

  task automatic test_reset_in_flight();
    longint traffic_edge;
    longint record_offset;
    longint record_cycle;
    longint hold_edge;
    int records;
    int resets;
    int tag;

    // lane 0's first beat at the hit port, from a run without a reset
    traffic_edge = cycle + 1;
    probe_grants_clear();
    in_flight_traffic(500);
    traffic_finish(1000, "in-flight traffic without a reset");
    if (record_watch_cycle < 0) begin
      fail("reset in flight: lane 0's record never reached the hit port");
      return;
    end
    record_offset = record_watch_cycle - traffic_edge;
    probe_in_flight_reference(traffic_edge, record_offset);

    // The resets take hold from 16 edges to one edge before lane 0's first beat would be taken
    // at the hit port. That span covers the record's way from the lane to a record buffer, and
    // the probe build counts the resets that took hold on it.
    resets = 0;
    for (int lead = 16; lead >= 1; lead--) begin
      start_block();
      resets = resets + 1;
      tag = 500 + 8 * resets;
      traffic_edge = cycle + 1;
      record_cycle = traffic_edge + record_offset;
      probe_grants_clear();
      in_flight_traffic(tag);
      wait_until_cycle(record_cycle - lead - 4);
      rst_n = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      rst_n = 1'b1;
      traffic_abort();
      hold_edge = reset_low_edge + 4;
      if (record_watch_cycle >= 0)
        fail($sformatf("reset in flight: lane 0's record reached the hit port before a reset %0d edges ahead of it",
                       record_cycle + 1 - hold_edge));
      probe_in_flight_reset(traffic_edge, hold_edge);
      wait_ports_open();

      records = records_received;
      generator_clear();
      generator_random(10, 2, 5, 640 + 10 * resets, CONTEXTS);
      traffic_start();
      while (records_received == records && cycle < release_edge + 1000)
        @(drive_point);
      if (records_received == records)
        fail("reset in flight: no record after the reset");
      else
        note($sformatf("reset taking hold %0d edges before lane 0's first beat was due at the hit port, first record after it of tag %04h",
                       record_cycle + 1 - hold_edge, record_assembly[15:0]));
      traffic_finish(3000, "traffic after a reset with a record in flight");
    end
    probe_in_flight_end(resets);
    check_registers("reset in flight", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // DR-23: full rate with the outermost lanes busy

  // Traversal's full-rate order on every context, the rotation starting at ray first_ray. The
  // outermost lanes' loads and credits take the longest way along the spine, and the block
  // must still finish LANES tests in every period of the window.
  task automatic rotation_workload(int first_ray, int first_tag, int rounds);
    int first;
    int final_sample;
    longint window;
    longint tests;
    string label;

    label = $sformatf("outer workload from ray %0d", first_ray);
    generator_clear();
    for (int ray = 0; ray < CONTEXTS; ray++)
      generator_ray(first_tag + ray, 0, -1);
    for (int round = 0; round < rounds; round++)
      for (int step = 0; step < CONTEXTS; step++)
        generator_particle(first_tag + (first_ray + step) % CONTEXTS, random_below(11) - 5, random_below(9) - 4,
                           1 + random_below(30), round == rounds - 1, 1'b0);
    fill_edge = -1;
    first_last_edge = -1;
    probe_done_clear();
    sampling = 1'b1;
    sample_count = 0;
    fork
      sample_loop();
    join_none
    traffic_start();
    traffic_finish(8000, label);
    sampling = 1'b0;
    while (sampler_running)
      @(drive_point);
    if (!rate_window(label, first_last_edge, first, final_sample))
      return;
    window = sample_rise[final_sample] - sample_rise[first];
    tests = longint'(sample_value[final_sample] - sample_value[first]);
    $display("outer_workload: from ray %0d, %0d tests in %0d cycles from cycle %0d, %0.3f tests per kcycle, %0.3f cycles per lane test",
             first_ray, tests, window, sample_rise[first], 1000.0 * real'(tests) / real'(window),
             real'(window) * real'(LANES) / real'(tests));
    if (window % PERIOD_CYCLES != 0)
      fail($sformatf("%s: window of %0d cycles is not whole periods", label, window));
    if (tests * PERIOD_CYCLES != window * LANES)
      fail($sformatf("%s: %0d tests in %0d cycles, a correct block does %0d", label, tests, window,
                     window * LANES / PERIOD_CYCLES));
    probe_outermost_tests(label, sample_rise[first] - 1, window);
  endtask

  task automatic test_outer_workload();
    rotation_workload(0, 0, 16);
    start_block();
    rotation_workload(COLUMNS - 1, 100, 16);
    check_registers("outer workload", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // record rate at the hit port

  localparam int RATE_STEADY_SKIP = 8;

  // every context finished and held behind a low hit_ready
  task automatic fill_finished_records(int first_tag, string label);
    logic [31:0] tests;
    longint deadline;
    generator_clear();
    hit_hold = 1'b1;
    hit_open_first = 64'sd1 << 40;
    hit_open_last = 64'sd1 << 40;
    for (int context_index = 0; context_index < CONTEXTS; context_index++)
      generator_ray(first_tag + context_index, 0, -1);
    for (int round = 0; round < 3; round++)
      for (int context_index = 0; context_index < CONTEXTS; context_index++)
        if (round <= context_index % 3)
          generator_particle(first_tag + context_index, random_below(11) - 5, random_below(9) - 4,
                             2 + random_below(20), round == context_index % 3, 1'b0);
    traffic_start();

    deadline = cycle + 2000;
    while (cycle < deadline && particle_cursor < particle_total)
      @(drive_point);
    do
      read_value(ADDRESS_TEST_COUNT, tests);
    while (cycle < deadline && tests != 32'(particle_total));
    if (tests != 32'(particle_total))
      fail($sformatf("%s: TEST_COUNT read %0d of %0d tests after %0d cycles", label, tests, particle_total, 2000));
    wait_cycles(PERIOD_CYCLES);
    if (records_received != 0)
      fail($sformatf("%s: %0d records left while hit_ready was low", label, records_received));
  endtask

  task automatic test_record_rate();
    real rate_min;
    real steady_min;
    real rate;
    real steady_rate;
    longint window_first;
    longint window;
    longint steady_window;

    rate_min = 0.0;
    void'($value$plusargs("record_rate_min=%f", rate_min));
    steady_min = 0.0;
    void'($value$plusargs("record_rate_steady_min=%f", steady_min));
    fill_finished_records(800, "record rate");

    // The window runs from the first cycle with hit_ready high to the last third beat, and
    // every record is finished before it, so at least one waits throughout.
    clear_logs();
    log_enable = 1'b1;
    window_first = cycle + 2;
    hit_open_first = window_first;
    wait_records(expected_total, 2000, "record rate");
    log_enable = 1'b0;
    hit_hold = 1'b0;
    traffic_abort();
    if (expected_matched != expected_total || log_record_count != expected_total) begin
      fail($sformatf("record rate: %0d of %0d records matched, %0d logged", expected_matched, expected_total,
                     log_record_count));
      return;
    end

    window = log_record[expected_total - 1] - window_first;
    rate = real'(expected_total) / real'(window);
    steady_window = log_record[expected_total - 1] - log_record[RATE_STEADY_SKIP - 1];
    steady_rate = real'(expected_total - RATE_STEADY_SKIP) / real'(steady_window);
    $display("record_rate: %0d records in %0d cycles, %0.4f records/cycle", expected_total, window, rate);
    $display("record_rate steady: %0d records in %0d cycles after the first %0d, %0.4f records/cycle",
             expected_total - RATE_STEADY_SKIP, steady_window, RATE_STEADY_SKIP, steady_rate);
    if (rate < rate_min)
      fail($sformatf("record rate %0.4f records/cycle is below the floor of %0.4f", rate, rate_min));
    if (steady_rate < steady_min)
      fail($sformatf("record rate %0.4f records/cycle after the first %0d is below the floor of %0.4f",
                     steady_rate, RATE_STEADY_SKIP, steady_min));
    wait_cycles(40);
    check_registers("record rate", 1'b0);
  endtask

  // DROPPED_RAYS across bit 19, which takes about a million cycles and so runs outside
  // sign-off's list (make bench-long).
  localparam int DROP_TAG = 16'h0077;
  localparam longint DROP_CROSSING = 64'd1 << 19;
  localparam int DROP_MARGIN = 16;

  // Rays of a tag in use are presented back to back until the model has counted the drops.
  task automatic drop_rays_until(longint count);
    ray_data = {16'(DROP_TAG), FLOAT_INFINITY, 32'd0, FLOAT_ONE, 64'd0, 96'd0};
    ray_valid = 1'b1;
    while (model_counter[COUNT_DROPPED_RAYS] < count)
      @(drive_point);
    ray_valid = 1'b0;
  endtask

  task automatic test_drop_count();
    logic [31:0] dropped;
    longint expected;

    watchdog_cycles = cycle + 3 * DROP_CROSSING;
    generator_clear();
    generator_ray(DROP_TAG, 0, -1);
    generator_particle(DROP_TAG, 0, 0, 2, 1'b1, 1'b0);
    traffic_prepare();
    @(drive_point);
    send_event(0);

    // before and after the counter's bit 19 is first set
    for (int side = 0; side < 2; side++) begin
      expected = side == 0 ? DROP_CROSSING - DROP_MARGIN : DROP_CROSSING + DROP_MARGIN;
      drop_rays_until(expected);
      wait_cycles(SETTLE_CYCLES + 4);
      read_value(ADDRESS_DROPPED_RAYS, dropped);
      note($sformatf("drop count: DROPPED_RAYS read %0d after %0d dropped rays", dropped, expected));
      if (dropped !== 32'(expected))
        fail($sformatf("drop count: DROPPED_RAYS read %08h after %0d dropped rays, expected %08h",
                       dropped, expected, 32'(expected)));
    end

    // The context's last particle lets its record leave, and every counter is read.
    send_event(1);
    wait_records(expected_total, 2000, "drop count");
    check_registers("drop count", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // run

  initial begin
    @(drive_point);
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    watchdog_cycles = 60000;
    note($sformatf("run %s, seed %0d, core clock %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES));

    // A run may name several tests, separated by commas, each from a fresh reset.
    begin
      string part;
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          part = test_name.substr(first, index - 1);
          first = index + 1;
          run_test(part);
        end
      end
    end
    wait_cycles(8);
    finish_run();
  end

  task automatic run_test(string name);
    ray_gap_percent = 0;
    particle_gap_percent = 0;
    hit_ready_percent = 100;
    hit_hold = 1'b0;
    hit_beat_stalls = 1'b0;
    hit_long_every = 0;
    hit_stall_left = 0;
    if (name != "reset_random")
      start_block();

    // Each test runs in a fork of its own, which Verilator turns into a C++ function of its
    // own. A fork with one branch starts at once and resumes the caller when the test ends,
    // as a call does. With every test inlined into one coroutine, g++ took about 20 minutes.
    case (name)
      "smoke": fork run_case("smoke", 2000); join
      "special": fork run_case("special", 4000); join
      "errors": fork test_errors(); join
      "backpressure": fork test_backpressure(); join
      "workload": fork test_throughput("workload", "", 1'b1, 16000); join
      "random": fork test_throughput("random", "random", 1'b0, 26000); join
      "registers": fork test_registers(); join
      "reset_core": fork test_reset_core(); join
      "reset_control": fork test_reset_control(); join
      "reset_random": fork test_reset_random(); join
      "review": fork test_review(); join
      "tag_reuse": fork test_tag_reuse(); join
      "reset_release": fork test_reset_release(); join
      "products": fork test_products(); join
      "record_rate": fork test_record_rate(); join
      "spine_grants": fork test_spine_grants(); join
      "stale_beat": fork test_stale_beat(); join
      "reset_in_flight": fork test_reset_in_flight(); join
      "outer_workload": fork test_outer_workload(); join
      "drop_count": fork test_drop_count(); join
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

endmodule
