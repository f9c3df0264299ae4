module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 128;
  localparam int LONGEST = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  hexham_hae dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .lite_phase     (1'b0),
    .s_vrow_tdata   ('0),
    .s_vrow_tvalid  (1'b0),
    .s_vrow_tready  (),
    .s_vrow_tlast   (1'b0),
    .s_vinc_tdata   ('0),
    .s_vinc_tkeep   ('0),
    .s_vinc_tvalid  (1'b0),
    .s_vinc_tready  (),
    .s_vinc_tlast   (1'b0),
    .s_hlist_tdata  ('0),
    .s_hlist_tkeep  ('0),
    .s_hlist_tvalid (1'b0),
    .s_hlist_tready (),
    .s_hlist_tlast  (1'b0),
    .m_vout_tdata   (),
    .m_vout_tvalid  (),
    .m_vout_tready  (1'b0),
    .m_vout_tlast   (),
    .s_axil_aresetn (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  bit pattern [CHAINS][LONGEST + CHECKED_BITS + 1];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int cycles;
  int failures;

  // chain lengths from the scan list of the build
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "chain %0d: no usable +length%0d", chain, chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + CHECKED_BITS;
  end

  // a random pattern into every chain, one bit each falling edge. the bit taken at rising edge t leaves a
  // chain of length L after edge t+L-1, inverted when L is odd, because each scan flop has only QN
  initial begin
    @(negedge clk);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][edge_count] = 1'($urandom);
        scan_in[chain] = pattern[chain][edge_count];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int taken;
        taken = edge_count - length[chain] + 1;
        if (taken >= 1) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else if (scan_out[chain] !== (pattern[chain][taken] ^ 1'(length[chain] % 2))) wrong[chain]++;
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = checked[chain] >= CHECKED_BITS && wrong[chain] == 0 && unknown[chain] == 0;
      $display("chain %2d  length %4d  %s  %4d bits checked, %4d wrong, %4d unknown  %s", chain, length[chain],
               length[chain] % 2 ? "inverts" : "keeps  ", checked[chain], wrong[chain], unknown[chain],
               good ? "pass" : "FAIL");
      if (!good) failures++;
    end
    if (failures) $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
