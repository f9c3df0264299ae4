package hae_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ROWS_PER_BANK = 32;
  localparam int ROW_BITS = 5;
  /* verilator lint_off UNUSEDPARAM */
  localparam int TILE_MAX = LANES * ROWS_PER_BANK;
  /* verilator lint_on UNUSEDPARAM */
  localparam int ID_BITS = LANE_BITS + ROW_BITS;

  // a row's count of stage-1 updates is one bit wider than a degree and saturates at 256, so that
  // a count above 255 differs from every degree
  localparam int COUNT_BITS = 9;

  // lane input queue, head entry included
  localparam int QUEUE_DEPTH = 4;

  // stage-1 row pool
  localparam int POOL_ROWS = 13;
  localparam int POOL_BITS = $clog2(POOL_ROWS);

  // stage-2 row pool: REGISTERS row registers per bank, hyperedge row r on register r mod REGISTERS
  localparam int REGISTERS = 3;
  localparam int PARITY_BITS = $clog2(REGISTERS);
  localparam int SLOTS = REGISTERS * LANES;
  localparam int SLOT_BITS = LANE_BITS + PARITY_BITS;

  function automatic logic [SLOT_BITS-1:0] slot_of(logic [ID_BITS-1:0] id);
    return {PARITY_BITS'(id[ID_BITS-1:LANE_BITS] % ROW_BITS'(REGISTERS)), id[LANE_BITS-1:0]};
  endfunction

endpackage
