module hae_intake
  import hae_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic                 port_reset,
  input  logic                 tile_start,
  input  logic                 tile_open,
  input  logic [7:0]           tile_size,

  input  logic [255:0]         s_vrow_tdata,
  input  logic                 s_vrow_tvalid,
  output logic                 s_vrow_tready,
  input  logic                 s_vrow_tlast,

  input  logic [63:0]          s_vinc_tdata,
  input  logic [7:0]           s_vinc_tkeep,
  input  logic                 s_vinc_tvalid,
  output logic                 s_vinc_tready,
  input  logic                 s_vinc_tlast,

  output logic                 dispatch_valid,
  output logic [ID_BITS-1:0]   dispatch_id,
  output logic [POOL_BITS-1:0] dispatch_pointer,
  output logic [LANES-1:0]     s1_stall,
  input  logic [LANES-1:0]     lane_full_next,
  input  logic [LANES-1:0]     lane_idle,
  input  logic [POOL_ROWS-1:0] lane_pool_references [LANES],
  output logic [255:0]         s1_bcast_row [POOL_ROWS],

  output logic                 stage1_done,
  output logic                 flag_id_range,
  output logic                 flag_vrow_last
);

  // vertex row port register
  logic         row_port_valid;
  logic [255:0] row_port_data;
  logic         row_port_last;
  logic [7:0]   rows_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_port_valid <= 1'b0;
    end else begin
      row_port_valid <= s_vrow_tvalid && s_vrow_tready;
    end
  end

  always_ff @(posedge clk) begin
    row_port_data <= s_vrow_tdata;
    row_port_last <= s_vrow_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      rows_taken <= 8'd0;
    end else if (s_vrow_tvalid && s_vrow_tready) begin
      rows_taken <= rows_taken + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_vrow_last <= 1'b0;
    end else begin
      flag_vrow_last <= row_port_valid && ((rows_taken == tile_size) != row_port_last);
    end
  end

  // stage-1 row pool, a ring in vertex order
  localparam logic [POOL_BITS-1:0] POOL_LAST = POOL_BITS'(POOL_ROWS - 1);

  logic [POOL_ROWS-1:0] write_select;
  logic [POOL_BITS-1:0] packet_index;
  logic [POOL_BITS-1:0] free_index;
  logic [POOL_BITS:0]   occupied;
  logic [POOL_BITS:0]   dispatched;
  logic [POOL_ROWS-1:0] referenced;
  logic                 free_referenced;
  logic                 free_now;
  logic                 packet_end;

  always_comb begin
    referenced = '0;
    for (int l = 0; l < LANES; l++) begin
      referenced = referenced | lane_pool_references[l];
    end
    if (dispatch_valid) begin
      referenced[dispatch_pointer] = 1'b1;
    end
  end

  always_comb begin
    free_referenced = 1'b0;
    for (int i = 0; i < POOL_ROWS; i++) begin
      if (free_index == POOL_BITS'(i)) begin
        free_referenced = referenced[i];
      end
    end
  end

  assign free_now = (dispatched != '0) && !free_referenced;

  // One-hot write select, so that each row's enable is a single gate of two registers. Each 256-bit row is
  // held by a clock gate in place of a hold mux on every flop; its test enable is scan_en.
  for (genvar i = 0; i < POOL_ROWS; i++) begin : g_row
    logic         row_clk;
    logic [255:0] s1_bcast_row_q;

    hae_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_port_valid && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      s1_bcast_row_q <= row_port_data;
    end

    assign s1_bcast_row[i] = s1_bcast_row_q;
  end

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      write_select <= POOL_ROWS'(1);
      packet_index <= '0;
      free_index <= '0;
      occupied <= '0;
      dispatched <= '0;
    end else begin
      if (row_port_valid) begin
        write_select <= {write_select[POOL_ROWS-2:0], write_select[POOL_ROWS-1]};
      end
      if (packet_end) begin
        packet_index <= (packet_index == POOL_LAST) ? '0 : packet_index + 1'b1;
      end
      if (free_now) begin
        free_index <= (free_index == POOL_LAST) ? '0 : free_index + 1'b1;
      end
      occupied <= occupied + (POOL_BITS + 1)'(row_port_valid) - (POOL_BITS + 1)'(free_now);
      dispatched <= dispatched + (POOL_BITS + 1)'(packet_end) - (POOL_BITS + 1)'(free_now);
    end
  end

  // a row may be taken when a pool entry is certain to be free two edges later
  logic [POOL_BITS+1:0] pool_demand;
  logic [8:0]           rows_demand;

  assign pool_demand = (POOL_BITS + 2)'(occupied) + (POOL_BITS + 2)'(row_port_valid)
                     + (POOL_BITS + 2)'(s_vrow_tready) - (POOL_BITS + 2)'(free_now);
  assign rows_demand = {1'b0, rows_taken} + 9'(s_vrow_tready);

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      s_vrow_tready <= 1'b0;
    end else begin
      s_vrow_tready <= tile_open && (rows_demand < {1'b0, tile_size})
                    && (pool_demand <= (POOL_BITS + 2)'(POOL_ROWS - 1));
    end
  end

  // id stream buffer
  logic        id_port_new;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [72:0] id_port_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        id_head_valid;
  logic [72:0] id_head_data;
  logic        id_head_pop;
  logic        id_buffer_empty;
  logic        id_allow;
  logic [7:0]  packets_taken;
  logic [7:0]  packets_seen;

  hae_stream_buffer #(
    .WIDTH (73)
  ) u_id_buffer (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .in_valid   (s_vinc_tvalid),
    .in_data    ({s_vinc_tlast, s_vinc_tkeep, s_vinc_tdata}),
    .in_ready   (s_vinc_tready),
    .allow      (id_allow),
    .port_new   (id_port_new),
    .port_data  (id_port_data),
    .head_valid (id_head_valid),
    .head_data  (id_head_data),
    .head_pop   (id_head_pop),
    .empty      (id_buffer_empty)
  );

  // Beats of the last packet are taken one at a time, because tready for the next beat is
  // decided before the tlast of this one is seen.
  assign packets_seen = packets_taken + 8'(id_port_new && id_port_data[72]);
  assign id_allow = tile_open && (packets_seen < tile_size)
                 && !((packets_seen == tile_size - 8'd1) && s_vinc_tready);

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      packets_taken <= 8'd0;
    end else begin
      packets_taken <= packets_seen;
    end
  end

  // unpack register
  logic        unpack_valid;
  logic [63:0] unpack_data;
  logic [7:0]  unpack_keep;
  logic        unpack_last;
  logic [2:0]  select;
  logic [7:0]  selected_id;
  logic        has_id;
  logic        row_ready;
  logic        advance;
  logic [7:0]  keep_after;
  logic        unpack_done;
  logic        in_range;
  logic [7:0]  packets_done;

  always_comb begin
    select = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (unpack_keep[i]) begin
        select = 3'(i);
      end
    end
  end

  assign selected_id = unpack_data[8*select +: 8];
  assign has_id = unpack_keep != 8'h00;
  assign row_ready = occupied != dispatched;
  assign advance = !s1_stall[0] && unpack_valid && row_ready;
  assign keep_after = unpack_keep & ~(8'h01 << select);
  assign unpack_done = advance && (keep_after == 8'h00);
  assign packet_end = unpack_done && unpack_last;
  assign in_range = selected_id < tile_size;
  assign id_head_pop = id_head_valid && (!unpack_valid || unpack_done);

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      unpack_valid <= 1'b0;
    end else if (id_head_pop) begin
      unpack_valid <= 1'b1;
    end else if (unpack_done) begin
      unpack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (id_head_pop) begin
      unpack_data <= id_head_data[63:0];
      unpack_keep <= id_head_data[71:64];
      unpack_last <= id_head_data[72];
    end else if (advance) begin
      unpack_keep <= keep_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      packets_done <= 8'd0;
    end else if (packet_end) begin
      packets_done <= packets_done + 8'd1;
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      dispatch_valid <= 1'b0;
    end else if (!s1_stall[0]) begin
      dispatch_valid <= advance && has_id && in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (!s1_stall[0]) begin
      dispatch_id <= selected_id[ID_BITS-1:0];
      dispatch_pointer <= packet_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_id_range <= 1'b0;
    end else begin
      flag_id_range <= advance && has_id && !in_range;
    end
  end

  // backpressure: hold dispatch when any lane queue will be full at the next edge
  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      s1_stall <= '0;
    end else begin
      s1_stall <= {LANES{lane_full_next != '0}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tile_start) begin
      stage1_done <= 1'b0;
    end else begin
      stage1_done <= tile_open && (packets_done == tile_size) && id_buffer_empty
                  && !unpack_valid && !dispatch_valid && (lane_idle == '1);
    end
  end

endmodule
