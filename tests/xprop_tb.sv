module xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_phase = 1'b0;
  logic [255:0] s_vrow_tdata = '0;
  logic         s_vrow_tvalid = 1'b0;
  logic         s_vrow_tready;
  logic         s_vrow_tlast = 1'b0;
  logic [63:0]  s_vinc_tdata = '0;
  logic [7:0]   s_vinc_tkeep = '0;
  logic         s_vinc_tvalid = 1'b0;
  logic         s_vinc_tready;
  logic         s_vinc_tlast = 1'b0;
  logic [63:0]  s_hlist_tdata = '0;
  logic [7:0]   s_hlist_tkeep = '0;
  logic         s_hlist_tvalid = 1'b0;
  logic         s_hlist_tready;
  logic         s_hlist_tlast = 1'b0;
  logic [255:0] m_vout_tdata;
  logic         m_vout_tvalid;
  logic         m_vout_tready = 1'b0;
  logic         m_vout_tlast;
  logic         s_axil_aresetn = 1'b0;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hexham_hae dut (.*);

  always #476 clk = ~clk;

  // every 1-bit output, and the two response codes
  logic [13:0] control;
  assign control = {s_vrow_tready, s_vinc_tready, s_hlist_tready, m_vout_tvalid, m_vout_tlast,
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                    s_axil_bresp, s_axil_rresp};

  // the register clock has an edge at the core edge after each one that samples lite_phase high
  logic lite_edge = 1'b0;
  always @(posedge clk) lite_edge <= lite_phase;

  int checked_cycles;
  int unknown_cycles;
  bit checking = 1'b0;

  // transfers, so that the run shows that traffic went through
  int stream_beats;
  int result_beats;
  int responses;
  always @(posedge clk) begin
    if (checking && !$isunknown(control)) begin
      stream_beats += (s_vrow_tvalid && s_vrow_tready) + (s_vinc_tvalid && s_vinc_tready) + (s_hlist_tvalid && s_hlist_tready);
      result_beats += m_vout_tvalid && m_vout_tready;
      if (lite_edge) responses += (s_axil_bvalid && s_axil_bready) + (s_axil_rvalid && s_axil_rready);
    end
  end

  // outputs are judged between edges, once both resets have acted
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("%t: unknown control output: tready %b%b%b m_vout_tvalid %b tlast %b awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b",
                   $time, s_vrow_tready, s_vinc_tready, s_hlist_tready, m_vout_tvalid, m_vout_tlast, s_axil_awready,
                   s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp);
        end
      end
    end
  end

  // register port: writes of the tile size and flags, reads of every address, random ready
  task automatic lite_traffic();
    @(negedge clk);
    if (!lite_edge) begin
      s_axil_bready = 1'($urandom);
      s_axil_rready = 1'($urandom);
      if (!s_axil_awvalid && $urandom_range(0, 15) == 0) begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_awaddr = 8'($urandom_range(0, 3) * 4);
        s_axil_wdata = $urandom_range(0, 3) == 0 ? 32'($urandom) : 32'($urandom_range(1, 16));
        s_axil_wstrb = 4'($urandom);
      end
      if (!s_axil_arvalid && $urandom_range(0, 3) == 0) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 8'($urandom);
      end
    end
  endtask

  always @(posedge clk) begin
    if (lite_edge && s_axil_awvalid && s_axil_awready && s_axil_wready) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
    end
    if (lite_edge && s_axil_arvalid && s_axil_arready) s_axil_arvalid <= 1'b0;
  end

  // streams: random valid and data, held until taken as the protocol asks
  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (!s_vrow_tvalid || s_vrow_tready) begin
        s_vrow_tvalid <= 1'($urandom);
        s_vrow_tdata <= {8{$urandom}};
        s_vrow_tlast <= $urandom_range(0, 15) == 0;
      end
      if (!s_vinc_tvalid || s_vinc_tready) begin
        s_vinc_tvalid <= 1'($urandom);
        s_vinc_tdata <= {$urandom, $urandom} & 64'h0f0f_0f0f_0f0f_0f0f;
        s_vinc_tkeep <= 8'($urandom);
        s_vinc_tlast <= 1'($urandom);
      end
      if (!s_hlist_tvalid || s_hlist_tready) begin
        s_hlist_tvalid <= 1'($urandom);
        s_hlist_tdata <= {$urandom, $urandom} & 64'h0f0f_0f0f_0f0f_0f0f;
        s_hlist_tkeep <= 8'($urandom);
        s_hlist_tlast <= 1'($urandom);
      end
      m_vout_tready <= 1'($urandom);
    end
  end

  always @(posedge clk) lite_phase <= ~lite_phase;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    s_axil_aresetn <= 1'b1;
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      lite_traffic();
      if (cycle == TRAFFIC_CYCLES / 2) begin
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
      end
    end
    repeat (4) @(posedge clk);
    if (unknown_cycles) $error("XPROP FAIL: a control output was unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
    else if (stream_beats == 0 || responses == 0) $error("XPROP FAIL: no traffic (%0d stream beats, %0d register responses)", stream_beats, responses);
    else $display("XPROP PASS: no control output unknown in %0d cycles after reset (%0d input beats, %0d result beats, %0d register responses)",
                  checked_cycles, stream_beats, result_beats, responses);
    $finish;
  end

endmodule
