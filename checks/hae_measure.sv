// Measurement probe of the stage-2 pipeline, bound into the design for measurement runs only
// (scripts/measure_spread.sh); it checks nothing and is not one of the bench's files. With
// +measure it prints, for each tile, the use of each hyperedge bank's read port while both
// stages run, the cycles that stage 2 spends issuing, waiting for a release or stalled, and
// the wait of each incidence in its vertex queue.
module hae_measure
  import hae_pkg::*;
(
  input logic clk,
  input logic tile_start,
  input logic stage1_done,
  input logic stage2_done
);

  bit enabled;
  int tile;
  // per bank: update reads, reads of stores (unused), tracking reads, updates held, idle
  int used [LANES];
  int wasted [LANES];
  int tracked [LANES];
  int held [LANES];
  int idle [LANES];
  int idle_stall [LANES];
  int idle_norow [LANES];
  int overlap;
  int overlap_stall;
  int overlap_dispatch;
  // stage 2, from its first list to its end
  int s2_issue;
  int s2_wait_release;
  int s2_stall;
  int s2_no_list;
  int s2_cycles;
  // vertex-queue waits of pushed incidences, by cycles
  int wait_hist [8];
  // stage-1 last-beat writes during the overlap, by how many hyperedges they lie ahead of the current list
  int ahead_hist [5];
  int pushed_at [LANES][$];
  int cycle;
  bit stage2_started;

  initial enabled = $test$plusargs("measure");

  task automatic report();
    string line;
    if (!enabled || tile == 0)
      return;
    line = $sformatf("MEASURE tile %0d overlap_cycles %0d stage1_stall %0d dispatched %0d", tile, overlap, overlap_stall, overlap_dispatch);
    for (int l = 0; l < LANES; l++)
      line = {line, $sformatf(" | bank%0d used %0d wasted %0d tracking %0d held %0d idle %0d (store beats %0d, no dispatch %0d)",
                              l, used[l], wasted[l], tracked[l], held[l], idle[l], idle_stall[l], idle_norow[l])};
    $display("%s", line);
    $display("MEASURE tile %0d stage2 cycles %0d issue %0d wait_release %0d stall %0d no_list %0d",
             tile, s2_cycles, s2_issue, s2_wait_release, s2_stall, s2_no_list);
    $display("MEASURE tile %0d writes_ahead below_8 %0d 8_to_11 %0d 12_to_15 %0d 16_to_31 %0d from_32 %0d",
             tile, ahead_hist[0], ahead_hist[1], ahead_hist[2], ahead_hist[3], ahead_hist[4]);
    line = $sformatf("MEASURE tile %0d vertex_wait", tile);
    for (int i = 0; i < 8; i++)
      line = {line, $sformatf(" %0d:%0d", i, wait_hist[i])};
    $display("%s", line);
  endtask

  task automatic clear_counts();
    for (int l = 0; l < LANES; l++) begin
      used[l] = 0; idle_stall[l] = 0; idle_norow[l] = 0; wasted[l] = 0; tracked[l] = 0; held[l] = 0; idle[l] = 0;
      pushed_at[l].delete();
    end
    overlap = 0;
    overlap_stall = 0;
    overlap_dispatch = 0;
    s2_issue = 0; s2_wait_release = 0; s2_stall = 0; s2_no_list = 0; s2_cycles = 0;
    for (int i = 0; i < 8; i++)
      wait_hist[i] = 0;
    for (int i = 0; i < 5; i++)
      ahead_hist[i] = 0;
    stage2_started = 0;
  endtask

  final report();

  int trace_tile;
  initial if (!$value$plusargs("measure_trace=%d", trace_tile)) trace_tile = 0;

  // event trace of one tile: slot state changes, tracking reads, releases and issues
  always @(posedge clk) begin
    if (enabled && tile == trace_tile) begin
      for (int s = 0; s < SLOTS; s++)
        if (hexham_hae.u_issue.slot_state_next[s] == 2'd1 && hexham_hae.u_issue.slot_state[s] != 2'd1)
          $display("TRACE %0d slot %0d init row %0d", cycle, s, hexham_hae.u_issue.slot_row_next[s]);
      if (hexham_hae.u_issue.current_valid && hexham_hae.u_issue.current_release && !hexham_hae.u_issue.current_released)
        $display("TRACE %0d release list %0d", cycle, hexham_hae.u_issue.current_id);
      if (hexham_hae.u_issue.issue_load)
        $display("TRACE %0d issue list %0d vertex %0d done %0d", cycle, hexham_hae.u_issue.current_id,
                 hexham_hae.u_issue.selected_id, hexham_hae.u_issue.current_done);
      if (hexham_hae.g_edge[0].u_lane.aux)
        $display("TRACE %0d bank0 read parity %0d row %0d beat %0d urgent %0d", cycle,
                 hexham_hae.g_edge[0].u_lane.aux_parity, hexham_hae.g_edge[0].u_lane.candidate_row[hexham_hae.g_edge[0].u_lane.aux_parity],
                 hexham_hae.g_edge[0].u_lane.aux_beat, hexham_hae.g_edge[0].u_lane.urgent);
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (tile_start) begin
      report();
      clear_counts();
      tile++;
    end else if (tile != 0) begin
      if (!stage1_done && hexham_hae.u_issue.current_valid) begin
        overlap++;
        if (hexham_hae.s1_stall[0])
          overlap_stall++;
        if (hexham_hae.u_intake.dispatch_valid && !hexham_hae.s1_stall[0])
          overlap_dispatch++;
        for (int l = 0; l < LANES; l++) begin
          case (l)
            0: count_bank(0, hexham_hae.g_edge[0].u_lane.issue, hexham_hae.g_edge[0].u_lane.port_free,
                          hexham_hae.g_edge[0].u_lane.head_store, hexham_hae.g_edge[0].u_lane.aux,
                          hexham_hae.g_edge[0].u_lane.hold && hexham_hae.g_edge[0].u_lane.head_valid);
            1: count_bank(1, hexham_hae.g_edge[1].u_lane.issue, hexham_hae.g_edge[1].u_lane.port_free,
                          hexham_hae.g_edge[1].u_lane.head_store, hexham_hae.g_edge[1].u_lane.aux,
                          hexham_hae.g_edge[1].u_lane.hold && hexham_hae.g_edge[1].u_lane.head_valid);
            2: count_bank(2, hexham_hae.g_edge[2].u_lane.issue, hexham_hae.g_edge[2].u_lane.port_free,
                          hexham_hae.g_edge[2].u_lane.head_store, hexham_hae.g_edge[2].u_lane.aux,
                          hexham_hae.g_edge[2].u_lane.hold && hexham_hae.g_edge[2].u_lane.head_valid);
            default: count_bank(3, hexham_hae.g_edge[3].u_lane.issue, hexham_hae.g_edge[3].u_lane.port_free,
                          hexham_hae.g_edge[3].u_lane.head_store, hexham_hae.g_edge[3].u_lane.aux,
                          hexham_hae.g_edge[3].u_lane.hold && hexham_hae.g_edge[3].u_lane.head_valid);
          endcase
        end
      end
      if (!stage1_done && hexham_hae.u_issue.current_valid) begin
        note_write(0, hexham_hae.g_edge[0].u_lane.write_valid, hexham_hae.g_edge[0].u_lane.write_address);
        note_write(1, hexham_hae.g_edge[1].u_lane.write_valid, hexham_hae.g_edge[1].u_lane.write_address);
        note_write(2, hexham_hae.g_edge[2].u_lane.write_valid, hexham_hae.g_edge[2].u_lane.write_address);
        note_write(3, hexham_hae.g_edge[3].u_lane.write_valid, hexham_hae.g_edge[3].u_lane.write_address);
      end
      if (hexham_hae.u_issue.current_valid)
        stage2_started = 1;
      if (stage2_started && !stage2_done) begin
        s2_cycles++;
        if (hexham_hae.u_issue.s2_stall[0])
          s2_stall++;
        else if (hexham_hae.u_issue.issue_load)
          s2_issue++;
        else if (hexham_hae.u_issue.current_valid && !hexham_hae.u_issue.current_released)
          s2_wait_release++;
        else
          s2_no_list++;
      end
      note_vertex(0, hexham_hae.g_vertex[0].u_lane.push, hexham_hae.g_vertex[0].u_lane.head_valid,
                  hexham_hae.g_vertex[0].u_lane.beat);
      note_vertex(1, hexham_hae.g_vertex[1].u_lane.push, hexham_hae.g_vertex[1].u_lane.head_valid,
                  hexham_hae.g_vertex[1].u_lane.beat);
      note_vertex(2, hexham_hae.g_vertex[2].u_lane.push, hexham_hae.g_vertex[2].u_lane.head_valid,
                  hexham_hae.g_vertex[2].u_lane.beat);
      note_vertex(3, hexham_hae.g_vertex[3].u_lane.push, hexham_hae.g_vertex[3].u_lane.head_valid,
                  hexham_hae.g_vertex[3].u_lane.beat);
    end
  end

  task automatic count_bank(int l, logic issue, logic port_free, logic head_store, logic aux, logic hold);
    if (aux)
      tracked[l]++;
    if (issue && !port_free && !head_store)
      used[l]++;
    else if (issue && !port_free && head_store)
      wasted[l]++;
    else if (!aux) begin
      idle[l]++;
      if (issue)
        idle_stall[l]++;
      else if (!hexham_hae.u_intake.dispatch_valid)
        idle_norow[l]++;
    end
    if (hold)
      held[l]++;
  endtask

  task automatic note_write(int l, logic valid, logic [6:0] address);
    int ahead;
    if (valid && address[1:0] == 2'd3) begin
      ahead = int'({address[6:2], 2'(l)}) - int'(hexham_hae.u_issue.current_id);
      ahead_hist[ahead < 8 ? 0 : ahead < 12 ? 1 : ahead < 16 ? 2 : ahead < 32 ? 3 : 4]++;
    end
  endtask

  // an incidence starts when it issues beat 0 as the head; pushes and starts are in order
  task automatic note_vertex(int l, logic push, logic head_valid, logic [1:0] beat);
    int w;
    if (push)
      pushed_at[l].push_back(cycle);
    if (head_valid && beat == 2'd0 && pushed_at[l].size() > 0) begin
      w = cycle - pushed_at[l].pop_front();
      wait_hist[w > 7 ? 7 : w]++;
    end
  endtask

endmodule

bind hexham_hae hae_measure u_measure (
  .clk         (clk),
  .tile_start  (tile_start),
  .stage1_done (stage1_done),
  .stage2_done (stage2_done)
);
