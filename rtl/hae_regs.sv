module hae_regs (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        core_reset,
  input  logic        core_reset_early,

  input  logic        s_axil_aresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        arm_valid,
  output logic [7:0]  arm_size,
  output logic        arm_renew,
  input  logic        arm_take,
  input  logic        busy,
  input  logic        flag_id_range,
  input  logic        flag_degree,
  input  logic        flag_vrow_last,
  input  logic        flag_hlist_id,
  input  logic        flag_edge_overflow,
  input  logic        flag_vertex_overflow,
  input  logic        flag_round_overflow
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [5:0] TILE_SIZE = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] FLAGS = 6'h02;

  // register port reset
  logic       lite_reset_early;
  logic [0:0] lite_reset;
  logic       port_reset;

  hae_reset #(.REPLICAS(1)) u_lite_reset (
    .clk(lite_clk),
    .reset_n_port(s_axil_aresetn),
    .reset_early(lite_reset_early),
    .reset(lite_reset)
  );

  assign port_reset = lite_reset_early || lite_reset[0];

  // the toggles are cleared at the edges that follow the replica, so the core ignores toggle changes one
  // register cycle later than the replica; a write taken at the edge after the reset is sampled still arms
  logic lite_reset_late;

  always_ff @(posedge lite_clk) begin
    lite_reset_late <= lite_reset[0];
  end

  // port registers
  logic       aw_valid_q;
  logic [5:0] aw_word_q;
  logic       w_valid_q;
  logic [7:0] w_byte_q;
  logic       w_strobe_q;
  logic       ar_valid_q;
  logic [5:0] ar_word_q;

  always_ff @(posedge lite_clk) begin
    aw_valid_q <= s_axil_awvalid;
    aw_word_q <= s_axil_awaddr[7:2];
    w_valid_q <= s_axil_wvalid;
    w_byte_q <= s_axil_wdata[7:0];
    w_strobe_q <= s_axil_wstrb[0];
    ar_valid_q <= s_axil_arvalid;
    ar_word_q <= s_axil_araddr[7:2];
  end

  // write channel
  logic core_in_reset;
  logic write_start;
  logic write_taken;
  logic write_listed;

  assign core_in_reset = core_reset_early || core_reset;

  // a write is held off while the core is in reset, so that its arming is never lost there
  assign write_start = aw_valid_q && w_valid_q && !s_axil_bvalid && !core_in_reset;

  // ready is raised for one cycle only. a master in reset drops its valids without a transfer, so the
  // write is taken only where both valids meet the readies
  assign write_taken = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign write_listed = (aw_word_q == TILE_SIZE) || (aw_word_q == STATUS) || (aw_word_q == FLAGS);

  always_ff @(posedge lite_clk) begin
    if (port_reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (s_axil_awready) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= write_taken;
      s_axil_bresp <= write_listed ? OKAY : SLVERR;
    end else begin
      s_axil_awready <= write_start;
      s_axil_wready <= write_start;
      if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // register contents
  logic [7:0] tile_size;
  logic       size_error;
  logic       arm_toggle;
  logic       clear_toggle;
  logic [6:0] clear_mask;
  logic       size_write;
  logic       flags_write;
  logic       size_legal;

  assign size_write = write_taken && (aw_word_q == TILE_SIZE) && w_strobe_q;
  assign flags_write = write_taken && (aw_word_q == FLAGS) && w_strobe_q;
  assign size_legal = (w_byte_q != 8'd0) && (w_byte_q <= 8'd128);

  always_ff @(posedge lite_clk) begin
    if (lite_reset[0]) begin
      tile_size <= 8'd0;
      size_error <= 1'b0;
      arm_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= 7'h00;
    end else begin
      if (size_write && size_legal) begin
        tile_size <= w_byte_q;
        arm_toggle <= !arm_toggle;
      end

      if (size_write && !size_legal) begin
        size_error <= 1'b1;
      end else if (flags_write && w_byte_q[0]) begin
        size_error <= 1'b0;
      end

      if (flags_write) begin
        clear_mask <= w_byte_q[7:1];
        clear_toggle <= !clear_toggle;
      end
    end
  end

  // read channel
  logic        flag_id_range_sticky;
  logic        flag_degree_sticky;
  logic        flag_vrow_last_sticky;
  logic        flag_hlist_id_sticky;
  logic        flag_edge_overflow_sticky;
  logic        flag_vertex_overflow_sticky;
  logic        flag_round_overflow_sticky;
  logic [31:0] read_value;
  logic        read_listed;

  always_comb begin
    read_value = 32'h0;
    case (ar_word_q)
      TILE_SIZE: read_value[7:0] = tile_size;
      STATUS: read_value[2:0] = {core_in_reset, busy, arm_valid};
      FLAGS: read_value[7:0] = {flag_round_overflow_sticky, flag_vertex_overflow_sticky, flag_edge_overflow_sticky,
                                flag_hlist_id_sticky, flag_vrow_last_sticky, flag_degree_sticky, flag_id_range_sticky, size_error};
      default: read_value = 32'h0;
    endcase
  end

  assign read_listed = (ar_word_q == TILE_SIZE) || (ar_word_q == STATUS) || (ar_word_q == FLAGS);

  always_ff @(posedge lite_clk) begin
    if (port_reset) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= 32'h0;
      s_axil_rresp <= OKAY;
    end else if (s_axil_arready) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= s_axil_arvalid;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_listed ? OKAY : SLVERR;
    end else begin
      s_axil_arready <= ar_valid_q && !s_axil_rvalid;
      if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // core side of the exchange
  logic arm_seen;
  logic arm_request;
  logic clear_seen;
  logic clear_request;

  // the seen copies follow their toggles, so that a register port reset never looks like a request. while
  // the core alone is in reset the arm copy holds, and a size write taken as the reset began arms afterwards
  logic lite_resetting;

  assign lite_resetting = lite_reset[0] || lite_reset_late;

  always_ff @(posedge clk) begin
    if (!core_reset || lite_resetting) begin
      arm_seen <= arm_toggle;
    end
    clear_seen <= clear_toggle;
  end

  assign arm_request = (arm_toggle != arm_seen) && !lite_reset_late;
  assign arm_renew = arm_request;
  assign clear_request = (clear_toggle != clear_seen) && !lite_reset_late;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arm_valid <= 1'b0;
      arm_size <= 8'd0;
    end else if (arm_request) begin
      arm_valid <= 1'b1;
      arm_size <= tile_size;
    end else if (arm_take) begin
      arm_valid <= 1'b0;
    end
  end

  // a flag set in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flag_id_range_sticky <= 1'b0;
      flag_degree_sticky <= 1'b0;
      flag_vrow_last_sticky <= 1'b0;
      flag_hlist_id_sticky <= 1'b0;
      flag_edge_overflow_sticky <= 1'b0;
      flag_vertex_overflow_sticky <= 1'b0;
      flag_round_overflow_sticky <= 1'b0;
    end else begin
      flag_id_range_sticky <= flag_id_range || (flag_id_range_sticky && !(clear_request && clear_mask[0]));
      flag_degree_sticky <= flag_degree || (flag_degree_sticky && !(clear_request && clear_mask[1]));
      flag_vrow_last_sticky <= flag_vrow_last || (flag_vrow_last_sticky && !(clear_request && clear_mask[2]));
      flag_hlist_id_sticky <= flag_hlist_id || (flag_hlist_id_sticky && !(clear_request && clear_mask[3]));
      flag_edge_overflow_sticky <= flag_edge_overflow || (flag_edge_overflow_sticky && !(clear_request && clear_mask[4]));
      flag_vertex_overflow_sticky <= flag_vertex_overflow || (flag_vertex_overflow_sticky && !(clear_request && clear_mask[5]));
      flag_round_overflow_sticky <= flag_round_overflow || (flag_round_overflow_sticky && !(clear_request && clear_mask[6]));
    end
  end

endmodule
