module hae_edge_lane
  import hae_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic                 clear,

  input  logic                 dispatch_valid,
  input  logic [ID_BITS-1:0]   dispatch_id,
  input  logic [POOL_BITS-1:0] dispatch_pointer,
  input  logic                 s1_stall,
  output logic                 full_next,
  output logic                 stage1_idle,
  output logic [POOL_ROWS-1:0] pool_references,
  input  logic [255:0]         s1_bcast_row [POOL_ROWS],

  output logic                 write_valid,
  output logic [6:0]           write_address,
  output logic [127:0]         write_data,
  output logic                 write_next_valid,
  output logic [6:0]           write_next_address,

  input  logic [ROW_BITS-1:0]  query_row [REGISTERS],
  output logic                 query_written [REGISTERS],
  output logic                 query_written_after [REGISTERS],
  output logic [COUNT_BITS-1:0] query_count [REGISTERS],

  input  logic                 track_start [REGISTERS],
  input  logic [ROW_BITS-1:0]  track_row [REGISTERS],
  input  logic [3:0]           track_present [REGISTERS],
  input  logic [3:0]           track_locked [REGISTERS],
  input  logic [3:0]           track_add [REGISTERS],
  input  logic                 track_urgent [REGISTERS],
  output logic [3:0]           track_requested [REGISTERS],
  output logic                 track_valid,
  output logic [PARITY_BITS-1:0] track_parity,
  output logic [ROW_BITS-1:0]  track_data_row,
  output logic [1:0]           track_beat,
  output logic [127:0]         track_data,
  output logic                 sum_overflow
);

  localparam int ENTRY_BITS = 1 + ROW_BITS + POOL_BITS;

  logic lane_clk;
  logic lane_enable;

  hae_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // input queue
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic [ENTRY_BITS-1:0]  head_entry;
  logic [ENTRY_BITS-1:0]  stored_head;
  logic                   queue_empty;
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [ENTRY_BITS-1:0]  entries [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]    head_row;
  logic [POOL_BITS-1:0]   head_pointer;
  logic                   head_store;
  logic                   port_free;
  logic [ROW_BITS-1:0]    push_row;
  logic                   push_store;

  // row state
  logic [ROWS_PER_BANK-1:0] written;
  logic [COUNT_BITS-1:0]    count [ROWS_PER_BANK];

  // the first update of a row in the tile stores; the written bit is set as it enters the queue
  assign push = dispatch_valid && !s1_stall && (dispatch_id[LANE_BITS-1:0] == LANE_BITS'(LANE));
  assign push_row = dispatch_id[ID_BITS-1:LANE_BITS];
  assign push_store = !written[push_row];

  hae_lane_queue #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_queue (
    .clk         (lane_clk),
    .reset       (reset),
    .push        (push),
    .push_entry  ({push_store, push_row, dispatch_pointer}),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .stored_head (stored_head),
    .empty       (queue_empty),
    .full_next   (full_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty_next  (),
    .single_next (),
    /* verilator lint_on PINCONNECTEMPTY */
    .entry_valid (entry_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .entry_head  (),
    .entry_second (),
    /* verilator lint_on PINCONNECTEMPTY */
    .entries     (entries)
  );

  assign head_store = head_entry[ENTRY_BITS-1];

  // An entry that passes an empty queue is treated as an update that reads, so that the
  // written-bit lookup stays off the read port and backpressure paths. Its read is unused.
  assign port_free = !queue_empty && stored_head[ENTRY_BITS-1];
  assign head_row = head_entry[ENTRY_BITS-2:POOL_BITS];
  assign head_pointer = head_entry[POOL_BITS-1:0];

  // Tracking read candidates: beats still missing whose read data will land after every vertex
  // lane has loaded the old beat. A register that starts tracking a written row asks for all
  // four beats in its init cycle, before its present bits are cleared.
  logic [3:0]          pending [REGISTERS];
  logic [ROW_BITS-1:0] pending_row [REGISTERS];
  logic [ROW_BITS-1:0] candidate_row [REGISTERS];
  logic [3:0]          missing [REGISTERS];
  logic [3:0]          candidates [REGISTERS];
  logic                any_candidate;
  logic                urgent;

  always_comb begin
    any_candidate = 1'b0;
    urgent = 1'b0;
    for (int p = 0; p < REGISTERS; p++) begin
      missing[p] = track_start[p] ? 4'hf : pending[p] & ~track_present[p];
      candidate_row[p] = track_start[p] ? track_row[p] : pending_row[p];
      candidates[p] = missing[p] & ~track_locked[p];
      any_candidate = any_candidate || (candidates[p] != 4'h0);
      urgent = urgent || (track_urgent[p] && (candidates[p] != 4'h0));
    end
  end

  // beat issue
  logic [1:0] beat;
  logic       hold;
  logic       issue;

  assign hold = urgent && !port_free;
  assign issue = head_valid && !hold;
  assign pop = (beat == 2'd3) && !hold;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      beat <= 2'd0;
    end else if (issue) begin
      beat <= beat + 2'd1;
    end
  end

  // tracking read in a slot that the update does not need
  logic                aux;
  logic [PARITY_BITS-1:0] aux_parity;
  logic [3:0]          aux_candidates;
  logic [1:0]          aux_beat;
  logic [3:0]          aux_taken;

  assign aux = any_candidate && (!issue || port_free);

  // an urgent register first, else the one with the oldest row
  always_comb begin
    logic                chosen;
    logic                chosen_urgent;
    logic [ROW_BITS-1:0] chosen_row;
    chosen = 1'b0;
    chosen_urgent = 1'b0;
    chosen_row = '0;
    aux_parity = '0;
    for (int p = 0; p < REGISTERS; p++) begin
      if ((candidates[p] != 4'h0)
          && (!chosen || (track_urgent[p] && !chosen_urgent)
              || ((track_urgent[p] == chosen_urgent) && (candidate_row[p] < chosen_row)))) begin
        chosen = 1'b1;
        chosen_urgent = track_urgent[p];
        chosen_row = candidate_row[p];
        aux_parity = PARITY_BITS'(p);
      end
    end
  end

  // the three registers sit under a 2-bit index, so the chosen one is read by compare
  logic [ROW_BITS-1:0] aux_row;

  always_comb begin
    aux_candidates = 4'h0;
    aux_row = '0;
    for (int p = 0; p < REGISTERS; p++) begin
      if (aux_parity == PARITY_BITS'(p)) begin
        aux_candidates = candidates[p];
        aux_row = candidate_row[p];
      end
    end
  end

  always_comb begin
    aux_beat = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (aux_candidates[k]) begin
        aux_beat = 2'(k);
      end
    end
  end

  assign aux_taken = aux ? (4'b0001 << aux_beat) : 4'h0;

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < REGISTERS; p++) begin
      if (reset) begin
        pending[p] <= 4'h0;
      end else if (aux_parity == PARITY_BITS'(p)) begin
        pending[p] <= (missing[p] & ~aux_taken) | track_add[p];
      end else begin
        pending[p] <= missing[p] | track_add[p];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < REGISTERS; p++) begin
      if (track_start[p] || (track_add[p] != 4'h0)) begin
        pending_row[p] <= track_row[p];
      end
    end
  end

  // read-modify-write pipeline and bank
  logic         updates_pending;
  logic         pipe_busy;
  logic [127:0] operand;
  logic [127:0] read_data;

  hae_rmw_pipe u_pipe (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .reset           (reset),
    .beat_valid      (issue),
    .beat_store      (head_store),
    .beat_read       (!port_free),
    .beat_address    ({head_row, beat}),
    .aux_read        (aux),
    .aux_address     ({aux_row, aux_beat}),
    .direct_read     (1'b0),
    .direct_address  (7'h00),
    .operand         (operand),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_next_valid   (write_next_valid),
    .write_next_address (write_next_address),
    .updates_pending (updates_pending),
    .busy            (pipe_busy),
    .sum_overflow    (sum_overflow)
  );

  // operand from the stage-1 row pool, two edges after the read address
  logic                          operand_ra_valid;
  logic [POOL_BITS-1:0]          operand_ra_pointer;
  logic [1:0]                    operand_ra_beat;
  logic                          operand_rm_valid;
  logic [POOL_BITS-1:0]          operand_rm_pointer;
  logic [POOL_ROWS-1:0][3:0]     operand_rm_select;
  logic [63:0]                   operand_beat;
  logic [63:0]                   operand_bf16;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      operand_ra_valid <= 1'b0;
      operand_rm_valid <= 1'b0;
    end else begin
      operand_ra_valid <= issue;
      operand_rm_valid <= operand_ra_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    operand_ra_pointer <= head_pointer;
    operand_ra_beat <= beat;
    operand_rm_pointer <= operand_ra_pointer;
  end

  // The row and beat select is kept one-hot, so that the pool's beats reach the operand
  // register through an and-or tree.
  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < POOL_ROWS; i++) begin
      for (int k = 0; k < 4; k++) begin
        operand_rm_select[i][k] <= (operand_ra_pointer == POOL_BITS'(i)) && (operand_ra_beat == 2'(k));
      end
    end
  end

  always_comb begin
    operand_beat = '0;
    for (int i = 0; i < POOL_ROWS; i++) begin
      for (int k = 0; k < 4; k++) begin
        operand_beat = operand_beat | (s1_bcast_row[i][64*k +: 64] & {64{operand_rm_select[i][k]}});
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    operand_bf16 <= operand_beat;
  end

  // widen bf16 to fp32
  for (genvar j = 0; j < 4; j++) begin : g_widen
    assign operand[32*j +: 32] = {operand_bf16[16*j +: 16], 16'h0000};
  end

  // pool rows still needed by this lane
  always_comb begin
    pool_references = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i]) begin
        pool_references[entries[i][POOL_BITS-1:0]] = 1'b1;
      end
    end
    if (operand_ra_valid) begin
      pool_references[operand_ra_pointer] = 1'b1;
    end
    if (operand_rm_valid) begin
      pool_references[operand_rm_pointer] = 1'b1;
    end
  end

  // written bits and update counts. The count of a row is read and incremented from the a2
  // stage, one cycle ahead of the beat-3 write, because a row's beat 3 recurs at most every
  // four cycles. It saturates at 256, its top bit, which no degree reaches.
  logic                count_step;
  logic [ROW_BITS-1:0] count_row;
  logic [COUNT_BITS-1:0] count_value;
  logic [COUNT_BITS-1:0] count_current;

  assign count_current = count[write_next_address[6:2]];

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      count_step <= 1'b0;
    end else begin
      count_step <= write_next_valid && (write_next_address[1:0] == 2'd3);
    end
  end

  always_ff @(posedge lane_clk) begin
    count_row <= write_next_address[6:2];
    count_value <= count_current[COUNT_BITS-1] ? count_current : count_current + COUNT_BITS'(1);
  end

  always_ff @(posedge lane_clk) begin
    if (clear) begin
      written <= '0;
    end else if (push) begin
      written[push_row] <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int r = 0; r < ROWS_PER_BANK; r++) begin
      if (clear) begin
        count[r] <= '0;
      end else if (count_step && (count_row == ROW_BITS'(r))) begin
        count[r] <= count_value;
      end
    end
  end

  // written bits of the rows REGISTERS on, for the row registers' next rows
  logic [ROWS_PER_BANK-1:0] written_after;

  assign written_after = {written[REGISTERS-1:0], written[ROWS_PER_BANK-1:REGISTERS]};

  for (genvar p = 0; p < REGISTERS; p++) begin : g_query
    assign query_written[p] = written[query_row[p]];
    assign query_written_after[p] = written_after[query_row[p]];
    assign query_count[p] = count[query_row[p]];
  end

  // tracking reads: the tag is given while the macro reads, the data follows in rd
  logic                aux_ra_valid;
  logic [PARITY_BITS-1:0] aux_ra_parity;
  logic [ROW_BITS-1:0] aux_ra_row;
  logic [1:0]          aux_ra_beat;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      aux_ra_valid <= 1'b0;
      track_valid <= 1'b0;
    end else begin
      aux_ra_valid <= aux;
      track_valid <= aux_ra_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    aux_ra_parity <= aux_parity;
    aux_ra_row <= aux_row;
    aux_ra_beat <= aux_beat;
    track_parity <= aux_ra_parity;
    track_data_row <= aux_ra_row;
    track_beat <= aux_ra_beat;
  end

  assign track_data = read_data;

  // Reads requested in the last cycle for each register's current row. The request keeps the
  // pipe busy for the next edge, so the lane clock runs to clear these bits.
  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < REGISTERS; p++) begin
      if (reset) begin
        track_requested[p] <= 4'h0;
      end else begin
        track_requested[p] <= (aux && (aux_parity == PARITY_BITS'(p)) && (candidate_row[p] == track_row[p])) ? aux_taken : 4'h0;
      end
    end
  end

  assign stage1_idle = queue_empty && !updates_pending;

  // lane clock runs while any register of the lane can change
  logic tracking_work;

  always_comb begin
    tracking_work = 1'b0;
    for (int p = 0; p < REGISTERS; p++) begin
      tracking_work = tracking_work || (pending[p] != 4'h0) || track_start[p] || (track_add[p] != 4'h0);
    end
  end

  // the gate also runs in reset, because every register behind it is reset synchronously
  assign lane_enable = reset || push || !queue_empty || pipe_busy || clear || tracking_work;

endmodule
