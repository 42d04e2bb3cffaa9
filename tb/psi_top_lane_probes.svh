// Lane-port probes of psi_top_tb, built only with LANE_PROBES

  localparam int LANE_LOG_LIMIT = 1024;
  localparam int WEST_COLUMNS = LANES / 4;
  localparam int SPINE_GROUPS = (COLUMNS - WEST_COLUMNS + 1) / 2;

  // group of a lane's column, counted outward from the spine's centre in pairs of columns
  function automatic int lane_group(int lane);
    int column;
    column = lane % COLUMNS;
    if (column < WEST_COLUMNS)
      return (WEST_COLUMNS - 1 - column) / 2;
    return (column - WEST_COLUMNS) / 2;
  endfunction

  function automatic bit outer_lane(int lane);
    return lane_group(lane) == SPINE_GROUPS - 1;
  endfunction

  function automatic bit outermost_lane(int lane);
    return lane % COLUMNS == 0 || lane % COLUMNS == COLUMNS - 1;
  endfunction

  longint grant_log_cycle [LANE_LOG_LIMIT];
  int grant_log_lane [LANE_LOG_LIMIT];
  int grant_log_count = 0;
  longint done_log_cycle [LANES][LANE_LOG_LIMIT];
  int done_log_count [LANES] = '{default: 0};
  bit lane_granted [LANES] = '{default: 1'b0};
  int lane_beats [LANES] = '{default: 0};
  longint lane_grant_last [LANES] = '{default: -1000};
  longint recent_decided [2] = '{default: -1000};
  int recent_lane [2] = '{default: 0};

  // A lane armed for a stale beat keeps its last beat on rec_data, forced from the cycle after
  // its third beat until the run lets go, as a lane that does not clear rec_data would.
  bit stale_arm [LANES] = '{default: 1'b0};
  bit stale_ones = 1'b0;
  bit stale_hold [LANES] = '{default: 1'b0};
  bit stale_forced [LANES] = '{default: 1'b0};
  logic [127:0] stale_beat [LANES];

  //--------------------------------------------------------------------------
  // grant and beat checks in every run

  function automatic void watch_lane(int lane, logic grant, logic valid, logic [127:0] data, logic done);
    longint decided;
    if (!core_armed || core_reset_now || !reset_pipe[3]) begin
      lane_granted[lane] = 1'b0;
      lane_beats[lane] = 0;
      lane_grant_last[lane] = -1000;
      recent_decided = '{default: -1000};
      return;
    end
    if (done === 1'b1 && done_log_count[lane] < LANE_LOG_LIMIT) begin
      done_log_cycle[lane][done_log_count[lane]] = cycle;
      done_log_count[lane] = done_log_count[lane] + 1;
    end
    if (grant === 1'b1) begin
      if (lane_granted[lane])
        fail($sformatf("lane %0d granted again before the third beat of its previous record", lane));
      if (cycle - lane_grant_last[lane] < 9)
        fail($sformatf("lane %0d granted again %0d cycles after its previous grant, before its third beat was collected",
                       lane, cycle - lane_grant_last[lane]));
      decided = cycle - longint'(SPINE_GROUPS - lane_group(lane));
      for (int index = 0; index < 2; index++)
        if (decided - recent_decided[index] < 3 && recent_decided[index] - decided < 3)
          fail($sformatf("grants of lanes %0d and %0d decided %0d cycles apart, closer than three", recent_lane[index],
                         lane, decided - recent_decided[index]));
      recent_decided[1] = recent_decided[0];
      recent_lane[1] = recent_lane[0];
      recent_decided[0] = decided;
      recent_lane[0] = lane;
      lane_grant_last[lane] = cycle;
      lane_granted[lane] = 1'b1;
      if (grant_log_count < LANE_LOG_LIMIT) begin
        grant_log_cycle[grant_log_count] = cycle;
        grant_log_lane[grant_log_count] = lane;
        grant_log_count = grant_log_count + 1;
      end
    end
    if (valid === 1'b1) begin
      if (stale_forced[lane])
        fail($sformatf("lane %0d sent a beat while the bench held a stale beat on its rec_data", lane));
      lane_beats[lane] = lane_beats[lane] + 1;
      if (lane_beats[lane] == 3) begin
        lane_beats[lane] = 0;
        lane_granted[lane] = 1'b0;
        if (stale_arm[lane]) begin
          stale_beat[lane] = stale_ones ? '1 : data;
          stale_hold[lane] = 1'b1;
          stale_arm[lane] = 1'b0;
        end
      end
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_port
    always @(sample_point)
      watch_lane(lane, dut.gen_lane[lane].u_lane.rec_grant, dut.gen_lane[lane].u_lane.rec_valid,
                 dut.gen_lane[lane].u_lane.rec_data, dut.gen_lane[lane].u_lane.test_done);

    always @(drive_point) begin
      if (stale_hold[lane] && !stale_forced[lane]) begin
        force dut.gen_lane[lane].u_lane.rec_data = stale_beat[lane];
        stale_forced[lane] = 1'b1;
      end else if (!stale_hold[lane] && stale_forced[lane]) begin
        release dut.gen_lane[lane].u_lane.rec_data;
        stale_forced[lane] = 1'b0;
      end
    end
  end

  // The grant reaches a lane of group g through SPINE_GROUPS - g registers after the centre's
  // grant register, so this is the cycle the grant was decided, up to a constant.
  function automatic longint grant_decided(int index);
    return grant_log_cycle[index] - longint'(SPINE_GROUPS - lane_group(grant_log_lane[index]));
  endfunction

  function automatic void probe_grants_clear();
    grant_log_count = 0;
  endfunction

  //--------------------------------------------------------------------------
  // DR-19: an outer lane's grant and an inner lane's three cycles later

  int spine_rounds_reached = 0;
  int spine_pairs = 0;

  function automatic int outer_inner_grants(bit show);
    int pairs;
    longint spacing;
    pairs = 0;
    for (int earlier = 0; earlier < grant_log_count; earlier++)
      for (int later = 0; later < grant_log_count; later++) begin
        spacing = grant_decided(later) - grant_decided(earlier);
        if (spacing == 3 && outer_lane(grant_log_lane[earlier]) && !outer_lane(grant_log_lane[later])) begin
          pairs = pairs + 1;
          if (show)
            note($sformatf("outer lane %0d granted at %0d, inner lane %0d three cycles later", grant_log_lane[earlier],
                           grant_decided(earlier), grant_log_lane[later]));
        end
      end
    return pairs;
  endfunction

  function automatic longint closest_grants();
    longint closest;
    longint spacing;
    closest = 1000000;
    for (int earlier = 0; earlier < grant_log_count; earlier++)
      for (int later = earlier + 1; later < grant_log_count; later++) begin
        spacing = grant_decided(later) - grant_decided(earlier);
        if (spacing < 0)
          spacing = -spacing;
        if (spacing < closest)
          closest = spacing;
      end
    return closest;
  endfunction

  function automatic void probe_spine_grants_start();
    spine_rounds_reached = 0;
    spine_pairs = 0;
  endfunction

  function automatic void probe_grant_round(int outer, int inner);
    int pairs;
    pairs = outer_inner_grants(1'b1);
    if (pairs > 0)
      spine_rounds_reached = spine_rounds_reached + 1;
    spine_pairs = spine_pairs + pairs;
    if (grant_log_count != 2)
      fail($sformatf("grant round %0d, %0d: %0d grants seen at the lane ports, 2 expected", outer, inner,
                     grant_log_count));
    else
      note($sformatf("grant round: lane %0d granted at %0d, lane %0d at %0d", grant_log_lane[0], grant_decided(0),
                     grant_log_lane[1], grant_decided(1)));
  endfunction

  function automatic void probe_every_lane();
    int pairs;
    pairs = outer_inner_grants(1'b0);
    spine_pairs = spine_pairs + pairs;
    note($sformatf("every lane, hit_ready %0d%%: %0d grants, %0d outer-inner pairs three cycles apart, closest grants %0d cycles apart",
                   hit_ready_percent, grant_log_count, pairs, closest_grants()));
  endfunction

  function automatic void probe_spine_grants_end();
    $display("spine_grants: %0d of 8 rounds and %0d grant pairs in all with an outer lane's grant followed three cycles later by an inner lane's",
             spine_rounds_reached, spine_pairs);
    if (spine_pairs == 0)
      fail("spine_grants: no outer lane's grant was followed three cycles later by an inner lane's");
  endfunction

  //--------------------------------------------------------------------------
  // DR-21: a stale beat held on an idle lane's port

  function automatic void probe_stale_arm(int earlier, int later, bit together, bit ones);
    stale_ones = ones;
    stale_arm[earlier] = 1'b1;
    stale_arm[later] = together;
  endfunction

  function automatic void probe_stale_held(int lane);
    string held;
    held = stale_ones ? "ones" : "its last beat";
    if (!stale_forced[lane])
      fail($sformatf("no stale beat held on lane %0d's port", lane));
    else
      note($sformatf("lane %0d's port holds %s", lane, held));
  endfunction

  function automatic void probe_stale_clear(int earlier, int later);
    stale_arm[earlier] = 1'b0;
    stale_arm[later] = 1'b0;
    stale_hold[earlier] = 1'b0;
    stale_hold[later] = 1'b0;
    stale_ones = 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // DR-22: lane 0's grant against the core reset

  longint in_flight_grant_offset = -1;
  int in_flight_resets = 0;

  function automatic void probe_in_flight_reference(longint traffic_edge, longint record_offset);
    in_flight_grant_offset = -1;
    in_flight_resets = 0;
    for (int index = 0; index < grant_log_count; index++)
      if (grant_log_lane[index] == 0 && in_flight_grant_offset < 0)
        in_flight_grant_offset = grant_log_cycle[index] - traffic_edge;
    if (in_flight_grant_offset < 0)
      fail("reset in flight: lane 0 was never granted");
    else
      note($sformatf("reset in flight: lane 0 granted at its port %0d cycles before its first beat at the hit port",
                     record_offset - in_flight_grant_offset));
  endfunction

  // Lane 0's port shows a grant two cycles after its decision, and the third beat enters a
  // record buffer at the tenth edge after it, so the record is in flight when the reset takes
  // hold from one edge before the port's grant to eight edges after it.
  function automatic void probe_in_flight_reset(longint traffic_edge, longint hold_edge);
    longint grant_cycle;
    string state;
    grant_cycle = traffic_edge + in_flight_grant_offset;
    for (int index = 0; index < grant_log_count; index++)
      if (grant_log_lane[index] == 0 && grant_log_cycle[index] != grant_cycle)
        fail($sformatf("reset in flight: lane 0 granted at %0d, %0d in the run without a reset",
                       grant_log_cycle[index] - traffic_edge, in_flight_grant_offset));
    if (hold_edge - grant_cycle < -1) begin
      state = "before the grant";
    end else if (hold_edge - grant_cycle <= 8) begin
      state = "record in flight";
      in_flight_resets = in_flight_resets + 1;
    end else begin
      state = "record in a buffer";
    end
    note($sformatf("reset taking hold %0d edges from lane 0's grant at its port (%s)", hold_edge - grant_cycle, state));
  endfunction

  function automatic void probe_in_flight_end(int resets);
    $display("reset_in_flight: %0d of %0d resets of %0d cycles took hold with lane 0's record in flight",
             in_flight_resets, resets, CORE_RESET_CYCLES);
    if (in_flight_resets == 0)
      fail("reset in flight: no reset took hold with lane 0's record in flight");
  endfunction

  //--------------------------------------------------------------------------
  // DR-23: test_done of the outermost lanes

  function automatic void probe_done_clear();
    for (int lane = 0; lane < LANES; lane++)
      done_log_count[lane] = 0;
  endfunction

  function automatic void probe_outermost_tests(string label, longint window_start, longint window);
    int lane_tests;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!outermost_lane(lane))
        continue;
      lane_tests = 0;
      for (int index = 0; index < done_log_count[lane]; index++)
        if (done_log_cycle[lane][index] >= window_start && done_log_cycle[lane][index] < window_start + window)
          lane_tests = lane_tests + 1;
      if (lane_tests * PERIOD_CYCLES != window)
        fail($sformatf("%s: outermost lane %0d finished %0d tests in %0d cycles", label, lane, lane_tests, window));
    end
  endfunction

  //--------------------------------------------------------------------------
  // context releases in every run

  int release_cycles = 0;

  // Top mutant 19's proof assumes that context_release finds its context closed, that is not
  // free, not open and without a ray in its tag check, and this is the same condition.
  function automatic void watch_release(logic rst_n, logic [CONTEXTS-1:0] releases, logic [CONTEXTS-1:0] free,
                                        logic [CONTEXTS-1:0] open, logic waiting, logic checked,
                                        logic [psi_pkg::LANE_BITS-1:0] ray_lane, logic ray_slot);
    logic in_check;
    string message;
    if (!core_armed || rst_n !== 1'b1)
      return;
    if (|releases === 1'b1)
      release_cycles = release_cycles + 1;
    for (int k = 0; k < CONTEXTS; k++) begin
      in_check = waiting && !checked && ray_lane == psi_pkg::LANE_BITS'(k % LANES) && ray_slot == 1'(k / LANES);
      if (releases[k] === 1'b1 && (free[k] !== 1'b0 || open[k] !== 1'b0 || in_check !== 1'b0)) begin
        message = $sformatf("context %0d released at %0.3f ns while not closed (free %b, open %b, in its tag check %b)",
                            k, $realtime, free[k], open[k], in_check);

        // fail() goes first, since Verilator stops the run at the first $error.
        fail(message);
        $error("%s", message);
      end
    end
  endfunction

  always @(sample_point)
    watch_release(dut.u_ray_intake.rst_n, dut.u_ray_intake.context_release, dut.u_ray_intake.context_free,
                  dut.u_ray_intake.context_open, dut.u_ray_intake.ray_waiting, dut.u_ray_intake.ray_checked,
                  dut.u_ray_intake.ray_lane, dut.u_ray_intake.ray_slot);

  // The bench prints its verdict before the final blocks run, so a miss here adds a BENCH FAIL
  // line after BENCH PASS, which bench-probes takes as a failed run.
  final begin
    $display("context_release: %0d cycles with a release, %0d records received", release_cycles, records_received);
    if (release_cycles == 0 && records_received > 0)
      fail($sformatf("context_release: no release seen in a run that received %0d records", records_received));
  end
