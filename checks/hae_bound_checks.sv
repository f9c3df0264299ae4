// A beat of a stage-2 row register that took a stage-1 write keeps its zero flag clear for as
// long as the register holds the same row. The row of a capture is the register's row in the
// cycle before the capturing edge, also in the init cycle.
module hae_zero_flag_check
  import hae_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [1:0]          slot_state [SLOTS],
  input  logic [ROW_BITS-1:0] slot_row [SLOTS],
  input  logic [3:0]          slot_lock [SLOTS],
  input  logic [3:0]          capture_load [SLOTS],
  input  logic [3:0]          s2_bcast_zero [SLOTS]
);

  localparam logic [1:0] SLOT_IDLE = 2'd0;

  // edges counted from the first, as the testbench counts its cycles
  int clock_edge = 0;

  logic [3:0]          captured [SLOTS];
  logic [ROW_BITS-1:0] captured_row [SLOTS][4];
  int                  captured_edge [SLOTS][4];

  always @(posedge clk) begin
    clock_edge++;

    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (!reset && (slot_state[s] != SLOT_IDLE) && captured[s][k] && (captured_row[s][k] == slot_row[s])
            && s2_bcast_zero[s][k]) begin
          $error("bound check zero_flag: row register %0d, beat %0d of row %0d has its zero flag after edge %0d, although a stage-1 write was captured into it at edge %0d",
                 s, k, slot_row[s], clock_edge - 1, captured_edge[s][k]);
        end
      end
    end

    // captures at this edge; a reported beat is cleared so that it is reported once
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (reset || (slot_state[s] == SLOT_IDLE)) begin
          captured[s][k] <= 1'b0;
        end else if (capture_load[s][k] && !slot_lock[s][k]) begin
          captured[s][k] <= 1'b1;
          captured_row[s][k] <= slot_row[s];
          captured_edge[s][k] <= clock_edge;
        end else if (captured[s][k] && s2_bcast_zero[s][k]) begin
          captured[s][k] <= 1'b0;
        end
      end
    end
  end

endmodule

// The lane's count of a row and the count copy of the row register that tracks it both step at
// the edge of the row's beat-3 write, so they are equal in every cycle of the track state.
module hae_count_copy_check
  import hae_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [COUNT_BITS-1:0] count [ROWS_PER_BANK],
  input  logic [1:0]          slot_state [SLOTS],
  input  logic [ROW_BITS-1:0] slot_row [SLOTS],
  input  logic [COUNT_BITS-1:0] slot_count [SLOTS]
);

  localparam logic [1:0] SLOT_TRACK = 2'd2;

  int clock_edge = 0;

  // a difference is reported at the edge at which it appears
  logic [REGISTERS-1:0] differs = '0;

  always @(posedge clk) begin
    clock_edge++;

    for (int parity = 0; parity < REGISTERS; parity++) begin
      int s;
      logic wrong;
      s = parity * LANES + LANE;
      wrong = !reset && (slot_state[s] == SLOT_TRACK) && (slot_count[s] != count[slot_row[s]]);
      if (wrong && !differs[parity]) begin
        $error("bound check count_copy: row register %0d holds count %0d for row %0d of edge lane %0d after edge %0d, and the lane counts %0d",
               s, slot_count[s], slot_row[s], LANE, clock_edge - 1, count[slot_row[s]]);
      end
      differs[parity] <= wrong;
    end
  end

endmodule

// Every stage-2 operand load reads a beat that holds the row of its own incidence's hyperedge.
// A list is released while reads of its row are still in flight, so a load that came before the
// read data landed, or after the register left the row, would read another row's beat.
module hae_operand_row_check
  import hae_pkg::*;
(
  input logic                 clk,
  input logic                 reset,
  input logic                 tile_start,
  input logic [1:0]           slot_state [SLOTS],
  input logic [ROW_BITS-1:0]  slot_row [SLOTS],
  input logic [3:0]           capture_load [SLOTS],
  input logic [3:0]           slot_lock [SLOTS],
  input logic [3:0]           fill_load [SLOTS],
  input logic [3:0]           zero_set [SLOTS],
  input logic                 step,
  input logic [ID_BITS-1:0]   current_id,
  input logic [LANES-1:0]     push,
  input logic [LANES-1:0]     pop,
  input logic [LANES-1:0]     head_valid,
  input logic [1:0]           beat [LANES],
  input logic [SLOT_BITS-1:0] head_slot [LANES]
);

  int clock_edge = 0;
  int loads = 0;
  int deep_pushes = 0;

  bit print_counts;

  initial print_counts = $test$plusargs("bound_counts");

  // row whose data each beat holds: a captured write, landed read data or a zero flag, each
  // taken for the row that the register tracks at that edge
  logic [ROW_BITS-1:0] held_row [SLOTS][4];
  logic                held [SLOTS][4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (reset || tile_start) begin
          held[s][k] <= 1'b0;
        end else if ((slot_state[s] != 2'd0)
                     && ((capture_load[s][k] && !slot_lock[s][k]) || fill_load[s][k] || zero_set[s][k])) begin
          held[s][k] <= 1'b1;
          held_row[s][k] <= slot_row[s];
        end
      end
    end
  end

  // hyperedge of the incidence in the issue register, and of each vertex queue's entries
  logic [ID_BITS-1:0] issue_hyperedge;
  logic [ID_BITS-1:0] queued [LANES][$];
  logic [ID_BITS-1:0] head_hyperedge [LANES];
  logic               ra_valid [LANES];
  logic               rm_valid [LANES];
  logic [SLOT_BITS-1:0] ra_slot [LANES];
  logic [SLOT_BITS-1:0] rm_slot [LANES];
  logic [1:0]         ra_beat [LANES];
  logic [1:0]         rm_beat [LANES];
  logic [ID_BITS-1:0] ra_hyperedge [LANES];
  logic [ID_BITS-1:0] rm_hyperedge [LANES];

  always @(posedge clk) begin
    clock_edge++;
    if (tile_start && print_counts)
      $display("bound check counts: %0d operand loads checked, %0d incidences pushed to the third or fourth place of a vertex queue",
               loads, deep_pushes);
    if (reset || tile_start) begin
      for (int l = 0; l < LANES; l++) begin
        queued[l].delete();
        ra_valid[l] <= 1'b0;
        rm_valid[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        // the operand register loads the beat that rm selects at this edge
        if (rm_valid[l]) begin
          loads++;
          assert (held[rm_slot[l]][rm_beat[l]]
                  && (held_row[rm_slot[l]][rm_beat[l]] == rm_hyperedge[l][ID_BITS-1:LANE_BITS]))
          else $error("bound check operand_row: vertex lane %0d loaded beat %0d of row register %0d for hyperedge %0d, which holds %s row %0d, after edge %0d",
                      l, rm_beat[l], rm_slot[l], rm_hyperedge[l],
                      held[rm_slot[l]][rm_beat[l]] ? "the data of" : "no data since the tile start, last of", held_row[rm_slot[l]][rm_beat[l]], clock_edge - 1);
        end
        head_hyperedge[l] = (queued[l].size() > 0) ? queued[l][0] : issue_hyperedge;
        rm_valid[l] <= ra_valid[l];
        rm_slot[l] <= ra_slot[l];
        rm_beat[l] <= ra_beat[l];
        rm_hyperedge[l] <= ra_hyperedge[l];
        ra_valid[l] <= head_valid[l];
        ra_slot[l] <= head_slot[l];
        ra_beat[l] <= beat[l];
        ra_hyperedge[l] <= head_hyperedge[l];
        if (push[l]) begin
          queued[l].push_back(issue_hyperedge);
          if (queued[l].size() > 2)
            deep_pushes++;
        end
        if (pop[l] && (queued[l].size() > 0))
          void'(queued[l].pop_front());
      end
    end
    if (step)
      issue_hyperedge <= current_id;
  end

endmodule

// A list may be released while bank reads of its row register are still in flight. An incidence
// that enters the issue register at edge N loads beat 0 into a vertex lane's operand register at
// edge N+3 at the earliest, so every beat of its row must be present after edge N+2. A register
// that has moved on to its next row had every beat present when it moved.
module hae_flight_check
  import hae_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 tile_start,
  input  logic                 issue_load,
  input  logic [SLOT_BITS-1:0] current_slot,
  input  logic [1:0]           slot_state [SLOTS],
  input  logic [ROW_BITS-1:0]  slot_row [SLOTS],
  input  logic [3:0]           slot_present [SLOTS]
);

  localparam logic [1:0] SLOT_TRACK = 2'd2;

  int clock_edge = 0;

  // incidences entering the issue register at the last three edges, newest first
  logic                 loaded [3];
  logic [SLOT_BITS-1:0] loaded_slot [3];
  logic [ROW_BITS-1:0]  loaded_row [3];
  int                   loaded_edge [3];

  always @(posedge clk) begin
    clock_edge++;

    if (!reset && !tile_start && loaded[2] && (slot_row[loaded_slot[2]] == loaded_row[2])
        && (slot_present[loaded_slot[2]] != 4'hf)) begin
      $error("bound check flight: row register %0d lacks beats %b of row %0d after edge %0d, and an incidence of that row entered the issue register at edge %0d",
             loaded_slot[2], ~slot_present[loaded_slot[2]], loaded_row[2], clock_edge - 1, loaded_edge[2]);
    end

    for (int i = 2; i > 0; i--) begin
      loaded[i] <= loaded[i - 1];
      loaded_slot[i] <= loaded_slot[i - 1];
      loaded_row[i] <= loaded_row[i - 1];
      loaded_edge[i] <= loaded_edge[i - 1];
    end
    loaded[0] <= !reset && !tile_start && issue_load && (slot_state[current_slot] == SLOT_TRACK);
    loaded_slot[0] <= current_slot;
    loaded_row[0] <= slot_row[current_slot];
    loaded_edge[0] <= clock_edge;

    if (reset || tile_start) begin
      for (int i = 1; i < 3; i++) begin
        loaded[i] <= 1'b0;
      end
    end
  end

endmodule

// The stage-2 row pool has 12 registers under a 4-bit slot index, and the register field of a slot
// (row modulo 3) never reaches 3. No slot index of 12 or more is formed, in the issue register, at a
// vertex queue head or in an edge lane's choice of register for a tracking read.
module hae_slot_index_check
  import hae_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   issue_valid,
  input  logic [SLOT_BITS-1:0]   issue_slot,
  input  logic                   current_valid,
  input  logic [SLOT_BITS-1:0]   current_slot,
  input  logic [LANES-1:0]       head_valid,
  input  logic [SLOT_BITS-1:0]   head_slot [LANES],
  input  logic [LANES-1:0]       aux,
  input  logic [PARITY_BITS-1:0] aux_parity [LANES]
);

  int clock_edge = 0;

  always @(posedge clk) begin
    clock_edge++;
    if (!reset) begin
      if (issue_valid && (issue_slot >= SLOT_BITS'(SLOTS))) begin
        $error("bound check slot_index: the issue register holds slot %0d after edge %0d", issue_slot, clock_edge - 1);
      end
      if (current_valid && (current_slot >= SLOT_BITS'(SLOTS))) begin
        $error("bound check slot_index: the current list maps to slot %0d after edge %0d", current_slot, clock_edge - 1);
      end
      for (int l = 0; l < LANES; l++) begin
        if (head_valid[l] && (head_slot[l] >= SLOT_BITS'(SLOTS))) begin
          $error("bound check slot_index: vertex lane %0d has slot %0d at its queue head after edge %0d",
                 l, head_slot[l], clock_edge - 1);
        end
        if (aux[l] && (aux_parity[l] >= PARITY_BITS'(REGISTERS))) begin
          $error("bound check slot_index: edge lane %0d chose row register %0d for a tracking read after edge %0d",
                 l, aux_parity[l], clock_edge - 1);
        end
      end
    end
  end

endmodule

// A row register that is not idle holds a row of its own, row modulo 3 equal to its register.
// Past the tile's last row the register's row wraps to another register's row, and it must then
// stay idle.
module hae_own_row_check
  import hae_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [1:0]          slot_state [SLOTS],
  input  logic [ROW_BITS-1:0] slot_row [SLOTS]
);

  localparam logic [1:0] SLOT_IDLE = 2'd0;

  int clock_edge = 0;
  logic [SLOTS-1:0] reported = '0;

  always @(posedge clk) begin
    clock_edge++;
    for (int s = 0; s < SLOTS; s++) begin
      if (!reset && (slot_state[s] != SLOT_IDLE) && ((slot_row[s] % REGISTERS) != (s / LANES))) begin
        if (!reported[s]) begin
          $error("bound check own_row: row register %0d tracks row %0d, a row of register %0d, after edge %0d",
                 s, slot_row[s], slot_row[s] % REGISTERS, clock_edge - 1);
        end
        reported[s] <= 1'b1;
      end else begin
        reported[s] <= 1'b0;
      end
    end
  end

endmodule

// The checks bound into hae_issue and hae_edge_lane bind into modules that a flat netlist does not
// have. The lane's check reaches the issue unit's row registers through the top, and the operand check
// watches the issue unit and all four vertex lanes from the top.
bind hae_issue hae_zero_flag_check u_zero_flag_check (
  .clk           (clk),
  .reset         (reset),
  .slot_state    (slot_state),
  .slot_row      (slot_row),
  .slot_lock     (slot_lock),
  .capture_load  (capture_load),
  .s2_bcast_zero (s2_bcast_zero)
);

bind hae_issue hae_flight_check u_flight_check (
  .clk          (clk),
  .reset        (reset),
  .tile_start   (tile_start),
  .issue_load   (issue_load),
  .current_slot (current_slot),
  .slot_state   (slot_state),
  .slot_row     (slot_row),
  .slot_present (slot_present)
);

bind hae_edge_lane hae_count_copy_check #(
  .LANE (LANE)
) u_count_copy_check (
  .clk        (clk),
  .reset      (reset),
  .count      (count),
  .slot_state (hexham_hae.u_issue.slot_state),
  .slot_row   (hexham_hae.u_issue.slot_row),
  .slot_count (hexham_hae.u_issue.slot_count)
);

bind hexham_hae hae_operand_row_check u_operand_row_check (
  .clk          (clk),
  .reset        (u_issue.reset),
  .tile_start   (tile_start),
  .slot_state   (u_issue.slot_state),
  .slot_row     (u_issue.slot_row),
  .capture_load (u_issue.capture_load),
  .slot_lock    (u_issue.slot_lock),
  .fill_load    (u_issue.fill_load),
  .zero_set     (u_issue.zero_set),
  .step         (u_issue.step),
  .current_id   (u_issue.current_id),
  .push         ({g_vertex[3].u_lane.push, g_vertex[2].u_lane.push, g_vertex[1].u_lane.push, g_vertex[0].u_lane.push}),
  .pop          ({g_vertex[3].u_lane.pop, g_vertex[2].u_lane.pop, g_vertex[1].u_lane.pop, g_vertex[0].u_lane.pop}),
  .head_valid   ({g_vertex[3].u_lane.head_valid, g_vertex[2].u_lane.head_valid, g_vertex[1].u_lane.head_valid,
                  g_vertex[0].u_lane.head_valid}),
  .beat         ('{g_vertex[0].u_lane.beat, g_vertex[1].u_lane.beat, g_vertex[2].u_lane.beat, g_vertex[3].u_lane.beat}),
  .head_slot    ('{g_vertex[0].u_lane.head_slot, g_vertex[1].u_lane.head_slot, g_vertex[2].u_lane.head_slot,
                   g_vertex[3].u_lane.head_slot})
);

bind hexham_hae hae_slot_index_check u_slot_index_check (
  .clk           (clk),
  .reset         (u_issue.reset),
  .issue_valid   (issue_valid),
  .issue_slot    (issue_slot),
  .current_valid (u_issue.current_valid),
  .current_slot  (u_issue.current_slot),
  .head_valid    ({g_vertex[3].u_lane.head_valid, g_vertex[2].u_lane.head_valid, g_vertex[1].u_lane.head_valid,
                   g_vertex[0].u_lane.head_valid}),
  .head_slot     ('{g_vertex[0].u_lane.head_slot, g_vertex[1].u_lane.head_slot, g_vertex[2].u_lane.head_slot,
                    g_vertex[3].u_lane.head_slot}),
  .aux           ({g_edge[3].u_lane.aux, g_edge[2].u_lane.aux, g_edge[1].u_lane.aux, g_edge[0].u_lane.aux}),
  .aux_parity    ('{g_edge[0].u_lane.aux_parity, g_edge[1].u_lane.aux_parity, g_edge[2].u_lane.aux_parity,
                    g_edge[3].u_lane.aux_parity})
);

bind hae_issue hae_own_row_check u_own_row_check (
  .clk        (clk),
  .reset      (reset),
  .slot_state (slot_state),
  .slot_row   (slot_row)
);
