package psi_pkg;

  // block size
  localparam int LANES = 16;
  localparam int SLOTS = 2;
  localparam int CONTEXTS = LANES * SLOTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int LANE_BITS = $clog2(LANES);

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // lane positions on the spine
  // A group is two lane columns, counted outward from the spine's centre.
  localparam int COLUMNS = LANES / 2;
  localparam int WEST_COLUMNS = COLUMNS / 2;
  localparam int GROUPS = (COLUMNS - WEST_COLUMNS + 1) / 2;

  localparam int WEST = 0;
  localparam int EAST = 1;

  function automatic int lane_side(int lane);
    return lane % COLUMNS < WEST_COLUMNS ? WEST : EAST;
  endfunction

  function automatic int lane_group(int lane);
    int column;
    column = lane % COLUMNS;
    return (column < WEST_COLUMNS ? WEST_COLUMNS - 1 - column : column - WEST_COLUMNS) / 2;
  endfunction

  function automatic int side_groups(int side);
    return ((side == WEST ? WEST_COLUMNS : COLUMNS - WEST_COLUMNS) + 1) / 2;
  endfunction

  // lanes of one side in a group or beyond it
  function automatic logic [LANES-1:0] lanes_from(int side, int group);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = lane_side(lane) == side && lane_group(lane) >= group;
    return lanes;
  endfunction

  // stream widths
  localparam int RAY_BITS = 272;
  localparam int PARTICLE_BITS = 448;
  localparam int HIT_BITS = 128;
  localparam int RECORD_BITS = 384;
  localparam int LOAD_BITS = 448;

  // ray fields
  localparam int RAY_ORIGIN_LSB = 0;
  localparam int RAY_DIR_LSB = 96;
  localparam int RAY_TMIN_LSB = 192;
  localparam int RAY_TMAX_LSB = 224;
  localparam int RAY_TAG_LSB = 256;

  // particle fields
  localparam int PART_CENTRE_LSB = 0;
  localparam int PART_NORMAL_LSB = 96;
  localparam int PART_AXIS_A_LSB = 192;
  localparam int PART_AXIS_B_LSB = 288;
  localparam int PART_ID_LSB = 384;
  localparam int PART_TAG_LSB = 408;
  localparam int PART_LAST_BIT = 424;
  localparam int PART_NULL_BIT = 425;

  // hit record
  localparam int REC_COUNT_LSB = 16;
  localparam int REC_ENTRY_LSB = 32;
  localparam int REC_ENTRY_BITS = 88;
  localparam int QUEUE_DEPTH = 4;

  // load bus kinds
  localparam logic LOAD_PARTICLE = 1'b0;
  localparam logic LOAD_RAY = 1'b1;

  // lane timing
  localparam int PERIOD = 24;
  localparam int LATENCY = 48;
  localparam int LANE_CREDITS = 3;

  // control registers
  localparam int AXI_ADDR_BITS = 8;
  localparam logic [31:0] BLOCK_ID = 32'h5053_4901;

endpackage
