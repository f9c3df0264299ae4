module hae_rmw_pipe (
  input  logic         clk,
  input  logic         lane_clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic         beat_store,
  input  logic         beat_read,
  input  logic [6:0]   beat_address,
  input  logic         aux_read,
  input  logic [6:0]   aux_address,
  input  logic         direct_read,
  input  logic [6:0]   direct_address,
  input  logic [127:0] operand,
  output logic [127:0] read_data,
  output logic         write_valid,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_next_valid,
  output logic [6:0]   write_next_address,
  output logic         updates_pending,
  output logic         busy,
  output logic         sum_overflow
);

  // ra: read address
  logic       ra_valid;
  logic       ra_store;
  logic [6:0] ra_address;
  logic       ra_read;
  logic [6:0] ra_read_address;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      ra_valid <= 1'b0;
      ra_read <= 1'b0;
    end else begin
      ra_valid <= beat_valid;
      ra_read <= (beat_valid && beat_read) || aux_read;
    end
  end

  always_ff @(posedge lane_clk) begin
    ra_store <= beat_store;
    ra_address <= beat_address;
    ra_read_address <= aux_read ? aux_address : beat_address;
  end

  // bank of two macros, 128-bit word
  logic         bank_read_enable;
  logic [6:0]   bank_read_address;
  logic [127:0] bank_read_data;

  assign bank_read_enable = direct_read || ra_read;
  assign bank_read_address = direct_read ? direct_address : ra_read_address;

  hae_sram_2p u_bank_low (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[63:0]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  hae_sram_2p u_bank_high (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[127:64]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  // rm: read in the macro, forwarding compare
  logic       rm_valid;
  logic       rm_store;
  logic [6:0] rm_address;
  logic       rm_read;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      rm_valid <= 1'b0;
      rm_read <= 1'b0;
    end else begin
      rm_valid <= ra_valid;
      rm_read <= ra_read || direct_read;
    end
  end

  always_ff @(posedge lane_clk) begin
    rm_store <= ra_store;
    rm_address <= ra_address;
  end

  // write history, newest first: entry 0 was written at the last edge, entry 1 at the one before
  logic         history_valid [2];
  logic [6:0]   history_address [2];
  logic [127:0] history_data [2];
  logic         forward_newest;
  logic         forward_older;

  // The words written at the read's sampling edge and at the next one are in the history
  // when the data is in rd. The adder stages never hold the same word, because a word
  // recurs at most once in four beats.
  logic match_newest;
  logic match_older;

  assign match_newest = write_valid && (write_address == rm_address);
  assign match_older = history_valid[0] && (history_address[0] == rm_address);

  // rd: read data register and forwarding select
  logic         rd_valid;
  logic         rd_store;
  logic [6:0]   rd_address;
  logic [127:0] rd_data;
  logic [127:0] accumulator;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rm_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    rd_store <= rm_store;
    rd_address <= rm_address;
    rd_data <= bank_read_data;
    forward_newest <= match_newest;
    forward_older <= match_older;
  end

  assign read_data = rd_data;

  always_comb begin
    if (forward_newest) begin
      accumulator = history_data[0];
    end else if (forward_older) begin
      accumulator = history_data[1];
    end else begin
      accumulator = rd_data;
    end
  end

  // a1 to a3
  logic       a1_valid;
  logic       a2_valid;
  logic       a3_valid;
  logic [6:0] a1_address;
  logic [6:0] a2_address;
  logic [6:0] a3_address;

  logic [3:0] sum_of_finite;

  for (genvar i = 0; i < 4; i++) begin : g_adder
    hae_fp32_add u_add (
      .clk           (lane_clk),
      .store         (rd_store),
      .acc           (accumulator[32*i +: 32]),
      .opd           (operand[32*i +: 32]),
      .sum           (write_data[32*i +: 32]),
      .sum_of_finite (sum_of_finite[i])
    );
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
    end else begin
      a1_valid <= rd_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    a1_address <= rd_address;
    a2_address <= a1_address;
    a3_address <= a2_address;
  end

  // wr: a3 drives the macro write port
  assign write_valid = a3_valid;
  assign write_address = a3_address;
  assign write_next_valid = a2_valid;
  assign write_next_address = a2_address;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= write_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge lane_clk) begin
    history_address[0] <= write_address;
    history_address[1] <= history_address[0];
    history_data[0] <= write_data;
    history_data[1] <= history_data[0];
  end

  // overflow of an update, taken from the sum registers rather than from the rounding logic. the pulse is on
  // the free-running clock, so that it ends even when the lane clock stops
  logic [3:0] element_overflow;

  for (genvar i = 0; i < 4; i++) begin : g_overflow
    assign element_overflow[i] = sum_of_finite[i] && (write_data[32*i+23 +: 8] == 8'hff);
  end

  always_ff @(posedge clk) begin
    sum_overflow <= !reset && a3_valid && (element_overflow != 4'h0);
  end

  assign updates_pending = ra_valid || rm_valid || rd_valid || a1_valid || a2_valid || a3_valid;
  assign busy = updates_pending || ra_read || rm_read || history_valid[0] || history_valid[1];

  // a word in rd must not be pending in a1 to a3
  always_ff @(posedge lane_clk) begin
    if (!reset && rd_valid && !rd_store) begin
      assert (!(a1_valid && (a1_address == rd_address)));
      assert (!(a2_valid && (a2_address == rd_address)));
      assert (!(a3_valid && (a3_address == rd_address)));
    end
  end

endmodule
