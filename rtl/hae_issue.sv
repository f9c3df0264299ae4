module hae_issue
  import hae_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic                 port_reset,
  input  logic                 tile_start,
  input  logic                 tile_open,
  input  logic [7:0]           tile_size,

  input  logic [63:0]          s_hlist_tdata,
  input  logic [7:0]           s_hlist_tkeep,
  input  logic                 s_hlist_tvalid,
  output logic                 s_hlist_tready,
  input  logic                 s_hlist_tlast,

  input  logic                 edge_write_valid [LANES],
  input  logic [6:0]           edge_write_address [LANES],
  input  logic [127:0]         edge_write_data [LANES],
  input  logic                 edge_write_next_valid [LANES],
  input  logic [6:0]           edge_write_next_address [LANES],
  output logic [ROW_BITS-1:0]  query_row [LANES][REGISTERS],
  input  logic                 query_written [LANES][REGISTERS],
  input  logic                 query_written_after [LANES][REGISTERS],
  input  logic [COUNT_BITS-1:0] query_count [LANES][REGISTERS],
  output logic                 track_start [LANES][REGISTERS],
  output logic [ROW_BITS-1:0]  track_row [LANES][REGISTERS],
  output logic [3:0]           track_present [LANES][REGISTERS],
  output logic [3:0]           track_locked [LANES][REGISTERS],
  output logic [3:0]           track_add [LANES][REGISTERS],
  output logic                 track_urgent [LANES][REGISTERS],
  input  logic [3:0]           track_requested [LANES][REGISTERS],
  input  logic                 track_valid [LANES],
  input  logic [PARITY_BITS-1:0] track_parity [LANES],
  input  logic [ROW_BITS-1:0]  track_data_row [LANES],
  input  logic [1:0]           track_beat [LANES],
  input  logic [127:0]         track_data [LANES],
  input  logic                 stage1_done,

  output logic                 issue_valid,
  output logic [ID_BITS-1:0]   issue_id,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic [LANES-1:0]     s2_stall,
  input  logic [LANES-1:0]     vertex_full_next,
  input  logic [3:0]           vertex_push_held [LANES],
  input  logic [3:0]           vertex_push_held_next [LANES],
  input  logic [LANES-1:0]     vertex_idle,
  input  logic [3:0]           vertex_slot_locks [LANES][SLOTS],
  input  logic [3:0]           vertex_slot_reads_held [LANES][SLOTS],
  output logic [511:0]         s2_bcast_row [SLOTS],
  output logic [3:0]           s2_bcast_zero [SLOTS],

  output logic                 stage2_done,
  output logic                 flag_id_range,
  output logic                 flag_degree,
  output logic                 flag_hlist_id
);

  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_INIT = 2'd1;
  localparam logic [1:0] SLOT_TRACK = 2'd2;

  // list stream buffer
  logic        list_port_new;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [72:0] list_port_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        list_head_valid;
  logic [72:0] list_head_data;
  logic        list_head_pop;
  logic        list_buffer_empty;
  logic        list_allow;

  hae_stream_buffer #(
    .WIDTH (73)
  ) u_list_buffer (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .in_valid   (s_hlist_tvalid),
    .in_data    ({s_hlist_tlast, s_hlist_tkeep, s_hlist_tdata}),
    .in_ready   (s_hlist_tready),
    .allow      (list_allow),
    .port_new   (list_port_new),
    .port_data  (list_port_data),
    .head_valid (list_head_valid),
    .head_data  (list_head_data),
    .head_pop   (list_head_pop),
    .empty      (list_buffer_empty)
  );

  // row registers, one pair per bank
  logic [1:0]          slot_state [SLOTS];
  logic [ROW_BITS-1:0] slot_row [SLOTS];
  logic [COUNT_BITS-1:0] slot_count [SLOTS];
  logic [3:0]          slot_present [SLOTS];
  logic [3:0]          slot_flight [SLOTS];
  logic [3:0]          flight_next [SLOTS];
  logic [3:0]          slot_fresh [SLOTS];
  logic [3:0]          slot_lock [SLOTS];
  logic [3:0]          lock_next [SLOTS];
  logic [3:0]          reads_held [SLOTS];
  logic [3:0]          reads_held_next [SLOTS];
  logic [1:0]          slot_state_next [SLOTS];
  logic [ROW_BITS-1:0] slot_row_next [SLOTS];
  logic [3:0]          capture [SLOTS];
  logic [3:0]          fill [SLOTS];
  logic [3:0]          capture_next [SLOTS];
  logic [3:0]          fill_next [SLOTS];
  logic [3:0]          capture_load [SLOTS];
  logic [3:0]          fill_load [SLOTS];
  logic                count_step [SLOTS];
  logic [3:0]          present_next [SLOTS];
  logic [3:0]          fresh_next [SLOTS];
  logic [3:0]          capture_taken [SLOTS];
  logic [3:0]          capture_blocked [SLOTS];
  logic [3:0]          zero_set [SLOTS];
  logic [3:0]          zero_clear [SLOTS];
  logic [COUNT_BITS-1:0] count_next [SLOTS];
  logic                slot_full [SLOTS];
  logic [SLOTS-1:0]    release_slot;
  logic                issue_load;
  logic [LANE_BITS-1:0] issue_load_lane;
  logic                step;
  logic [SLOT_BITS-1:0] current_slot;
  logic                current_done;

  // Beats of each row register that an incidence will still load into a vertex lane's operand
  // register after the next edge: the lanes' own locks, and every beat of the row of an
  // incidence in the issue register now or after this edge.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lock_next[s] = 4'h0;
      for (int l = 0; l < LANES; l++) begin
        lock_next[s] = lock_next[s] | vertex_slot_locks[l][s];
      end
      if ((issue_valid && (issue_slot == SLOT_BITS'(s))) || (issue_load && (current_slot == SLOT_BITS'(s)))) begin
        lock_next[s] = 4'hf;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_lock[s] <= 4'h0;
      end else begin
        slot_lock[s] <= lock_next[s];
      end
    end
  end

  // Beats of each row register that a tracking read must not be requested for yet, because
  // its data, four edges after the request, would land before a vertex lane loads the old
  // beat. The lanes give these beats for their queues, and for an incidence that the issue
  // register pushes in this cycle or in the next one. An incidence that a stall holds in the
  // issue register holds all four beats.
  logic [3:0] issue_held;
  logic [3:0] load_held;

  assign issue_held = step ? vertex_push_held[issue_id[LANE_BITS-1:0]] : 4'hf;
  assign load_held = (vertex_full_next == '0) ? vertex_push_held_next[issue_load_lane] : 4'hf;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      reads_held_next[s] = 4'h0;
      for (int l = 0; l < LANES; l++) begin
        reads_held_next[s] = reads_held_next[s] | vertex_slot_reads_held[l][s];
      end
      if (issue_valid && (issue_slot == SLOT_BITS'(s))) begin
        reads_held_next[s] = reads_held_next[s] | issue_held;
      end
      if (issue_load && (current_slot == SLOT_BITS'(s))) begin
        reads_held_next[s] = reads_held_next[s] | load_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        reads_held[s] <= 4'h0;
      end else begin
        reads_held[s] <= reads_held_next[s];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int BANK = s % LANES;
    localparam int PARITY = s / LANES;

    logic                tracking;
    logic [ROW_BITS-1:0] row_after;
    logic [ID_BITS:0]    id_after;
    logic [COUNT_BITS-1:0] count_start;
    logic                written;
    logic                written_ahead;
    logic                written_next;

    logic                moving;
    logic                move_now;

    assign tracking = slot_state[s] == SLOT_TRACK;

    // A list is released while bank reads of its row are still in flight, so the register moves
    // on only once every beat of the row is present.
    assign move_now = tracking && (release_slot[s] || moving) && (present_next[s] == 4'hf);

    always_ff @(posedge clk) begin
      if (reset || tile_start) begin
        moving <= 1'b0;
      end else begin
        moving <= tracking && (release_slot[s] || moving) && !move_now;
      end
    end
    // the row after the tile's last one gives an id beyond any tile size, never a wrapped row,
    // although the register's row itself wraps
    assign row_after = slot_row[s] + ROW_BITS'(REGISTERS);
    assign id_after = {(ROW_BITS + 1)'(slot_row[s]) + (ROW_BITS + 1)'(REGISTERS), LANE_BITS'(BANK)};

    always_comb begin
      slot_state_next[s] = slot_state[s];
      slot_row_next[s] = slot_row[s];
      if (reset || tile_start) begin
        slot_state_next[s] = SLOT_IDLE;
        slot_row_next[s] = ROW_BITS'(PARITY);
      end else begin
        case (slot_state[s])
          // Past row 28 the next row wraps to another register's row, which must not start a track,
          // so only the register's first row leaves the idle state.
          SLOT_IDLE: begin
            if (tile_open && (slot_row[s] == ROW_BITS'(PARITY))
                && (8'({slot_row[s], LANE_BITS'(BANK)}) < tile_size)) begin
              slot_state_next[s] = SLOT_INIT;
            end
          end
          SLOT_INIT: begin
            slot_state_next[s] = SLOT_TRACK;
          end
          default: begin
            if (move_now) begin
              slot_row_next[s] = row_after;
              slot_state_next[s] = (id_after < (ID_BITS + 1)'(tile_size)) ? SLOT_INIT : SLOT_IDLE;
            end
          end
        endcase
      end
    end

    // Stage-1 writes of this row and returned tracking reads are matched a cycle ahead,
    // from the lane's a2 stage and the tag of the read in the macro, so that the
    // 128-bit load enables come from registers.
    // A read can be sampled while its beat is still locked. Its data is refused when a write
    // that the lock kept out was made at or after the sampling edge, and the beat is read again.
    for (genvar k = 0; k < 4; k++) begin : g_beat
      assign capture_next[s][k] = (slot_state_next[s] != SLOT_IDLE) && edge_write_next_valid[BANK]
                               && (edge_write_next_address[BANK] == {slot_row_next[s], 2'(k)});
      assign fill_next[s][k] = (slot_state_next[s] == SLOT_TRACK) && track_valid[BANK]
                            && (track_parity[BANK] == PARITY_BITS'(PARITY)) && (track_data_row[BANK] == slot_row_next[s])
                            && (track_beat[BANK] == 2'(k)) && !present_next[s][k] && !capture_next[s][k]
                            && !capture_blocked[s][k] && !track_add[BANK][PARITY][k];
    end

    // separate copies for the 128-bit load enables and for the release logic
    always_ff @(posedge clk) begin
      if (reset) begin
        capture[s] <= 4'h0;
        fill[s] <= 4'h0;
        capture_load[s] <= 4'h0;
        fill_load[s] <= 4'h0;
      end else begin
        capture[s] <= capture_next[s];
        fill[s] <= fill_next[s];
        capture_load[s] <= capture_next[s];
        fill_load[s] <= fill_next[s];
      end
    end

    assign count_step[s] = capture[s][3];
    // the copy saturates at 256 as the lane's count does
    assign count_next[s] = (count_step[s] && !slot_count[s][COUNT_BITS-1]) ? slot_count[s] + COUNT_BITS'(1) : slot_count[s];
    assign count_start = query_count[BANK][PARITY][COUNT_BITS-1] ? query_count[BANK][PARITY]
                                                                  : query_count[BANK][PARITY] + COUNT_BITS'(count_step[s]);

    // The written bit of the next row is looked up in the cycle before init, so that its bank
    // reads can be requested in the init cycle. A row whose first entry reaches the edge lane
    // after the lookup has all its writes captured, because capture starts at the init edge
    // and a lane writes at least six edges after it takes an entry.
    assign written_next = tracking ? query_written_after[BANK][PARITY] : query_written[BANK][PARITY];

    always_ff @(posedge clk) begin
      written_ahead <= written_next;
    end

    assign written = written_ahead;

    // The register is handed to its next row beat by beat. A beat that a vertex lane will
    // still load keeps the old row: a write to it is not captured but read from the bank
    // later, and a beat of a row never written becomes +0.0 only once it is free.
    assign capture_taken[s] = capture[s] & ~slot_lock[s];
    assign capture_blocked[s] = capture[s] & slot_lock[s];

    always_comb begin
      if (slot_state[s] == SLOT_INIT) begin
        zero_set[s] = written ? 4'h0 : ~slot_lock[s] & ~capture[s];
        fresh_next[s] = written ? 4'h0 : slot_lock[s] & ~capture[s];
        present_next[s] = capture_taken[s] | zero_set[s];
        zero_clear[s] = capture_taken[s];
      end else if (tracking) begin
        zero_set[s] = slot_fresh[s] & ~slot_lock[s] & ~capture[s];
        fresh_next[s] = slot_fresh[s] & slot_lock[s] & ~capture[s];
        present_next[s] = slot_present[s] | capture_taken[s] | fill[s] | zero_set[s];
        zero_clear[s] = capture_taken[s] | fill[s];
      end else begin
        zero_set[s] = 4'h0;
        fresh_next[s] = 4'h0;
        present_next[s] = slot_present[s];
        zero_clear[s] = 4'h0;
      end
    end

    // A beat whose bank read has been requested lands four edges after the request, before any
    // incidence of a list released now can load it, unless a write kept out by the lock makes
    // the read data be refused; the beat is then read again.
    for (genvar k = 0; k < 4; k++) begin : g_flight
      assign flight_next[s][k] = (slot_state[s] != SLOT_IDLE) && !present_next[s][k] && !capture_blocked[s][k]
                              && (slot_flight[s][k] || (tracking && track_requested[BANK][PARITY][k]));
    end

    always_ff @(posedge clk) begin
      if (reset || tile_start || (slot_state_next[s] == SLOT_INIT)) begin
        slot_flight[s] <= 4'h0;
      end else begin
        slot_flight[s] <= flight_next[s];
      end
    end

    assign slot_full[s] = tracking && ((present_next[s] | flight_next[s]) == 4'hf);

    assign query_row[BANK][PARITY] = slot_row[s];
    assign track_row[BANK][PARITY] = slot_row[s];
    assign track_present[BANK][PARITY] = slot_present[s];
    assign track_locked[BANK][PARITY] = reads_held[s];

    always_ff @(posedge clk) begin
      slot_state[s] <= slot_state_next[s];
      slot_row[s] <= slot_row_next[s];
    end

    always_ff @(posedge clk) begin
      if (reset || tile_start) begin
        track_start[BANK][PARITY] <= 1'b0;
        track_add[BANK][PARITY] <= 4'h0;
      end else begin
        track_start[BANK][PARITY] <= (slot_state_next[s] == SLOT_INIT) && written_next;
        track_add[BANK][PARITY] <= (slot_state[s] != SLOT_IDLE) ? capture_blocked[s] : 4'h0;
      end
    end

    // count copy, beat flags and data
    always_ff @(posedge clk) begin
      slot_present[s] <= present_next[s];
      slot_fresh[s] <= fresh_next[s];
      s2_bcast_zero[s] <= (s2_bcast_zero[s] & ~zero_clear[s]) | zero_set[s];
      if (slot_state[s] == SLOT_INIT) begin
        slot_count[s] <= count_start;
      end else if (tracking) begin
        slot_count[s] <= count_next[s];
      end
    end

    // each 128-bit beat is held by a clock gate in place of a hold mux on every flop; the enable comes from
    // registers and the test enable is scan_en
    for (genvar k = 0; k < 4; k++) begin : g_data
      logic         beat_clk;
      logic [127:0] s2_bcast_row_q;

      hae_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      ((capture_load[s][k] && !slot_lock[s][k]) || fill_load[s][k]),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        s2_bcast_row_q <= (capture_load[s][k] && !slot_lock[s][k]) ? edge_write_data[BANK] : track_data[BANK];
      end

      assign s2_bcast_row[s][128*k +: 128] = s2_bcast_row_q;
    end


    assign release_slot[s] = tracking && current_done && (current_slot == SLOT_BITS'(s));
  end

  // list parser: current list with its id beat, a waiting id beat, and the next list's header
  logic                 current_valid;
  logic [ID_BITS-1:0]   current_id;
  logic [7:0]           current_degree;
  logic                 current_released;
  logic                 current_empty;
  logic                 next_valid;
  logic [ID_BITS-1:0]   next_id;
  logic [7:0]           next_degree;
  logic                 next_released;
  logic                 next_empty;
  logic                 unpack_valid;
  logic [63:0]          unpack_data;
  logic [7:0]           unpack_keep;
  logic                 unpack_last;
  logic                 waiting_valid;
  logic [63:0]          waiting_data;
  logic [7:0]           waiting_keep;
  logic                 waiting_last;
  logic                 waiting_for_next;
  logic                 expect_header;
  logic                 ids_to_next;
  logic [7:0]           headers_taken;

  // release test for the current list, the next list, the header at the buffer head and the
  // header at the port: the row register holds every beat after this edge, and the count
  // reaches the degree or stage 1 has finished. A count is one bit wider than a degree, so a
  // count above 255 differs from every degree.
  localparam int TEST_CURRENT = 0;
  localparam int TEST_NEXT = 1;
  localparam int TEST_HEAD = 2;
  localparam int TEST_PORT = 3;

  logic [ID_BITS-1:0] test_id [4];
  logic [7:0]         test_degree [4];
  logic               test_ready [4];
  logic               test_differs [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [SLOT_BITS-1:0] s;
      s = slot_of(test_id[t]);
      test_ready[t] = slot_full[s] && (slot_row[s] == test_id[t][ID_BITS-1:LANE_BITS])
                   && ((count_next[s] >= {1'b0, test_degree[t]}) || stage1_done);
      test_differs[t] = count_next[s] != {1'b0, test_degree[t]};
    end
  end

  logic                 current_release;
  logic                 next_release;
  logic                 head_release;
  logic                 current_released_next;
  logic                 next_released_next;

  assign test_id[TEST_CURRENT] = current_id;
  assign test_degree[TEST_CURRENT] = current_degree;
  assign test_id[TEST_NEXT] = next_id;
  assign test_degree[TEST_NEXT] = next_degree;

  assign current_slot = slot_of(current_id);
  assign current_release = current_valid && test_ready[TEST_CURRENT];
  assign next_release = next_valid && test_ready[TEST_NEXT];
  assign current_released_next = current_released || current_release;
  assign next_released_next = next_released || next_release;

  // issue step from the id beat: the issue register moves when no vertex queue is full, and
  // takes a new incidence only from a released list
  logic       issue_go;
  logic [2:0] select;
  logic [7:0] selected_id;
  logic       has_id;
  logic [7:0] keep_after;
  logic       unpack_done;
  logic       in_range;

  always_comb begin
    select = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (unpack_keep[i]) begin
        select = 3'(i);
      end
    end
  end

  assign step = !s2_stall[0];
  assign issue_go = step && current_released;
  assign selected_id = unpack_data[8*select +: 8];
  assign has_id = unpack_valid && (unpack_keep != 8'h00);
  assign keep_after = unpack_keep & ~(8'h01 << select);
  assign unpack_done = issue_go && unpack_valid && (keep_after == 8'h00);
  assign current_done = current_valid && ((unpack_done && unpack_last) || (current_empty && issue_go));
  assign in_range = selected_id < tile_size;

  // head of the list buffer
  logic       head_is_header;
  logic       head_is_ids;
  logic       current_after;
  logic       next_after;
  logic       header_to_current;
  logic       header_to_next;
  logic       head_last;
  logic [7:0] head_id;
  logic [7:0] head_degree;
  logic [7:0] head_header_keep;
  logic       head_header_ids;
  logic       head_empty;
  logic       waiting_free;

  assign head_last = list_head_data[72];
  assign head_id = list_head_data[7:0];
  assign head_degree = list_head_data[15:8];
  assign head_header_keep = {list_head_data[71:66], 2'b00};
  assign head_header_ids = head_header_keep != 8'h00;
  assign head_empty = head_last && !head_header_ids;
  assign head_is_header = list_head_valid && expect_header && (headers_taken < tile_size);
  assign head_is_ids = list_head_valid && !expect_header;
  assign current_after = (current_valid && !current_done) || (current_done && next_valid);
  assign next_after = next_valid && !current_done;
  assign header_to_current = head_is_header && !current_after;
  assign header_to_next = head_is_header && current_after && !next_after && (!head_header_ids || waiting_free);

  // id beats move in stream order: buffer head, waiting register, unpack register. The
  // unpack register only takes beats of the list that is current after this edge. The ids
  // of a header go with it, to the unpack register of a new current list or to the waiting
  // register of a new next list.
  logic unpack_free;
  logic waiting_to_unpack;
  logic head_to_unpack;
  logic head_to_waiting;
  logic header_to_unpack;
  logic header_to_waiting;
  logic ids_to_unpack;

  assign unpack_free = !unpack_valid || unpack_done;
  assign waiting_to_unpack = unpack_free && waiting_valid && (!waiting_for_next || current_done);
  assign waiting_free = !waiting_valid || waiting_to_unpack;
  assign head_to_unpack = unpack_free && !waiting_valid && head_is_ids && (!ids_to_next || current_done);
  assign head_to_waiting = head_is_ids && !head_to_unpack && waiting_free;
  assign header_to_unpack = header_to_current && head_header_ids;
  assign header_to_waiting = header_to_next && head_header_ids;
  assign ids_to_unpack = waiting_to_unpack || head_to_unpack || header_to_unpack;
  assign list_head_pop = header_to_current || header_to_next || head_to_unpack || head_to_waiting;

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      expect_header <= 1'b1;
      ids_to_next <= 1'b0;
      headers_taken <= 8'd0;
    end else begin
      if (header_to_current || header_to_next) begin
        expect_header <= head_last;
        ids_to_next <= header_to_next && !head_last;
        headers_taken <= headers_taken + 8'd1;
      end else begin
        if (head_to_unpack || head_to_waiting) begin
          expect_header <= head_last;
        end
        if (current_done) begin
          ids_to_next <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_hlist_id <= 1'b0;
    end else begin
      flag_hlist_id <= (header_to_current || header_to_next) && (head_id != headers_taken);
    end
  end

  // current and next list
  logic current_valid_next;
  logic current_released_after;

  assign test_id[TEST_HEAD] = headers_taken[ID_BITS-1:0];
  assign test_degree[TEST_HEAD] = head_degree;
  assign head_release = test_ready[TEST_HEAD];

  always_comb begin
    if (header_to_current) begin
      current_valid_next = 1'b1;
      current_released_after = head_release;
    end else if (current_done) begin
      current_valid_next = next_valid;
      current_released_after = next_released_next;
    end else begin
      current_valid_next = current_valid;
      current_released_after = current_released_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      current_valid <= 1'b0;
      current_released <= 1'b0;
      next_valid <= 1'b0;
      next_released <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      current_released <= current_released_after;
      if (header_to_next) begin
        next_valid <= 1'b1;
        next_released <= 1'b0;
      end else if (current_done) begin
        next_valid <= 1'b0;
        next_released <= 1'b0;
      end else begin
        next_released <= next_released_next && current_released_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_to_current) begin
      current_id <= headers_taken[ID_BITS-1:0];
      current_degree <= head_degree;
      current_empty <= head_empty;
    end else if (current_done) begin
      current_id <= next_id;
      current_degree <= next_degree;
      current_empty <= next_empty;
    end
    if (header_to_next) begin
      next_id <= headers_taken[ID_BITS-1:0];
      next_degree <= head_degree;
      next_empty <= head_empty;
    end
  end

  // unpack and waiting registers
  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      unpack_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (ids_to_unpack) begin
        unpack_valid <= 1'b1;
      end else if (unpack_done) begin
        unpack_valid <= 1'b0;
      end
      if (head_to_waiting || header_to_waiting) begin
        waiting_valid <= 1'b1;
      end else if (waiting_to_unpack) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_to_unpack) begin
      unpack_data <= waiting_data;
      unpack_keep <= waiting_keep;
      unpack_last <= waiting_last;
    end else if (head_to_unpack) begin
      unpack_data <= list_head_data[63:0];
      unpack_keep <= list_head_data[71:64];
      unpack_last <= head_last;
    end else if (header_to_unpack) begin
      unpack_data <= list_head_data[63:0];
      unpack_keep <= head_header_keep;
      unpack_last <= head_last;
    end else if (issue_go && unpack_valid) begin
      unpack_keep <= keep_after;
    end
  end

  always_ff @(posedge clk) begin
    if (head_to_waiting) begin
      waiting_data <= list_head_data[63:0];
      waiting_keep <= list_head_data[71:64];
      waiting_last <= head_last;
      waiting_for_next <= ids_to_next && !current_done;
    end else if (header_to_waiting) begin
      waiting_data <= list_head_data[63:0];
      waiting_keep <= head_header_keep;
      waiting_last <= head_last;
      waiting_for_next <= 1'b1;
    end else if (current_done) begin
      waiting_for_next <= 1'b0;
    end
  end

  // issue register
  assign issue_load = issue_go && has_id && in_range;
  assign issue_load_lane = selected_id[LANE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      issue_valid <= 1'b0;
    end else if (step) begin
      issue_valid <= issue_go && has_id && in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      issue_id <= selected_id[ID_BITS-1:0];
      issue_slot <= current_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_id_range <= 1'b0;
    end else begin
      flag_id_range <= issue_go && has_id && !in_range;
    end
  end

  // issue holds when a vertex queue will be full at the next edge
  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      s2_stall <= '0;
    end else begin
      s2_stall <= {LANES{vertex_full_next != '0}};
    end
  end

  // A register's bank reads take its lane's read port from stage 1 while its list is the
  // current one and waits, and from about eight incidences before its list is reached, which
  // covers four reads and the release a cycle ahead when both registers of a bank want them.
  // The next list's register always does, so lists of eight ids or more keep a lookahead.
  localparam int READ_LOOKAHEAD = 8;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [ID_BITS-1:0] ahead;
      ahead = ID_BITS'({slot_row[s], LANE_BITS'(s % LANES)}) - current_id;
      if (reset) begin
        track_urgent[s % LANES][s / LANES] <= 1'b0;
      end else begin
        track_urgent[s % LANES][s / LANES] <= current_valid
                                           && ((!current_released && (ahead == '0)
                                                && ((count_next[s] >= {1'b0, current_degree}) || stage1_done))
                                               || ((slot_state[s] == SLOT_TRACK) && (ahead != '0)
                                                   && ((ahead == ID_BITS'(1))
                                                       || ((ahead < ID_BITS'(READ_LOOKAHEAD))
                                                           && (current_degree < 8'(READ_LOOKAHEAD))
                                                           && (6'(ahead[2:0]) * 6'(current_degree[2:0])
                                                               < 6'(READ_LOOKAHEAD))))));
      end
    end
  end

  // oldest list not yet released
  logic [7:0] unreleased_list;
  logic [7:0] unreleased_list_next;
  logic [7:0] headers_taken_next;

  assign headers_taken_next = headers_taken + 8'(header_to_current || header_to_next);

  always_comb begin
    if (current_valid_next && !current_released_after) begin
      unreleased_list_next = header_to_current ? headers_taken : 8'(current_done ? next_id : current_id);
    end else if (header_to_next) begin
      unreleased_list_next = headers_taken;
    end else if (next_valid && !current_done && !(next_released_next && current_released_next)) begin
      unreleased_list_next = 8'(next_id);
    end else begin
      unreleased_list_next = headers_taken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      unreleased_list <= 8'd0;
    end else begin
      unreleased_list <= unreleased_list_next;
    end
  end

  // degree checks: at release, and for every stage-1 update of a released hyperedge
  logic current_mismatch;
  logic next_mismatch;
  logic head_mismatch;
  logic late_update;

  assign current_mismatch = current_release && !current_released && test_differs[TEST_CURRENT];
  assign next_mismatch = next_release && !next_released && (current_done || current_released_next)
                      && test_differs[TEST_NEXT];
  assign head_mismatch = header_to_current && head_release && test_differs[TEST_HEAD];

  always_comb begin
    late_update = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (edge_write_valid[l] && (edge_write_address[l][1:0] == 2'd3)
          && (8'({edge_write_address[l][6:2], LANE_BITS'(l)}) < unreleased_list)) begin
        late_update = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_degree <= 1'b0;
    end else begin
      flag_degree <= current_mismatch || next_mismatch || head_mismatch || late_update;
    end
  end

  // list port: after the header of the oldest unreleased list, one more beat is taken
  logic       port_has_header;
  logic [7:0] port_header_list;
  logic [1:0] port_after;
  logic       port_expect_header;
  logic [7:0] port_headers;
  logic [7:0] port_lists;
  logic       port_has_header_now;
  logic [7:0] port_header_list_now;
  logic [1:0] port_after_now;
  logic       port_expect_header_now;
  logic [7:0] port_headers_now;
  logic [7:0] port_lists_now;
  logic       port_block;
  logic       port_end;

  always_comb begin
    port_has_header_now = port_has_header;
    port_header_list_now = port_header_list;
    port_after_now = port_after;
    port_expect_header_now = port_expect_header;
    port_headers_now = port_headers;
    port_lists_now = port_lists;
    if (list_port_new) begin
      if (port_expect_header) begin
        port_has_header_now = 1'b1;
        port_header_list_now = port_headers;
        port_after_now = 2'd0;
        port_headers_now = port_headers + 8'd1;
      end else if (port_after != 2'd2) begin
        port_after_now = port_after + 2'd1;
      end
      port_expect_header_now = list_port_data[72];
      port_lists_now = port_lists + 8'(list_port_data[72]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      port_has_header <= 1'b0;
      port_header_list <= 8'd0;
      port_after <= 2'd0;
      port_expect_header <= 1'b1;
      port_headers <= 8'd0;
      port_lists <= 8'd0;
    end else begin
      port_has_header <= port_has_header_now;
      port_header_list <= port_header_list_now;
      port_after <= port_after_now;
      port_expect_header <= port_expect_header_now;
      port_headers <= port_headers_now;
      port_lists <= port_lists_now;
    end
  end

  // a header whose list can be released at once does not hold the port
  logic [7:0] port_release_bound;
  logic [7:0] released_bound;
  logic       port_new_header;
  logic       port_header_ready;
  logic       header_block;
  logic       list_block;

  assign released_bound = (port_release_bound > unreleased_list) ? port_release_bound : unreleased_list;
  assign port_new_header = list_port_new && port_expect_header;
  assign test_id[TEST_PORT] = port_headers[ID_BITS-1:0];
  assign test_degree[TEST_PORT] = list_port_data[15:8];
  assign port_header_ready = port_new_header && (released_bound >= port_headers) && test_ready[TEST_PORT];

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      port_release_bound <= 8'd0;
    end else if (port_header_ready) begin
      port_release_bound <= port_headers + 8'd1;
    end
  end

  assign header_block = !port_header_ready
                     && (((port_headers == released_bound) && s_hlist_tready) || (port_headers == released_bound + 8'd1));
  assign list_block = port_has_header
                   && (((port_header_list == released_bound) && ((port_after_now != 2'd0) || s_hlist_tready))
                       || (port_header_list == released_bound + 8'd1));
  assign port_block = port_new_header ? header_block : list_block;

  // beats of the last list are taken one at a time, as on the id stream
  assign port_end = (port_lists_now >= tile_size) || ((port_lists_now == tile_size - 8'd1) && s_hlist_tready);
  assign list_allow = tile_open && !port_block && !port_end;

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      stage2_done <= 1'b0;
    end else begin
      stage2_done <= tile_open && (headers_taken == tile_size) && !current_valid && !next_valid
                  && !unpack_valid && !waiting_valid && !issue_valid && list_buffer_empty && (vertex_idle == '1);
    end
  end

endmodule
