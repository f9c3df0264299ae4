module hexham_hae
  import hae_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_phase,

  input  logic [255:0] s_vrow_tdata,
  input  logic         s_vrow_tvalid,
  output logic         s_vrow_tready,
  input  logic         s_vrow_tlast,

  input  logic [63:0]  s_vinc_tdata,
  input  logic [7:0]   s_vinc_tkeep,
  input  logic         s_vinc_tvalid,
  output logic         s_vinc_tready,
  input  logic         s_vinc_tlast,

  input  logic [63:0]  s_hlist_tdata,
  input  logic [7:0]   s_hlist_tkeep,
  input  logic         s_hlist_tvalid,
  output logic         s_hlist_tready,
  input  logic         s_hlist_tlast,

  output logic [255:0] m_vout_tdata,
  output logic         m_vout_tvalid,
  input  logic         m_vout_tready,
  output logic         m_vout_tlast,

  input  logic         s_axil_aresetn,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 16'h0000;

  // core reset: port register and one replica per unit
  localparam int RESET_CONTROL = 0;
  localparam int RESET_INTAKE = 1;
  localparam int RESET_ISSUE = 2;
  localparam int RESET_DRAIN = 3;
  localparam int RESET_REGS = 4;
  localparam int RESET_EDGE = 5;
  localparam int RESET_VERTEX = RESET_EDGE + LANES;
  localparam int RESET_REPLICAS = RESET_VERTEX + LANES;

  logic                      core_reset_early;
  logic [RESET_REPLICAS-1:0] core_reset;

  hae_reset #(
    .REPLICAS (RESET_REPLICAS)
  ) u_core_reset (
    .clk          (clk),
    .reset_n_port (rst_n),
    .reset_early  (core_reset_early),
    .reset        (core_reset)
  );

  // register clock, every second core edge
  logic lite_phase_port;
  logic lite_clk;

  always_ff @(posedge clk) begin
    lite_phase_port <= lite_phase;
  end

  hae_clock_gate u_lite_clock_gate (
    .clk         (clk),
    .enable      (lite_phase_port),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // registers and tile sequence
  logic       arm_valid;
  logic [7:0] arm_size;
  logic       arm_renew;
  logic       arm_take;
  logic       busy;
  logic       flag_id_range;
  logic       flag_degree;
  logic       flag_vrow_last;
  logic       flag_hlist_id;
  logic       flag_edge_overflow;
  logic       flag_vertex_overflow;
  logic       flag_round_overflow;
  logic       tile_start;
  logic       tile_open;
  logic [7:0] tile_size;
  logic       stage1_done;
  logic       stage2_done;
  logic       start_drain;
  logic       drain_done;

  hae_regs u_regs (
    .clk              (clk),
    .lite_clk         (lite_clk),
    .core_reset       (core_reset[RESET_REGS]),
    .core_reset_early (core_reset_early),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .arm_valid        (arm_valid),
    .arm_size         (arm_size),
    .arm_renew        (arm_renew),
    .arm_take         (arm_take),
    .busy             (busy),
    .flag_id_range    (flag_id_range),
    .flag_degree      (flag_degree),
    .flag_vrow_last   (flag_vrow_last),
    .flag_hlist_id    (flag_hlist_id),
    .flag_edge_overflow   (flag_edge_overflow),
    .flag_vertex_overflow (flag_vertex_overflow),
    .flag_round_overflow  (flag_round_overflow)
  );

  hae_tile_control u_tile_control (
    .clk         (clk),
    .reset       (core_reset[RESET_CONTROL]),
    .arm_valid   (arm_valid),
    .arm_size    (arm_size),
    .arm_renew   (arm_renew),
    .arm_take    (arm_take),
    .busy        (busy),
    .tile_start  (tile_start),
    .tile_open   (tile_open),
    .tile_size   (tile_size),
    .stage1_done (stage1_done),
    .stage2_done (stage2_done),
    .start_drain (start_drain),
    .drain_done  (drain_done)
  );

  // stage 1
  logic                 dispatch_valid;
  logic [ID_BITS-1:0]   dispatch_id;
  logic [POOL_BITS-1:0] dispatch_pointer;
  logic [LANES-1:0]     s1_stall;
  logic [LANES-1:0]     edge_full_next;
  logic [LANES-1:0]     edge_idle;
  logic [POOL_ROWS-1:0] edge_pool_references [LANES];
  logic [255:0]         s1_bcast_row [POOL_ROWS];
  logic                 intake_id_range;

  hae_intake u_intake (
    .clk                  (clk),
    .scan_en              (scan_en),
    .reset                (core_reset[RESET_INTAKE]),
    .port_reset           (core_reset_early),
    .tile_start           (tile_start),
    .tile_open            (tile_open),
    .tile_size            (tile_size),
    .s_vrow_tdata         (s_vrow_tdata),
    .s_vrow_tvalid        (s_vrow_tvalid),
    .s_vrow_tready        (s_vrow_tready),
    .s_vrow_tlast         (s_vrow_tlast),
    .s_vinc_tdata         (s_vinc_tdata),
    .s_vinc_tkeep         (s_vinc_tkeep),
    .s_vinc_tvalid        (s_vinc_tvalid),
    .s_vinc_tready        (s_vinc_tready),
    .s_vinc_tlast         (s_vinc_tlast),
    .dispatch_valid       (dispatch_valid),
    .dispatch_id          (dispatch_id),
    .dispatch_pointer     (dispatch_pointer),
    .s1_stall             (s1_stall),
    .lane_full_next       (edge_full_next),
    .lane_idle            (edge_idle),
    .lane_pool_references (edge_pool_references),
    .s1_bcast_row         (s1_bcast_row),
    .stage1_done          (stage1_done),
    .flag_id_range        (intake_id_range),
    .flag_vrow_last       (flag_vrow_last)
  );

  logic                edge_write_valid [LANES];
  logic [6:0]          edge_write_address [LANES];
  logic [127:0]        edge_write_data [LANES];
  logic                edge_write_next_valid [LANES];
  logic [6:0]          edge_write_next_address [LANES];
  logic [ROW_BITS-1:0] query_row [LANES][REGISTERS];
  logic                query_written [LANES][REGISTERS];
  logic                query_written_after [LANES][REGISTERS];
  logic [COUNT_BITS-1:0] query_count [LANES][REGISTERS];
  logic                track_start [LANES][REGISTERS];
  logic [ROW_BITS-1:0] track_row [LANES][REGISTERS];
  logic [3:0]          track_present [LANES][REGISTERS];
  logic [3:0]          track_locked [LANES][REGISTERS];
  logic [3:0]          track_add [LANES][REGISTERS];
  logic                track_urgent [LANES][REGISTERS];
  logic [3:0]          track_requested [LANES][REGISTERS];
  logic                track_valid [LANES];
  logic [PARITY_BITS-1:0] track_parity [LANES];
  logic [ROW_BITS-1:0] track_data_row [LANES];
  logic [1:0]          track_beat [LANES];
  logic [127:0]        track_data [LANES];
  logic [LANES-1:0]    edge_overflow;

  for (genvar l = 0; l < LANES; l++) begin : g_edge
    hae_edge_lane #(
      .LANE (l)
    ) u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .reset            (core_reset[RESET_EDGE + l]),
      .clear            (tile_start),
      .dispatch_valid   (dispatch_valid),
      .dispatch_id      (dispatch_id),
      .dispatch_pointer (dispatch_pointer),
      .s1_stall         (s1_stall[l]),
      .full_next        (edge_full_next[l]),
      .stage1_idle      (edge_idle[l]),
      .pool_references  (edge_pool_references[l]),
      .s1_bcast_row     (s1_bcast_row),
      .write_valid      (edge_write_valid[l]),
      .write_address    (edge_write_address[l]),
      .write_data       (edge_write_data[l]),
      .write_next_valid   (edge_write_next_valid[l]),
      .write_next_address (edge_write_next_address[l]),
      .query_row        (query_row[l]),
      .query_written    (query_written[l]),
      .query_written_after (query_written_after[l]),
      .query_count      (query_count[l]),
      .track_start      (track_start[l]),
      .track_row        (track_row[l]),
      .track_present    (track_present[l]),
      .track_locked     (track_locked[l]),
      .track_add        (track_add[l]),
      .track_urgent     (track_urgent[l]),
      .track_requested  (track_requested[l]),
      .track_valid      (track_valid[l]),
      .track_parity     (track_parity[l]),
      .track_data_row   (track_data_row[l]),
      .track_beat       (track_beat[l]),
      .track_data       (track_data[l]),
      .sum_overflow     (edge_overflow[l])
    );
  end

  assign flag_edge_overflow = edge_overflow != '0;

  // stage 2
  logic                 issue_valid;
  logic [ID_BITS-1:0]   issue_id;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [LANES-1:0]     s2_stall;
  logic [LANES-1:0]     vertex_full_next;
  logic [3:0]           vertex_push_held [LANES];
  logic [3:0]           vertex_push_held_next [LANES];
  logic [LANES-1:0]     vertex_idle;
  logic [3:0]           vertex_slot_locks [LANES][SLOTS];
  logic [3:0]           vertex_slot_reads_held [LANES][SLOTS];
  logic [511:0]         s2_bcast_row [SLOTS];
  logic [3:0]           s2_bcast_zero [SLOTS];
  logic                 issue_id_range;

  hae_issue u_issue (
    .clk                    (clk),
    .scan_en                (scan_en),
    .reset                  (core_reset[RESET_ISSUE]),
    .port_reset             (core_reset_early),
    .tile_start             (tile_start),
    .tile_open              (tile_open),
    .tile_size              (tile_size),
    .s_hlist_tdata          (s_hlist_tdata),
    .s_hlist_tkeep          (s_hlist_tkeep),
    .s_hlist_tvalid         (s_hlist_tvalid),
    .s_hlist_tready         (s_hlist_tready),
    .s_hlist_tlast          (s_hlist_tlast),
    .edge_write_valid       (edge_write_valid),
    .edge_write_address     (edge_write_address),
    .edge_write_data        (edge_write_data),
    .edge_write_next_valid  (edge_write_next_valid),
    .edge_write_next_address (edge_write_next_address),
    .query_row              (query_row),
    .query_written          (query_written),
    .query_written_after    (query_written_after),
    .query_count            (query_count),
    .track_start            (track_start),
    .track_row              (track_row),
    .track_present          (track_present),
    .track_locked           (track_locked),
    .track_add              (track_add),
    .track_urgent           (track_urgent),
    .track_requested        (track_requested),
    .track_valid            (track_valid),
    .track_parity           (track_parity),
    .track_data_row         (track_data_row),
    .track_beat             (track_beat),
    .track_data             (track_data),
    .stage1_done            (stage1_done),
    .issue_valid            (issue_valid),
    .issue_id               (issue_id),
    .issue_slot             (issue_slot),
    .s2_stall               (s2_stall),
    .vertex_full_next       (vertex_full_next),
    .vertex_push_held       (vertex_push_held),
    .vertex_push_held_next  (vertex_push_held_next),
    .vertex_idle            (vertex_idle),
    .vertex_slot_locks      (vertex_slot_locks),
    .vertex_slot_reads_held (vertex_slot_reads_held),
    .s2_bcast_row           (s2_bcast_row),
    .s2_bcast_zero          (s2_bcast_zero),
    .stage2_done            (stage2_done),
    .flag_id_range          (issue_id_range),
    .flag_degree            (flag_degree),
    .flag_hlist_id          (flag_hlist_id)
  );

  assign flag_id_range = intake_id_range || issue_id_range;

  logic                     drain_request [LANES];
  logic [ROW_BITS-1:0]      drain_row;
  logic [1:0]               drain_beat;
  logic [127:0]             drain_data [LANES];
  logic                     drain_data_valid [LANES];
  logic [ROWS_PER_BANK-1:0] row_written [LANES];
  logic [LANES-1:0]         vertex_overflow;

  for (genvar l = 0; l < LANES; l++) begin : g_vertex
    hae_vertex_lane #(
      .LANE (l)
    ) u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .reset            (core_reset[RESET_VERTEX + l]),
      .clear            (tile_start),
      .issue_valid      (issue_valid),
      .issue_id         (issue_id),
      .issue_slot       (issue_slot),
      .s2_stall         (s2_stall[l]),
      .full_next        (vertex_full_next[l]),
      .push_held        (vertex_push_held[l]),
      .push_held_next   (vertex_push_held_next[l]),
      .stage2_idle      (vertex_idle[l]),
      .slot_locks       (vertex_slot_locks[l]),
      .slot_reads_held  (vertex_slot_reads_held[l]),
      .s2_bcast_row     (s2_bcast_row),
      .s2_bcast_zero    (s2_bcast_zero),
      .drain_request    (drain_request[l]),
      .drain_row        (drain_row),
      .drain_beat       (drain_beat),
      .drain_data       (drain_data[l]),
      .drain_data_valid (drain_data_valid[l]),
      .row_written      (row_written[l]),
      .sum_overflow     (vertex_overflow[l])
    );
  end

  assign flag_vertex_overflow = vertex_overflow != '0;

  // result rows
  hae_drain u_drain (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (core_reset[RESET_DRAIN]),
    .reset_early      (core_reset_early),
    .start_drain      (start_drain),
    .tile_size        (tile_size),
    .drain_request    (drain_request),
    .drain_row        (drain_row),
    .drain_beat       (drain_beat),
    .drain_data       (drain_data),
    .drain_data_valid (drain_data_valid),
    .row_written      (row_written),
    .drain_done       (drain_done),
    .round_overflow   (flag_round_overflow),
    .m_vout_tdata     (m_vout_tdata),
    .m_vout_tvalid    (m_vout_tvalid),
    .m_vout_tready    (m_vout_tready),
    .m_vout_tlast     (m_vout_tlast)
  );

endmodule
