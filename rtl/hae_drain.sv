module hae_drain
  import hae_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset,
  input  logic                     reset_early,

  input  logic                     start_drain,
  input  logic [7:0]               tile_size,

  output logic                     drain_request [LANES],
  output logic [ROW_BITS-1:0]      drain_row,
  output logic [1:0]               drain_beat,
  input  logic [127:0]             drain_data [LANES],
  input  logic                     drain_data_valid [LANES],
  input  logic [ROWS_PER_BANK-1:0] row_written [LANES],
  output logic                     drain_done,
  output logic                     round_overflow,

  output logic [255:0]             m_vout_tdata,
  output logic                     m_vout_tvalid,
  input  logic                     m_vout_tready,
  output logic                     m_vout_tlast
);

  // a set of row buffers holds one row of every lane and is refilled only after the output register has
  // taken all of its rows, which is seen one cycle late; three sets keep one row per cycle going, two give 0.74
  localparam int SETS = 3;
  localparam int GROUP_BITS = ROW_BITS + 1;

  function automatic logic [1:0] next_set(input logic [1:0] set);
    return (set == 2'(SETS - 1)) ? 2'd0 : set + 2'd1;
  endfunction

  // round to nearest even; a zero exponent field gives a zero of its sign, a NaN the quiet NaN
  function automatic logic [15:0] round_bf16(input logic [31:0] value);
    logic [15:0] upper;
    logic        round_up;
    upper = value[31:16];
    round_up = value[15] && ((value[14:0] != 15'h0) || value[16]);
    if (value[30:23] == 8'h00) begin
      return {value[31], 15'h0};
    end else if ((value[30:23] == 8'hff) && (value[22:0] != 23'h0)) begin
      return 16'h7fc0;
    end else begin
      return upper + {15'h0, round_up};
    end
  endfunction

  // tile and progress
  logic                  draining;
  logic [7:0]            size;
  logic [GROUP_BITS-1:0] group_count;
  logic [8:0]            rows_loaded;

  // row numbers are 8 bits wide because a tile of 128 rows ends at row 128
  logic [7:0]            out_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      size <= 8'd0;
    end else if (start_drain) begin
      draining <= 1'b1;
      size <= tile_size;
    end else if (drain_done) begin
      draining <= 1'b0;
    end
  end

  assign group_count = GROUP_BITS'(({1'b0, size} + 9'(LANES - 1)) >> LANE_BITS);
  assign rows_loaded = {1'b0, out_row} + {8'h0, m_vout_tvalid};

  // read requests, one beat of the same row of every lane per cycle
  logic                  issuing;
  logic [GROUP_BITS-1:0] issue_group;
  logic [1:0]            issue_set;
  logic [GROUP_BITS-1:0] groups_free;
  logic                  issue_next;

  // a group reuses the buffers of the group SETS before it, so every row of that one must have been loaded
  assign groups_free = GROUP_BITS'(SETS) + GROUP_BITS'(rows_loaded >> LANE_BITS);
  assign issue_next = draining && (issue_group < group_count) && (issue_group < groups_free);

  logic [ROW_BITS-1:0] request_row;
  logic                request_start;

  assign request_start = (!issuing || (drain_beat == 2'd3)) && issue_next;
  assign request_row = ROW_BITS'(issue_group);

  always_ff @(posedge clk) begin
    if (reset || start_drain) begin
      issuing <= 1'b0;
      issue_group <= '0;
      issue_set <= 2'd0;
      drain_beat <= 2'd0;
    end else if (request_start) begin
      issuing <= 1'b1;
      issue_group <= issue_group + 1'b1;
      issue_set <= next_set(issue_set);
      drain_beat <= 2'd0;
    end else if (issuing) begin
      issuing <= drain_beat != 2'd3;
      drain_beat <= drain_beat + 2'd1;
    end
  end

  // a row that was never written is sent as +0.0
  // the zero flags and the row buffers are packed vectors, so that every flop keeps one name from the RTL to the
  // netlist. as arrays, synthesis joined their rows under names that the register-by-register comparison paired
  // with other bits
  logic [SETS-1:0][LANES-1:0] row_zero;

  always_ff @(posedge clk) begin
    if (request_start) begin
      drain_row <= request_row;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        drain_request[l] <= 1'b0;
      end else if (request_start) begin
        drain_request[l] <= 9'({issue_group, LANE_BITS'(l)}) < {1'b0, size};
      end else if (drain_beat == 2'd3) begin
        drain_request[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (request_start && (issue_set == 2'(s))) begin
          row_zero[s][l] <= !row_written[l][request_row];
        end
      end
    end
  end

  // returned beats, rounded into the row buffers in the order they were requested
  logic                  receive_any;
  logic [1:0]            receive_beat;
  logic [1:0]            receive_set;
  logic [GROUP_BITS-1:0] groups_complete;
  logic [SETS-1:0][LANES-1:0][3:0][63:0] row_buffer;

  always_comb begin
    receive_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      receive_any = receive_any || drain_data_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start_drain) begin
      receive_beat <= 2'd0;
      receive_set <= 2'd0;
      groups_complete <= '0;
    end else if (receive_any) begin
      receive_beat <= receive_beat + 2'd1;
      if (receive_beat == 2'd3) begin
        receive_set <= next_set(receive_set);
        groups_complete <= groups_complete + 1'b1;
      end
    end
  end

  // each 64-bit beat of a row buffer is held by a clock gate in place of a hold mux on every flop; the enable
  // comes from registers and the test enable is scan_en
  logic [LANES-1:0][63:0] rounded;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 4; e++) begin
        rounded[l][16*e +: 16] = round_bf16(drain_data[l][32*e +: 32]);
      end
    end
  end

  // a finite element rounds to an infinity only from exponent 254 with the upper 8 fraction bits all ones,
  // which is bits 30 to 15 at 16'hfeff. the test reads the returned data register, beside the rounding, and
  // a row sent as zero sets nothing whatever its bank holds. each lane's result is registered beside the lane
  // before the lanes are joined, because the banks lie in the four corners of the core
  logic [LANES-1:0] lane_overflow;
  logic [LANES-1:0] lane_overflow_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic element_overflow;
      element_overflow = 1'b0;
      for (int e = 0; e < 4; e++) begin
        element_overflow = element_overflow || (drain_data[l][32*e+15 +: 16] == 16'hfeff);
      end
      lane_overflow[l] = 1'b0;
      for (int s = 0; s < SETS; s++) begin
        if (receive_set == 2'(s)) begin
          lane_overflow[l] = drain_data_valid[l] && !row_zero[s][l] && element_overflow;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_overflow_q <= reset ? '0 : lane_overflow;
    round_overflow <= !reset && (lane_overflow_q != '0);
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar k = 0; k < 4; k++) begin : g_beat
        logic        beat_clk;
        logic [63:0] row_buffer_q;

        hae_clock_gate u_beat_gate (
          .clk         (clk),
          .enable      (drain_data_valid[l] && (receive_set == 2'(s)) && (receive_beat == 2'(k))),
          .test_enable (scan_en),
          .gated_clk   (beat_clk)
        );

        always_ff @(posedge beat_clk) begin
          row_buffer_q <= row_zero[s][l] ? 64'h0 : rounded[l];
        end

        assign row_buffer[s][l][k] = row_buffer_q;
      end
    end
  end

  // output register; m_vout_tready only decides whether it holds
  logic [7:0]          next_row;
  logic [1:0]          out_set;
  logic [1:0]          next_set_index;
  logic                next_ready;
  logic [255:0]        next_data;
  logic [LANE_BITS-1:0] next_lane;

  assign next_row = m_vout_tvalid ? out_row + 8'd1 : out_row;
  assign next_set_index = (m_vout_tvalid && (out_row[LANE_BITS-1:0] == LANE_BITS'(LANES - 1))) ? next_set(out_set) : out_set;
  assign next_lane = next_row[LANE_BITS-1:0];
  assign next_ready = draining && (next_row < size) && (GROUP_BITS'(next_row >> LANE_BITS) < groups_complete);

  always_comb begin
    next_data = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if ((next_set_index == 2'(s)) && (next_lane == LANE_BITS'(l))) begin
          next_data = {row_buffer[s][l][3], row_buffer[s][l][2], row_buffer[s][l][1], row_buffer[s][l][0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early || reset || start_drain) begin
      m_vout_tvalid <= 1'b0;
      m_vout_tlast <= 1'b0;
      out_row <= 8'd0;
      out_set <= 2'd0;
    end else if (!m_vout_tvalid || m_vout_tready) begin
      m_vout_tvalid <= next_ready;
      m_vout_tlast <= next_row == size - 8'd1;
      out_row <= next_row;
      out_set <= next_set_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_vout_tvalid || m_vout_tready) begin
      m_vout_tdata <= next_data;
    end
  end

  // the last row has left the output register
  assign drain_done = draining && !m_vout_tvalid && (out_row == size);

endmodule
