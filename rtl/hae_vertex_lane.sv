module hae_vertex_lane
  import hae_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic                 clear,

  input  logic                 issue_valid,
  input  logic [ID_BITS-1:0]   issue_id,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic                 s2_stall,
  output logic                 full_next,
  output logic [3:0]           push_held,
  output logic [3:0]           push_held_next,
  output logic                 stage2_idle,
  output logic [3:0]           slot_locks [SLOTS],
  output logic [3:0]           slot_reads_held [SLOTS],
  input  logic [511:0]         s2_bcast_row [SLOTS],
  input  logic [3:0]           s2_bcast_zero [SLOTS],

  input  logic                 drain_request,
  input  logic [ROW_BITS-1:0]  drain_row,
  input  logic [1:0]           drain_beat,
  output logic [127:0]         drain_data,
  output logic                 drain_data_valid,
  output logic [ROWS_PER_BANK-1:0] row_written,
  output logic                 sum_overflow
);

  localparam int ENTRY_BITS = 1 + ROW_BITS + SLOT_BITS;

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
  logic [QUEUE_DEPTH-1:0] entry_head;
  logic [QUEUE_DEPTH-1:0] entry_second;
  logic [ENTRY_BITS-1:0]  entries [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]    head_row;
  logic [SLOT_BITS-1:0]   head_slot;
  logic                   head_store;
  logic [ROW_BITS-1:0]    push_row;
  logic                   push_store;
  logic                   empty_next;
  logic                   single_next;

  // the first update of a row in the tile stores; the written bit is set as it enters the queue
  assign push = issue_valid && !s2_stall && (issue_id[LANE_BITS-1:0] == LANE_BITS'(LANE));
  assign push_row = issue_id[ID_BITS-1:LANE_BITS];
  assign push_store = !row_written[push_row];

  hae_lane_queue #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_queue (
    .clk         (lane_clk),
    .reset       (reset),
    .push        (push),
    .push_entry  ({push_store, push_row, issue_slot}),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .stored_head (stored_head),
    .empty       (queue_empty),
    .full_next   (full_next),
    .empty_next  (empty_next),
    .single_next (single_next),
    .entry_valid (entry_valid),
    .entry_head  (entry_head),
    .entry_second (entry_second),
    .entries     (entries)
  );

  assign head_store = head_entry[ENTRY_BITS-1];
  assign head_row = head_entry[ENTRY_BITS-2:SLOT_BITS];
  assign head_slot = head_entry[SLOT_BITS-1:0];

  // beat issue
  logic [1:0] beat;

  assign pop = beat == 2'd3;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      beat <= 2'd0;
    end else if (head_valid) begin
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (clear) begin
      row_written <= '0;
    end else if (push) begin
      row_written[push_row] <= 1'b1;
    end
  end

  // read-modify-write pipeline and bank
  logic         pipe_busy;
  logic         updates_pending;
  logic [127:0] operand;
  logic [127:0] read_data;

  hae_rmw_pipe u_pipe (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .reset           (reset),
    .beat_valid      (head_valid),
    .beat_store      (head_store),
    .beat_read       (queue_empty || !stored_head[ENTRY_BITS-1]),
    .beat_address    ({head_row, beat}),
    .aux_read        (1'b0),
    .aux_address     (7'h00),
    .direct_read     (drain_request),
    .direct_address  ({drain_row, drain_beat}),
    .operand         (operand),
    .read_data       (read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_valid     (),
    .write_address   (),
    .write_data      (),
    .write_next_valid   (),
    .write_next_address (),
    /* verilator lint_on PINCONNECTEMPTY */
    .updates_pending (updates_pending),
    .busy            (pipe_busy),
    .sum_overflow    (sum_overflow)
  );

  // operand from the stage-2 row pool, two edges after the read address
  logic [SLOT_BITS-1:0] operand_ra_slot;
  logic [1:0]           operand_ra_beat;
  logic [SLOT_BITS-1:0] operand_rm_slot;
  logic [1:0]           operand_rm_beat;
  logic [511:0]         operand_row;
  logic [3:0]           operand_zero;

  always_ff @(posedge lane_clk) begin
    operand_ra_slot <= head_slot;
    operand_ra_beat <= beat;
    operand_rm_slot <= operand_ra_slot;
    operand_rm_beat <= operand_ra_beat;
  end

  // The pool has 12 row registers under a 4-bit slot index, so the read selects the bank first and then
  // the register, and an index of 12 or more, which is never formed, reads zero in place of an x.
  logic [511:0] bank_row [REGISTERS][LANES];
  logic [3:0]   bank_zero [REGISTERS][LANES];

  always_comb begin
    for (int p = 0; p < REGISTERS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_row[p][l] = s2_bcast_row[p * LANES + l];
        bank_zero[p][l] = s2_bcast_zero[p * LANES + l];
      end
    end
    operand_row = '0;
    operand_zero = 4'h0;
    for (int p = 0; p < REGISTERS; p++) begin
      if (operand_rm_slot[SLOT_BITS-1:LANE_BITS] == PARITY_BITS'(p)) begin
        operand_row = bank_row[p][operand_rm_slot[LANE_BITS-1:0]];
        operand_zero = bank_zero[p][operand_rm_slot[LANE_BITS-1:0]];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    operand <= operand_zero[operand_rm_beat] ? 128'h0 : operand_row[128*operand_rm_beat +: 128];
  end

  // Beats of the row registers that this lane will still load into its operand register.
  // The lock is registered here and again in the issue unit, so a bit that is clear in the
  // issue unit after edge t means that no incidence of this lane loads that beat after
  // edge t+1. The head loads beat k two edges after its read address, later entries all
  // four beats.
  logic [3:0] locks_next [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      locks_next[s] = 4'h0;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i] && !entry_head[i]) begin
        locks_next[entries[i][SLOT_BITS-1:0]] = 4'hf;
      end
    end
    if (push && !queue_empty) begin
      locks_next[issue_slot] = 4'hf;
    end
    if (head_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (2'(k) > beat) begin
          locks_next[head_slot][k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_locks[s] <= 4'h0;
      end else begin
        slot_locks[s] <= locks_next[s];
      end
    end
  end

  // Beats whose tracking read for a new row must wait: a read sampled two edges after it is
  // requested lands in the row register four edges after the request, and the request sees
  // this lock two edges after it is computed here, so a beat is held while this lane would
  // load it into its operand register more than six edges from now. The head never is. The
  // entry behind it loads beat k at 7 + k - (head beat), every later entry after 7 edges.
  logic [3:0] held_next [SLOTS];
  logic [3:0] from_beat;
  logic       second_valid;

  assign from_beat = 4'hf << beat;
  assign second_valid = (entry_valid & entry_second) != '0;

  // The same for an incidence that the issue register pushes in this cycle or in the next,
  // as seen by the issue unit one edge later: an entry that starts d cycles after its push
  // loads beat k at 3 + d + k edges after the push.
  always_comb begin
    if (queue_empty) begin
      push_held = 4'b1000;
    end else if (!second_valid && (beat == 2'd3)) begin
      push_held = 4'b1100;
    end else if (!second_valid && (beat == 2'd2)) begin
      push_held = 4'b1110;
    end else begin
      push_held = 4'hf;
    end
    if (empty_next) begin
      push_held_next = 4'b1100;
    end else if (single_next && head_valid && (beat == 2'd2)) begin
      push_held_next = 4'b1110;
    end else begin
      push_held_next = 4'hf;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      held_next[s] = 4'h0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (entry_valid[i] && (entries[i][SLOT_BITS-1:0] == SLOT_BITS'(s))) begin
          if (entry_second[i]) begin
            held_next[s] = held_next[s] | from_beat;
          end
          if (!entry_head[i] && !entry_second[i]) begin
            held_next[s] = 4'hf;
          end
        end
      end
      if (push && !queue_empty && (issue_slot == SLOT_BITS'(s))) begin
        held_next[s] = held_next[s] | (second_valid ? 4'hf : from_beat);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_reads_held[s] <= 4'h0;
      end else begin
        slot_reads_held[s] <= held_next[s];
      end
    end
  end

  // drain reads go straight to the macro and return through rd
  logic drain_read_sampled;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      drain_read_sampled <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      drain_read_sampled <= drain_request;
      drain_data_valid <= drain_read_sampled;
    end
  end

  assign drain_data = read_data;

  assign stage2_idle = queue_empty && !updates_pending;

  // the gate also runs in reset, because every register behind it is reset synchronously
  assign lane_enable = reset || push || !queue_empty || pipe_busy || clear
                    || drain_request || drain_read_sampled || drain_data_valid;

endmodule
