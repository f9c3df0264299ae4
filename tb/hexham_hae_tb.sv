module hexham_hae_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hae_ref_model::*;

  localparam logic [7:0] ADDR_TILE_SIZE = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FLAGS = 8'h08;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [4:0] CORE_FLAGS = 5'b11110;

  localparam int VROW = 0;
  localparam int VINC = 1;
  localparam int HLIST = 2;

  localparam int WATCHDOG_CYCLES = 6000;
  localparam int REPLACE_OFFSETS = 8;
  localparam int REPLACE_LEAD = 4;
  localparam int CONTENDED_WAIT_CYCLES = 64;
  localparam int MAX_CYCLES = 400000;
  localparam int MAX_ERRORS = 10;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_phase = 1'b0;

  logic [255:0] s_vrow_tdata = '0;
  logic s_vrow_tvalid = 1'b0;
  logic s_vrow_tready;
  logic s_vrow_tlast = 1'b0;

  logic [63:0] s_vinc_tdata = '0;
  logic [7:0] s_vinc_tkeep = '0;
  logic s_vinc_tvalid = 1'b0;
  logic s_vinc_tready;
  logic s_vinc_tlast = 1'b0;

  logic [63:0] s_hlist_tdata = '0;
  logic [7:0] s_hlist_tkeep = '0;
  logic s_hlist_tvalid = 1'b0;
  logic s_hlist_tready;
  logic s_hlist_tlast = 1'b0;

  logic [255:0] m_vout_tdata;
  logic m_vout_tvalid;
  logic m_vout_tready = 1'b0;
  logic m_vout_tlast;

  logic s_axil_aresetn = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // outputs as the dut drives them, and as they stood at the last falling edge. checks read the latter, so
  // that an output register on the gated register clock is never seen after its own edge
  wire port_s_vrow_tready;
  wire port_s_vinc_tready;
  wire port_s_hlist_tready;
  wire [255:0] port_m_vout_tdata;
  wire port_m_vout_tvalid;
  wire port_m_vout_tlast;
  wire port_s_axil_awready;
  wire port_s_axil_wready;
  wire [1:0] port_s_axil_bresp;
  wire port_s_axil_bvalid;
  wire port_s_axil_arready;
  wire [31:0] port_s_axil_rdata;
  wire [1:0] port_s_axil_rresp;
  wire port_s_axil_rvalid;
  wire [15:0] port_scan_out;

  always @(negedge clk) begin
    s_vrow_tready = port_s_vrow_tready;
    s_vinc_tready = port_s_vinc_tready;
    s_hlist_tready = port_s_hlist_tready;
    m_vout_tdata = port_m_vout_tdata;
    m_vout_tvalid = port_m_vout_tvalid;
    m_vout_tlast = port_m_vout_tlast;
    s_axil_awready = port_s_axil_awready;
    s_axil_wready = port_s_axil_wready;
    s_axil_bresp = port_s_axil_bresp;
    s_axil_bvalid = port_s_axil_bvalid;
    s_axil_arready = port_s_axil_arready;
    s_axil_rdata = port_s_axil_rdata;
    s_axil_rresp = port_s_axil_rresp;
    s_axil_rvalid = port_s_axil_rvalid;
    scan_out = port_scan_out;
  end

  // inputs that the run tasks set from class code reach the dut through these copies. Verilator does not take
  // a class method for a writer of a module variable, and without them the logic between such an input and a
  // register (a hold multiplexer in a netlist) kept its old value and the register took it at the next edge.
  // the wait stays at the end of the process, because Verilator merges an always @(...) copy into that logic
  logic port_rst_n;
  logic port_s_vrow_tvalid;
  logic port_s_vinc_tvalid;
  logic port_s_hlist_tvalid;
  logic port_s_axil_aresetn;
  logic [7:0] port_s_axil_awaddr;
  logic port_s_axil_awvalid;
  logic [31:0] port_s_axil_wdata;
  logic [3:0] port_s_axil_wstrb;
  logic port_s_axil_wvalid;
  logic port_s_axil_bready;
  logic [7:0] port_s_axil_araddr;
  logic port_s_axil_arvalid;
  logic port_s_axil_rready;

  always begin
    port_rst_n = rst_n;
    port_s_vrow_tvalid = s_vrow_tvalid;
    port_s_vinc_tvalid = s_vinc_tvalid;
    port_s_hlist_tvalid = s_hlist_tvalid;
    port_s_axil_aresetn = s_axil_aresetn;
    port_s_axil_awaddr = s_axil_awaddr;
    port_s_axil_awvalid = s_axil_awvalid;
    port_s_axil_wdata = s_axil_wdata;
    port_s_axil_wstrb = s_axil_wstrb;
    port_s_axil_wvalid = s_axil_wvalid;
    port_s_axil_bready = s_axil_bready;
    port_s_axil_araddr = s_axil_araddr;
    port_s_axil_arvalid = s_axil_arvalid;
    port_s_axil_rready = s_axil_rready;
    @(rst_n, s_vrow_tvalid, s_vinc_tvalid, s_hlist_tvalid, s_axil_aresetn,
      s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
      s_axil_araddr, s_axil_arvalid, s_axil_rready);
  end

  hexham_hae dut (
    .clk(clk),
    .rst_n(port_rst_n),
    .lite_phase(lite_phase),
    .s_vrow_tdata(s_vrow_tdata),
    .s_vrow_tvalid(port_s_vrow_tvalid),
    .s_vrow_tready(port_s_vrow_tready),
    .s_vrow_tlast(s_vrow_tlast),
    .s_vinc_tdata(s_vinc_tdata),
    .s_vinc_tkeep(s_vinc_tkeep),
    .s_vinc_tvalid(port_s_vinc_tvalid),
    .s_vinc_tready(port_s_vinc_tready),
    .s_vinc_tlast(s_vinc_tlast),
    .s_hlist_tdata(s_hlist_tdata),
    .s_hlist_tkeep(s_hlist_tkeep),
    .s_hlist_tvalid(port_s_hlist_tvalid),
    .s_hlist_tready(port_s_hlist_tready),
    .s_hlist_tlast(s_hlist_tlast),
    .m_vout_tdata(port_m_vout_tdata),
    .m_vout_tvalid(port_m_vout_tvalid),
    .m_vout_tready(m_vout_tready),
    .m_vout_tlast(port_m_vout_tlast),
    .s_axil_aresetn(port_s_axil_aresetn),
    .s_axil_awaddr(port_s_axil_awaddr),
    .s_axil_awvalid(port_s_axil_awvalid),
    .s_axil_awready(port_s_axil_awready),
    .s_axil_wdata(port_s_axil_wdata),
    .s_axil_wstrb(port_s_axil_wstrb),
    .s_axil_wvalid(port_s_axil_wvalid),
    .s_axil_wready(port_s_axil_wready),
    .s_axil_bresp(port_s_axil_bresp),
    .s_axil_bvalid(port_s_axil_bvalid),
    .s_axil_bready(port_s_axil_bready),
    .s_axil_araddr(port_s_axil_araddr),
    .s_axil_arvalid(port_s_axil_arvalid),
    .s_axil_arready(port_s_axil_arready),
    .s_axil_rdata(port_s_axil_rdata),
    .s_axil_rresp(port_s_axil_rresp),
    .s_axil_rvalid(port_s_axil_rvalid),
    .s_axil_rready(port_s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(port_scan_out)
  );

  // run settings

  string test_name = "workload";
  int unsigned seed = 1;
  int cycle = 0;
  real period_ns = 0.952;
  int errors = 0;
  int rows_checked = 0;
  int tiles_checked = 0;

  // pseudo-random streams, independent of the simulator's own generator
  localparam int RANDOM_GEN = 0;
  localparam int RANDOM_DRIVE = 1;
  localparam int RANDOM_WRITE = 2;
  localparam int RANDOM_READ = 3;
  logic [63:0] random_state [4] = '{64'h0, 64'h0, 64'h0, 64'h0};

  function automatic logic [31:0] next_random(int stream);
    logic [63:0] z;
    random_state[stream] = random_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    z = random_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  // stream position kept and restored
  function automatic logic [63:0] random_mark(int stream);
    return random_state[stream];
  endfunction

  function automatic void random_return(int stream, logic [63:0] mark);
    random_state[stream] = mark;
  endfunction

  function automatic int urand(int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random(RANDOM_GEN) % limit);
  endfunction

  function automatic bit chance(int stream, int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  function automatic logic [63:0] junk64();
    return {next_random(RANDOM_GEN), next_random(RANDOM_GEN)};
  endfunction

  typedef int int_queue[$];

  function automatic int_queue shuffled(int_queue items);
    int j;
    int swap;
    for (int i = items.size() - 1; i > 0; i--) begin
      j = urand(i + 1);
      swap = items[i];
      items[i] = items[j];
      items[j] = swap;
    end
    return items;
  endfunction

  // failures

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("tiles %0d, result rows %0d, cycles %0d", tiles_checked, rows_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  // tiles as driven and as checked

  typedef struct packed {
    int gap;
    int dep_stream;
    int dep_beat;
    int dep_delay;
  } pace_t;

  class tile_spec;
    int size;
    logic [255:0] rows [CAPACITY];
    bit row_last [CAPACITY];
    int packets [CAPACITY][$];
    int lists [CAPACITY][$];
    int header [CAPACITY];
    int header_ids [CAPACITY];
    int header_keep_low [CAPACITY];
    int degree_adjust [CAPACITY];
    int packet_style;
    int list_style;

    function new(int size);
      this.size = size;
      for (int i = 0; i < CAPACITY; i++) begin
        rows[i] = '0;
        row_last[i] = (i == size - 1);
        header[i] = i;
        header_ids[i] = -1;
        header_keep_low[i] = -1;
        degree_adjust[i] = 0;
      end
      packet_style = 0;
      list_style = 0;
    endfunction
  endclass

  class tile_run;
    int number;
    int size;
    string name;
    hae_tile_model model;
    tile_run previous;
    pace_t vrow_pace [$];
    pace_t vinc_pace [$];
    pace_t hlist_pace [$];
    int vrow_edge [];
    int vinc_edge [];
    int hlist_edge [];
    int vout_edge [];
    bit hlist_header [];
    int last_inc_beat [CAPACITY];
    int last_inc_byte [CAPACITY];
    int list_first_beat [CAPACITY];
    int list_last_beat [CAPACITY];
    int first_id_beat [CAPACITY];
    int vinc_tail_beat;
    int hlist_tail_beat;
    bit tail_reported;
    int arm_edge;
    string arm_note;
    bit order_reported;
    int first_edge;
    int done_edge;
    bit done;

    function new(int size, string name);
      this.size = size;
      this.name = name;
      model = new(size);
      arm_note = "";
      order_reported = 0;
      previous = null;
      arm_edge = -1;
      first_edge = -1;
      done_edge = -1;
      done = 0;
      number = -1;
      tail_reported = 0;
    endfunction

    function int beats(int stream);
      case (stream)
        VROW: return model.vrow.size();
        VINC: return model.vinc.size();
        default: return model.hlist.size();
      endcase
    endfunction

    function int edge_of(int stream, int beat);
      case (stream)
        VROW: return vrow_edge[beat];
        VINC: return vinc_edge[beat];
        default: return hlist_edge[beat];
      endcase
    endfunction

    function void set_edge(int stream, int beat, int value);
      case (stream)
        VROW: vrow_edge[beat] = value;
        VINC: vinc_edge[beat] = value;
        default: hlist_edge[beat] = value;
      endcase
    endfunction

    function pace_t pace_of(int stream, int beat);
      case (stream)
        VROW: return vrow_pace[beat];
        VINC: return vinc_pace[beat];
        default: return hlist_pace[beat];
      endcase
    endfunction

    function void set_pace(int stream, int beat, pace_t value);
      case (stream)
        VROW: vrow_pace[beat] = value;
        VINC: vinc_pace[beat] = value;
        default: hlist_pace[beat] = value;
      endcase
    endfunction

    function void set_gap(int stream, int beat, int gap);
      pace_t value;
      value = pace_of(stream, beat);
      value.gap = gap;
      set_pace(stream, beat, value);
    endfunction

    function void set_dep(int stream, int beat, int dep_stream, int dep_beat, int delay);
      pace_t value;
      value = pace_of(stream, beat);
      value.dep_stream = dep_stream;
      value.dep_beat = dep_beat;
      value.dep_delay = delay;
      set_pace(stream, beat, value);
    endfunction

    function void finish();
      pace_t idle;
      int beat;
      model.compute();
      idle.gap = 0;
      idle.dep_stream = -1;
      idle.dep_beat = 0;
      idle.dep_delay = 0;
      vrow_edge = new[model.vrow.size()];
      vinc_edge = new[model.vinc.size()];
      hlist_edge = new[model.hlist.size()];
      hlist_header = new[model.hlist.size()];
      vout_edge = new[size];
      foreach (vrow_edge[i]) begin
        vrow_edge[i] = -1;
        vrow_pace.push_back(idle);
      end
      foreach (vinc_edge[i]) begin
        vinc_edge[i] = -1;
        vinc_pace.push_back(idle);
      end
      foreach (hlist_edge[i]) begin
        hlist_edge[i] = -1;
        hlist_header[i] = 0;
        hlist_pace.push_back(idle);
      end
      foreach (vout_edge[i])
        vout_edge[i] = -1;

      for (int e = 0; e < CAPACITY; e++) begin
        last_inc_beat[e] = -1;
        last_inc_byte[e] = -1;
        first_id_beat[e] = -1;
        list_first_beat[e] = -1;
        list_last_beat[e] = -1;
      end
      foreach (model.vinc[b])
        for (int i = 0; i < 8; i++)
          if (model.vinc[b].keep[i] && int'(model.vinc[b].data[8*i +: 8]) < size) begin
            last_inc_beat[int'(model.vinc[b].data[8*i +: 8])] = b;
            last_inc_byte[int'(model.vinc[b].data[8*i +: 8])] = i;
          end
      // the beats that end packet N-2 and list N-2
      vinc_tail_beat = -1;
      beat = 0;
      foreach (model.vinc[b])
        if (model.vinc[b].last) begin
          beat++;
          if (beat == size - 1)
            vinc_tail_beat = b;
        end
      hlist_tail_beat = -1;

      beat = 0;
      for (int e = 0; e < size; e++) begin
        hlist_header[beat] = 1;
        list_first_beat[e] = beat;
        if (model.hlist[beat].keep[7:2] != 0)
          first_id_beat[e] = beat;
        while (!model.hlist[beat].last) begin
          beat++;
          if (first_id_beat[e] < 0 && model.hlist[beat].keep != 0)
            first_id_beat[e] = beat;
        end
        list_last_beat[e] = beat;
        if (e == size - 2)
          hlist_tail_beat = beat;
        beat++;
      end

      // The tile's last list waits for the last packet, and the last packet
      // for the last row, so that no tile can drain while its own input beats
      // are still outside. The specification does not say what becomes of
      // them if it did.
      set_dep(VINC, model.vinc.size() - 1, VROW, model.vrow.size() - 1, 0);
      set_dep(HLIST, model.hlist.size() - 1, VINC, model.vinc.size() - 1, 0);
    endfunction

    function int kept_ids(id_beat_t beat);
      int count;
      count = 0;
      for (int i = 0; i < 8; i++)
        count += beat.keep[i];
      return count;
    endfunction

    function int list_ids(int b);
      id_beat_t beat;
      beat = model.hlist[b];
      if (hlist_header[b])
        beat.keep[1:0] = 2'b00;
      return kept_ids(beat);
    endfunction

    // the ids of a stream in the order in which they are applied
    function int_queue stream_ids(int stream);
      int ids[$];
      id_beat_t beat;
      for (int b = 0; b < beats(stream); b++) begin
        beat = (stream == VINC) ? model.vinc[b] : model.hlist[b];
        for (int i = (stream == HLIST && hlist_header[b]) ? 2 : 0; i < 8; i++)
          if (beat.keep[i])
            ids.push_back(int'(beat.data[8*i +: 8]));
      end
      return ids;
    endfunction

    // every four consecutive ids take the four banks
    function bit evenly_spread(int stream);
      int ids[$];
      logic [3:0] seen;
      ids = stream_ids(stream);
      if (ids.size() % 4 != 0)
        return 0;
      for (int g = 0; g < ids.size(); g += 4) begin
        seen = '0;
        for (int k = 0; k < 4; k++)
          seen[ids[g + k] % 4] = 1'b1;
        if (seen != 4'b1111)
          return 0;
      end
      return 1;
    endfunction

    function real stage1_rate();
      int first;
      int last;
      int ids;
      first = vinc_edge[0];
      last = vinc_edge[vinc_edge.size() - 1];
      ids = 0;
      for (int b = 0; b < model.vinc.size() - 1; b++)
        ids += kept_ids(model.vinc[b]);
      if (last <= first)
        return 0.0;
      return real'(ids) / real'(last - first);
    endfunction

    function real stage2_rate();
      int first;
      int last;
      int ids;
      first = hlist_edge[0];
      last = hlist_edge[hlist_edge.size() - 1];
      ids = 0;
      for (int b = 0; b < model.hlist.size() - 1; b++)
        ids += list_ids(b);
      if (last <= first)
        return 0.0;
      return real'(ids) / real'(last - first);
    endfunction

    // The port holds the second beat after a header until that header's list
    // is released, and takes it one cycle after the first incidence issues.
    function int release_beat(int e);
      if (list_first_beat[e] < 0 || list_first_beat[e] + 2 >= hlist_edge.size())
        return -1;
      return list_first_beat[e] + 2;
    endfunction

    // port interval less the offsets of the interface's hand-off definition
    function int handoff(int e);
      int after;
      if (last_inc_beat[e] < 0 || first_id_beat[e] < 0)
        return -1000;
      after = release_beat(e);
      if (after < 0)
        return -1000;
      return hlist_edge[after] - vinc_edge[last_inc_beat[e]] - 3 - last_inc_byte[e];
    endfunction
  endclass

  typedef tile_run tile_queue[$];

  // The tile builders and the timed steps are class methods, because Verilator
  // copies a module function or task into every caller, and the bench would
  // then take many minutes to compile.

  class tile_builder;

    // a packet or a list with id beats ends with a beat of tkeep zero and tlast
    bit close_with_null = 0;

    // row values

    function logic [15:0] random_bf16();
      logic [15:0] value;
      value[15] = next_random(RANDOM_GEN) % 2 != 0;
      value[14:7] = 8'(118 + urand(19));
      value[6:0] = 7'(next_random(RANDOM_GEN));
      if (urand(40) == 0)
        value[14:0] = '0;
      return value;
    endfunction

    function logic [255:0] random_row();
      logic [255:0] row;
      for (int i = 0; i < ELEMENTS; i++)
        row[16*i +: 16] = random_bf16();
      return row;
    endfunction

    function tile_spec new_spec(int size);
      tile_spec spec;
      spec = new(size);
      for (int v = 0; v < size; v++)
        spec.rows[v] = random_row();
      return spec;
    endfunction

    // stream encoding

    function void push_ids(tile_run t, bit to_list, id_beat_t beat);
      if (to_list)
        t.model.hlist.push_back(beat);
      else
        t.model.vinc.push_back(beat);
    endfunction

    function void encode_ids(tile_run t, bit to_list, int ids[$], int style);
      id_beat_t beat;
      int position;
      int count;
      int take;
      int slots[$];
      bit used [8];

      count = ids.size();
      if (count == 0) begin
        if (!to_list) begin
          beat.data = (style != 0) ? junk64() : '0;
          beat.keep = '0;
          beat.last = 1'b1;
          push_ids(t, to_list, beat);
        end
        return;
      end

      position = 0;
      while (position < count) begin
        if (style != 0 && urand(20) == 0) begin
          beat.data = junk64();
          beat.keep = '0;
          beat.last = 1'b0;
          push_ids(t, to_list, beat);
        end
        take = (style == 0) ? 8 : 1 + urand(8);
        if (take > count - position)
          take = count - position;
        for (int i = 0; i < 8; i++)
          used[i] = (style == 0) ? (i < take) : 0;
        if (style != 0) begin
          slots.delete();
          for (int i = 0; i < 8; i++)
            slots.push_back(i);
          slots = shuffled(slots);
          for (int k = 0; k < take; k++)
            used[slots[k]] = 1;
        end
        beat.data = (style != 0) ? junk64() : '0;
        beat.keep = '0;
        for (int i = 0; i < 8; i++)
          if (used[i]) begin
            beat.data[8*i +: 8] = 8'(ids[position]);
            beat.keep[i] = 1'b1;
            position++;
          end
        beat.last = (position == count);
        if (beat.last && close_with_null) begin
          beat.last = 1'b0;
          push_ids(t, to_list, beat);
          beat.data = (style != 0) ? junk64() : '0;
          beat.keep = '0;
          beat.last = 1'b1;
        end
        push_ids(t, to_list, beat);
      end
    endfunction

    // The header takes the list's first ids under tkeep[7:2]: none, all it can
    // hold, or a random number in between, unless the spec fixes the count.
    // Its tkeep[1:0], unless the spec fixes it, and its unkept bytes are
    // random, because the design must ignore them.
    function void encode_list(tile_run t, int hyperedge_id, int degree, int ids[$], int header_ids, int keep_low,
                              int style);
      id_beat_t head;
      id_beat_t tail;
      int most;
      int slots[$];
      int chosen[$];
      int rest[$];

      most = (ids.size() < 6) ? ids.size() : 6;
      if (header_ids < 0) begin
        case (urand(4))
          0: header_ids = 0;
          1: header_ids = most;
          default: header_ids = urand(most + 1);
        endcase
      end
      if (header_ids > most)
        header_ids = most;

      for (int i = 2; i < 8; i++)
        slots.push_back(i);
      if (style != 0)
        slots = shuffled(slots);
      for (int k = 0; k < header_ids; k++)
        chosen.push_back(slots[k]);
      chosen.sort();

      head.data = junk64();
      head.data[7:0] = 8'(hyperedge_id);
      head.data[15:8] = 8'(degree);
      head.keep = {6'b000000, 2'(next_random(RANDOM_GEN))};
      if (keep_low >= 0)
        head.keep[1:0] = 2'(keep_low);
      foreach (chosen[k]) begin
        head.data[8*chosen[k] +: 8] = 8'(ids[k]);
        head.keep[chosen[k]] = 1'b1;
      end
      for (int k = header_ids; k < ids.size(); k++)
        rest.push_back(ids[k]);
      head.last = (rest.size() == 0);

      // now and then a full header is closed by an empty beat instead
      if (head.last && style != 0 && urand(8) == 0) begin
        head.last = 1'b0;
        t.model.hlist.push_back(head);
        tail.data = junk64();
        tail.keep = '0;
        tail.last = 1'b1;
        t.model.hlist.push_back(tail);
        return;
      end
      t.model.hlist.push_back(head);
      encode_ids(t, 1, rest, style);
    endfunction

    function tile_run build_tile(tile_spec spec, string name);
      tile_run t;
      row_beat_t row;
      int count [CAPACITY];
      int degree;

      t = new(spec.size, name);
      for (int v = 0; v < spec.size; v++) begin
        row.data = spec.rows[v];
        row.last = spec.row_last[v];
        t.model.vrow.push_back(row);
      end
      for (int e = 0; e < CAPACITY; e++)
        count[e] = 0;
      for (int v = 0; v < spec.size; v++) begin
        encode_ids(t, 0, spec.packets[v], spec.packet_style);
        for (int k = 0; k < spec.packets[v].size(); k++)
          if (spec.packets[v][k] < spec.size)
            count[spec.packets[v][k]]++;
      end
      for (int e = 0; e < spec.size; e++) begin
        degree = count[e] + spec.degree_adjust[e];
        if (degree < 0)
          degree = 0;
        if (degree > 255)
          degree = 255;
        encode_list(t, spec.header[e], degree, spec.lists[e], spec.header_ids[e], spec.header_keep_low[e],
                    spec.list_style);
      end
      t.finish();
      return t;
    endfunction

    // trace shapes

    // Groups of four consecutive ids take one id of each bank (id mod 4), in
    // random order, as long as the banks last.
    function int_queue bank_groups(int_queue ids);
      int by_bank [4][$];
      int order[$];
      int result[$];
      bit any;
      foreach (ids[k])
        by_bank[ids[k] % 4].push_back(ids[k]);
      for (int b = 0; b < 4; b++)
        by_bank[b] = shuffled(by_bank[b]);
      any = 1;
      while (any) begin
        order.delete();
        for (int b = 0; b < 4; b++)
          if (by_bank[b].size() > 0)
            order.push_back(b);
        any = (order.size() > 0);
        order = shuffled(order);
        foreach (order[k])
          result.push_back(by_bank[order[k]].pop_front());
      end
      return result;
    endfunction

    function void transpose(tile_spec spec, bit grouped);
      for (int e = 0; e < spec.size; e++)
        spec.lists[e].delete();
      for (int v = 0; v < spec.size; v++)
        for (int k = 0; k < spec.packets[v].size(); k++)
          if (spec.packets[v][k] < spec.size)
            spec.lists[spec.packets[v][k]].push_back(v);
      if (grouped)
        for (int e = 0; e < spec.size; e++)
          spec.lists[e] = bank_groups(spec.lists[e]);
    endfunction

    function int_queue random_permutation(int count);
      int perm[$];
      for (int i = 0; i < count; i++)
        perm.push_back(i);
      return shuffled(perm);
    endfunction

    // Every vertex has two hyperedges in each bank and every hyperedge two
    // vertices in each bank, so both stages see each bank once in every group
    // of four ids.
    function tile_spec gen_even(int size);
      tile_spec spec;
      int per;
      int first[$];
      int second[$];
      bit clash;
      spec = new_spec(size);
      per = size / 4;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++) begin
          first = random_permutation(per);
          do begin
            second = random_permutation(per);
            clash = 0;
            for (int i = 0; i < per; i++)
              if (first[i] == second[i])
                clash = 1;
          end while (clash);
          for (int i = 0; i < per; i++) begin
            spec.packets[4*i + a].push_back(4*first[i] + b);
            spec.packets[4*i + a].push_back(4*second[i] + b);
          end
        end
      for (int v = 0; v < size; v++)
        spec.packets[v] = bank_groups(spec.packets[v]);
      transpose(spec, 1);
      return spec;
    endfunction

    // vertex v belongs to hyperedges v+shift to v+shift+7, modulo the size
    function tile_spec gen_overlap(int size, int shift);
      tile_spec spec;
      spec = new_spec(size);
      for (int v = 0; v < size; v++)
        for (int k = 0; k < 8; k++)
          spec.packets[v].push_back((v + shift + k + 2*size) % size);
      transpose(spec, 0);
      return spec;
    endfunction

    function tile_spec gen_uniform(int size, int per_vertex);
      tile_spec spec;
      spec = new_spec(size);
      for (int v = 0; v < size; v++)
        for (int k = 0; k < per_vertex; k++)
          spec.packets[v].push_back(urand(size));
      transpose(spec, 0);
      return spec;
    endfunction

    // Banks pair up in blocks of two vertices and two hyperedges, and a block of
    // vertices meets a block of hyperedges of about the same number, so the
    // hyperedges complete nearly in order and the stages overlap.
    function tile_spec gen_banded(int size);
      tile_spec spec;
      int blocks;
      int key[$];
      int order[$];
      int swap;
      spec = new_spec(size);
      blocks = size / 8;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++) begin
          key.delete();
          order.delete();
          for (int m = 0; m < blocks; m++) begin
            key.push_back(4*m + urand(10));
            order.push_back(m);
          end
          for (int i = 1; i < blocks; i++)
            for (int j = i; j > 0 && key[order[j-1]] > key[order[j]]; j--) begin
              swap = order[j];
              order[j] = order[j-1];
              order[j-1] = swap;
            end
          for (int m = 0; m < blocks; m++)
            for (int x = 0; x < 2; x++)
              for (int y = 0; y < 2; y++)
                spec.packets[4*(2*m + x) + a].push_back(4*(2*order[m] + y) + b);
        end
      for (int v = 0; v < size; v++)
        spec.packets[v] = bank_groups(spec.packets[v]);
      transpose(spec, 1);
      return spec;
    endfunction

    function tile_spec gen_random(int size);
      tile_spec spec;
      int per_vertex;
      spec = new_spec(size);
      for (int v = 0; v < size; v++) begin
        per_vertex = urand(8) == 0 ? 0 : urand(13);
        for (int k = 0; k < per_vertex; k++)
          spec.packets[v].push_back(urand(size));
      end
      transpose(spec, 0);
      for (int e = 0; e < size; e++)
        if (urand(4) == 0)
          spec.lists[e] = shuffled(spec.lists[e]);
      spec.packet_style = 1;
      spec.list_style = 1;
      return spec;
    endfunction

    // Slot banks of one block of four rows of n ids: every four consecutive
    // slots take the four banks, and no row takes a bank twice.
    function bit spread_block(int n, output int banks [16]);
      bit in_group [4];
      bit in_row [4];
      int choices[$];
      for (int p = 0; p < 4 * n; p++) begin
        if (p % 4 == 0)
          in_group = '{0, 0, 0, 0};
        if (p % n == 0)
          in_row = '{0, 0, 0, 0};
        choices.delete();
        for (int b = 0; b < 4; b++)
          if (!in_group[b] && !in_row[b])
            choices.push_back(b);
        if (choices.size() == 0)
          return 0;
        banks[p] = choices[urand(choices.size())];
        in_group[banks[p]] = 1;
        in_row[banks[p]] = 1;
      end
      return 1;
    endfunction

    // Slot banks of one stream of 128 rows of n ids, in windows of four
    // blocks. A window repeats one random block under four bank renamings that
    // send each bank to every bank once, in random block order, so each pair
    // of row bank and slot bank occurs n times in every window.
    function int_queue spread_slots(int n);
      int result[$];
      int banks [16];
      int rename [4];
      int outer[$];
      int inner[$];
      int blocks[$];
      for (int w = 0; w < 8; w++) begin
        while (!spread_block(n, banks))
          ;
        outer = random_permutation(4);
        inner = random_permutation(4);
        blocks = random_permutation(4);
        foreach (blocks[j]) begin
          for (int b = 0; b < 4; b++)
            rename[b] = outer[(inner[b] + blocks[j]) % 4];
          for (int p = 0; p < 4 * n; p++)
            result.push_back(rename[banks[p]]);
        end
      end
      return result;
    endfunction

    // Every vertex in n hyperedges and every hyperedge with n vertices, with
    // one id of each bank in every four consecutive incidences of both
    // streams. An incidence joins a vertex slot and a hyperedge slot of the
    // same pair of banks, chosen at random over the tile, or within the same
    // window of 16 rows so that hyperedges complete nearly in order.
    function tile_spec gen_spread(int n, bit windowed);
      tile_spec spec;
      int first[$];
      int second[$];
      int vertex_slots [4][4][$];
      int edge_slots [4][4][$];
      int chunk[$];
      int edge_of [512];
      int vertex_of [512];
      int p;
      int q;

      spec = new_spec(128);
      first = spread_slots(n);
      second = spread_slots(n);
      foreach (first[k])
        vertex_slots[(k / n) % 4][first[k]].push_back(k);
      foreach (second[k])
        edge_slots[second[k]][(k / n) % 4].push_back(k);

      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++) begin
          if (windowed) begin
            for (int w = 0; w < 8; w++) begin
              chunk.delete();
              for (int k = 0; k < n; k++)
                chunk.push_back(edge_slots[a][b][n*w + k]);
              chunk = shuffled(chunk);
              for (int k = 0; k < n; k++)
                edge_slots[a][b][n*w + k] = chunk[k];
            end
          end else begin
            edge_slots[a][b] = shuffled(edge_slots[a][b]);
          end
          for (int k = 0; k < vertex_slots[a][b].size(); k++) begin
            p = vertex_slots[a][b][k];
            q = edge_slots[a][b][k];
            edge_of[p] = q / n;
            vertex_of[q] = p / n;
          end
        end

      for (int k = 0; k < 128 * n; k++) begin
        spec.packets[k / n].push_back(edge_of[k]);
        spec.lists[k / n].push_back(vertex_of[k]);
      end
      for (int e = 0; e < 128; e++)
        spec.header_ids[e] = 6;
      return spec;
    endfunction

    // hyperedge id in bank b other than avoid, at or above low
    function int pick_in_bank(int size, int b, int avoid, int low);
      int choices[$];
      for (int e = low; e < size; e++)
        if (e % 4 == b && e != avoid)
          choices.push_back(e);
      if (choices.size() == 0)
        return -1;
      return choices[urand(choices.size())];
    endfunction

  endclass

  // bench state, sampled at every core edge

  int lite_cycle = 0;
  bit lite_phase_sampled = 1'b0;
  bit last_edge_lite = 1'b0;
  bit checks_on = 1'b0;
  logic [7:0] core_reset_history = '1;
  logic [7:0] lite_reset_history = '1;
  int lite_epoch = 0;
  int lite_release_cycle = -1;
  int last_read_lite_cycle = -1;
  int last_progress = 0;
  int flush_cycle = -10;

  bit vrow_fire = 0;
  bit vinc_fire = 0;
  bit hlist_fire = 0;
  bit vout_fire = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  logic [1:0] b_resp_seen = '0;
  logic [1:0] r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;
  bit write_open = 0;
  bit read_open = 0;

  // previous values for the stability checks
  logic prev_vout_valid = 0;
  logic prev_vout_ready = 0;
  logic [256:0] prev_vout = '0;
  logic [2:0] prev_in_valid = '0;
  logic [2:0] prev_in_ready = '0;
  logic [256:0] prev_vrow = '0;
  logic [72:0] prev_vinc = '0;
  logic [72:0] prev_hlist = '0;
  logic prev_bvalid = 0;
  logic prev_bready = 0;
  logic [1:0] prev_bresp = '0;
  logic prev_rvalid = 0;
  logic prev_rready = 0;
  logic [33:0] prev_r = '0;
  logic [1:0] prev_aw_w_valid = '0;
  logic [1:0] prev_aw_w_ready = '0;
  logic [43:0] prev_aw_w = '0;
  logic prev_arvalid = 0;
  logic prev_arready = 0;
  logic [7:0] prev_araddr = '0;

  // stream drivers
  tile_run vrow_q [$];
  tile_run vinc_q [$];
  tile_run hlist_q [$];
  tile_run out_q [$];
  int stream_pos [3] = '{0, 0, 0};
  int stream_since [3] = '{-1, -1, -1};
  int idle_percent [3] = '{0, 0, 0};
  int out_row = 0;
  int vout_ready_percent = 100;
  bit vout_hold = 0;
  int vout_hold_until = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  bit rready_hold = 0;
  bit bready_hold = 0;
  int lite_skew = 0;

  // register model
  int tile_size_value = 0;
  logic [4:0] flags_must = '0;
  tile_run last_tile = null;
  tile_run arm_target = null;
  int tile_count = 0;
  tile_run finished [$];

  // clock, lite phase and drivers

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic tile_run stream_head(int stream);
    case (stream)
      VROW: return vrow_q[0];
      VINC: return vinc_q[0];
      default: return hlist_q[0];
    endcase
  endfunction

  function automatic int stream_count(int stream);
    case (stream)
      VROW: return vrow_q.size();
      VINC: return vinc_q.size();
      default: return hlist_q.size();
    endcase
  endfunction

  function automatic void stream_pop(int stream);
    case (stream)
      VROW: void'(vrow_q.pop_front());
      VINC: void'(vinc_q.pop_front());
      default: void'(hlist_q.pop_front());
    endcase
  endfunction

  function automatic bit may_start(tile_run t, int stream, int beat);
    pace_t pace;
    int dep_edge;
    pace = t.pace_of(stream, beat);
    if (cycle < stream_since[stream] + pace.gap)
      return 0;
    if (pace.dep_stream >= 0) begin
      dep_edge = t.edge_of(pace.dep_stream, pace.dep_beat);
      if (dep_edge < 0 || cycle < dep_edge + pace.dep_delay)
        return 0;
    end
    if (idle_percent[stream] > 0 && chance(RANDOM_DRIVE, idle_percent[stream]))
      return 0;
    return 1;
  endfunction

  function automatic void present(int stream, tile_run t, int beat);
    case (stream)
      VROW: begin
        s_vrow_tdata = t.model.vrow[beat].data;
        s_vrow_tlast = t.model.vrow[beat].last;
        s_vrow_tvalid = 1'b1;
      end
      VINC: begin
        s_vinc_tdata = t.model.vinc[beat].data;
        s_vinc_tkeep = t.model.vinc[beat].keep;
        s_vinc_tlast = t.model.vinc[beat].last;
        s_vinc_tvalid = 1'b1;
      end
      default: begin
        s_hlist_tdata = t.model.hlist[beat].data;
        s_hlist_tkeep = t.model.hlist[beat].keep;
        s_hlist_tlast = t.model.hlist[beat].last;
        s_hlist_tvalid = 1'b1;
      end
    endcase
  endfunction

  function automatic bit presenting(int stream);
    case (stream)
      VROW: return s_vrow_tvalid;
      VINC: return s_vinc_tvalid;
      default: return s_hlist_tvalid;
    endcase
  endfunction

  function automatic void withdraw(int stream);
    case (stream)
      VROW: s_vrow_tvalid = 1'b0;
      VINC: s_vinc_tvalid = 1'b0;
      default: s_hlist_tvalid = 1'b0;
    endcase
  endfunction

  function automatic bit fired(int stream);
    case (stream)
      VROW: return vrow_fire;
      VINC: return vinc_fire;
      default: return hlist_fire;
    endcase
  endfunction

  function automatic void drive_stream(int stream);
    tile_run t;
    if (fired(stream) && stream_count(stream) > 0) begin
      withdraw(stream);
      stream_pos[stream]++;
      if (stream_pos[stream] == stream_head(stream).beats(stream)) begin
        stream_pop(stream);
        stream_pos[stream] = 0;
      end
      stream_since[stream] = -1;
    end
    if (!presenting(stream) && stream_count(stream) > 0) begin
      t = stream_head(stream);
      if (stream_since[stream] < 0)
        stream_since[stream] = cycle;
      if (may_start(t, stream, stream_pos[stream]))
        present(stream, t, stream_pos[stream]);
    end
  endfunction

  always @(negedge clk) begin
    lite_phase = ~lite_phase;
    scan_in = 16'(next_random(RANDOM_DRIVE));
    for (int s = 0; s < 3; s++)
      drive_stream(s);
    // m_vout_tvalid is undefined until the edge after the opening reset is first sampled, so no beat is taken
    // before the checks start
    m_vout_tready = !vout_hold && (vout_ready_percent >= 100 || chance(RANDOM_DRIVE, vout_ready_percent)) &&
                    cycle >= vout_hold_until && checks_on;
    drive_idle_junk();
  end

  // sampling, checks and the result monitor

  function automatic void accept_beat(int stream, string port);
    tile_run t;
    int beat;
    if (stream_count(stream) == 0) begin
      fail({port, " beat taken with none offered"});
      return;
    end
    t = stream_head(stream);
    beat = stream_pos[stream];
    t.set_edge(stream, beat, cycle);
    if (t.first_edge < 0)
      t.first_edge = cycle;
    if (t.order_reported)
      return;
    if (t.arm_edge < 0 || cycle <= t.arm_edge) begin
      t.order_reported = 1;
      fail($sformatf("%s beat %0d of tile %0d (%s) taken %0s", port, beat, t.number, t.name,
                     t.arm_note != "" ? t.arm_note : "before its size write was taken"));
    end
    if (t.previous != null && (!t.previous.done || cycle <= t.previous.done_edge)) begin
      t.order_reported = 1;
      fail($sformatf("%s beat %0d of tile %0d (%s) taken before tile %0d sent its last row",
                     port, beat, t.number, t.name, t.previous.number));
    end
  endfunction

  function automatic void check_row();
    tile_run t;
    int r;
    logic [15:0] got;
    logic [15:0] want;
    if (out_q.size() == 0) begin
      fail("result row sent with no tile expected");
      return;
    end
    t = out_q[0];
    r = out_row;
    t.vout_edge[r] = cycle;
    if (m_vout_tlast !== (r == t.size - 1))
      fail($sformatf("tile %0d (%s) row %0d: m_vout_tlast %b, expected %b", t.number, t.name, r,
                     m_vout_tlast, r == t.size - 1));
    if (t.model.defined[r] && m_vout_tdata !== t.model.result[r]) begin
      for (int i = 0; i < ELEMENTS; i++) begin
        got = m_vout_tdata[16*i +: 16];
        want = t.model.result[r][16*i +: 16];
        if (got !== want) begin
          fail($sformatf("tile %0d (%s) row %0d element %0d: got %h, model %h", t.number, t.name, r, i,
                         got, want));
          break;
        end
      end
    end
    rows_checked++;
    out_row++;
    if (out_row == t.size) begin
      t.done = 1;
      t.done_edge = cycle;
      flags_must |= t.model.flags & CORE_FLAGS;
      finished.push_back(t);
      tiles_checked++;
      void'(out_q.pop_front());
      out_row = 0;
    end
  endfunction

  // From the cycle after the beat that ends packet or list N-2, the port's
  // tready is never high in two consecutive cycles, up to the tile's last beat.
  function automatic void check_tail(int stream, string port, bit ready);
    tile_run t;
    int tail;
    int tail_edge;
    if (stream_count(stream) == 0)
      return;
    t = stream_head(stream);
    tail = (stream == VINC) ? t.vinc_tail_beat : t.hlist_tail_beat;
    if (tail < 0 || t.tail_reported)
      return;
    tail_edge = t.edge_of(stream, tail);
    if (tail_edge < 0 || cycle < tail_edge + 2)
      return;
    if (ready && prev_in_ready[stream]) begin
      t.tail_reported = 1;
      fail($sformatf("%s of tile %0d (%s): tready high in two consecutive cycles after the beat that ends its %0s N-2, taken at edge %0d",
                     port, t.number, t.name, stream == VINC ? "packet" : "list", tail_edge));
    end
  endfunction

  function automatic void sample_core();
    bit quiet;
    quiet = core_reset_history[2] || core_reset_history[3];

    vrow_fire = (s_vrow_tvalid === 1'b1) && (s_vrow_tready === 1'b1);
    vinc_fire = (s_vinc_tvalid === 1'b1) && (s_vinc_tready === 1'b1);
    hlist_fire = (s_hlist_tvalid === 1'b1) && (s_hlist_tready === 1'b1);
    vout_fire = (m_vout_tvalid === 1'b1) && (m_vout_tready === 1'b1);

    if (checks_on) begin
      if ($isunknown({s_vrow_tready, s_vinc_tready, s_hlist_tready, m_vout_tvalid}))
        fail($sformatf("unknown stream control output: tready %b %b %b, m_vout_tvalid %b",
                       s_vrow_tready, s_vinc_tready, s_hlist_tready, m_vout_tvalid));
      if (m_vout_tvalid === 1'b1 && $isunknown({m_vout_tlast, m_vout_tdata}))
        fail("unknown m_vout_tdata or m_vout_tlast while valid");
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out %h with scan_en low", scan_out));
      if (quiet && (s_vrow_tready !== 1'b0 || s_vinc_tready !== 1'b0 || s_hlist_tready !== 1'b0 ||
                    m_vout_tvalid !== 1'b0))
        fail("stream ready or m_vout_tvalid high while the core is in reset");

      if (core_reset_history[3:0] == 0 && prev_vout_valid && !prev_vout_ready &&
          (m_vout_tvalid !== 1'b1 || {m_vout_tlast, m_vout_tdata} !== prev_vout))
        fail("m_vout_ changed or dropped valid before it was taken");
      if (cycle - flush_cycle > 1) begin
        if (prev_in_valid[VROW] && !prev_in_ready[VROW] &&
            (!s_vrow_tvalid || {s_vrow_tlast, s_vrow_tdata} !== prev_vrow))
          fail("bench: s_vrow_ beat changed before it was taken");
        if (prev_in_valid[VINC] && !prev_in_ready[VINC] &&
            (!s_vinc_tvalid || {s_vinc_tlast, s_vinc_tkeep, s_vinc_tdata} !== prev_vinc))
          fail("bench: s_vinc_ beat changed before it was taken");
        if (prev_in_valid[HLIST] && !prev_in_ready[HLIST] &&
            (!s_hlist_tvalid || {s_hlist_tlast, s_hlist_tkeep, s_hlist_tdata} !== prev_hlist))
          fail("bench: s_hlist_ beat changed before it was taken");
      end
    end

    if (checks_on) begin
      check_tail(VINC, "s_vinc_", s_vinc_tready === 1'b1);
      check_tail(HLIST, "s_hlist_", s_hlist_tready === 1'b1);
    end

    port_rules_core();
    if (vrow_fire)
      accept_beat(VROW, "s_vrow_");
    if (vinc_fire)
      accept_beat(VINC, "s_vinc_");
    if (hlist_fire)
      accept_beat(HLIST, "s_hlist_");
    if (vout_fire)
      check_row();
    if (vrow_fire || vinc_fire || hlist_fire || vout_fire)
      last_progress = cycle;

    prev_vout_valid = (m_vout_tvalid === 1'b1);
    prev_vout_ready = (m_vout_tready === 1'b1);
    prev_vout = {m_vout_tlast, m_vout_tdata};
    prev_in_valid = {s_hlist_tvalid, s_vinc_tvalid, s_vrow_tvalid};
    prev_in_ready = {s_hlist_tready === 1'b1, s_vinc_tready === 1'b1, s_vrow_tready === 1'b1};
    prev_vrow = {s_vrow_tlast, s_vrow_tdata};
    prev_vinc = {s_vinc_tlast, s_vinc_tkeep, s_vinc_tdata};
    prev_hlist = {s_hlist_tlast, s_hlist_tkeep, s_hlist_tdata};
  endfunction

  function automatic void sample_lite();
    bit quiet;
    bit settling;
    lite_cycle++;
    lite_reset_history = {lite_reset_history[6:0], s_axil_aresetn !== 1'b1};
    quiet = lite_reset_history[2] || lite_reset_history[3];
    settling = (lite_reset_history[3:0] != 0);
    if (!lite_reset_history[0] && lite_reset_history[1])
      lite_release_cycle = lite_cycle;

    aw_fire = (s_axil_awvalid === 1'b1) && (s_axil_awready === 1'b1);
    w_fire = (s_axil_wvalid === 1'b1) && (s_axil_wready === 1'b1);
    b_fire = (s_axil_bvalid === 1'b1) && (s_axil_bready === 1'b1);
    ar_fire = (s_axil_arvalid === 1'b1) && (s_axil_arready === 1'b1);
    r_fire = (s_axil_rvalid === 1'b1) && (s_axil_rready === 1'b1);
    b_resp_seen = s_axil_bresp;
    r_resp_seen = s_axil_rresp;
    r_data_seen = s_axil_rdata;

    if (checks_on) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        fail("unknown bresp while bvalid");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        fail("unknown rresp or rdata while rvalid");
      if (quiet && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
                    s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite ready or valid high while the register port is in reset");
      if (aw_fire != w_fire)
        fail($sformatf("write address and data taken apart: aw %b w %b", aw_fire, w_fire));
      if (aw_fire && core_reset_history[5:2] == 4'b1111)
        fail("write taken although awready should be low for a core reset");
      if (!settling) begin
        if (prev_bvalid && !prev_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== prev_bresp))
          fail("bvalid dropped or bresp changed before bready");
        if (prev_rvalid && !prev_rready && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== prev_r))
          fail("rvalid dropped or rdata changed before rready");
        if (prev_aw_w_valid[0] && !prev_aw_w_ready[0] &&
            (!s_axil_awvalid || s_axil_awaddr !== prev_aw_w[43:36]))
          fail("bench: awaddr changed before it was taken");
        if (prev_aw_w_valid[1] && !prev_aw_w_ready[1] &&
            (!s_axil_wvalid || {s_axil_wdata, s_axil_wstrb} !== prev_aw_w[35:0]))
          fail("bench: wdata changed before it was taken");
        if (prev_arvalid && !prev_arready && (!s_axil_arvalid || s_axil_araddr !== prev_araddr))
          fail("bench: araddr changed before it was taken");
      end
      if (s_axil_bvalid === 1'b1 && !write_open)
        fail("write response with no write taken");
      if (s_axil_rvalid === 1'b1 && !read_open)
        fail("read response with no read taken");
      if (aw_fire && write_open)
        fail("write taken before the previous write was answered");
      if (ar_fire && read_open)
        fail("read taken before the previous read was answered");
    end

    if (b_fire)
      write_open = 0;
    if (r_fire)
      read_open = 0;
    if (aw_fire) begin
      write_open = 1;
      if (s_axil_awaddr[7:2] == ADDR_TILE_SIZE[7:2] && arm_target != null) begin
        arm_target.arm_edge = cycle;
        arm_target = null;
      end
    end
    if (ar_fire)
      read_open = 1;
    if (quiet) begin
      write_open = 0;
      read_open = 0;
      if (!lite_reset_history[3])
        lite_epoch++;
    end
    if (ar_fire)
      last_read_lite_cycle = lite_cycle;
    if (aw_fire || w_fire || b_fire || ar_fire || r_fire)
      last_progress = cycle;
    port_rules_lite();

    prev_bvalid = (s_axil_bvalid === 1'b1);
    prev_bready = s_axil_bready;
    prev_bresp = s_axil_bresp;
    prev_rvalid = (s_axil_rvalid === 1'b1);
    prev_rready = s_axil_rready;
    prev_r = {s_axil_rresp, s_axil_rdata};
    prev_aw_w_valid = {s_axil_wvalid, s_axil_awvalid};
    prev_aw_w_ready = {s_axil_wready === 1'b1, s_axil_awready === 1'b1};
    prev_aw_w = {s_axil_awaddr, s_axil_wdata, s_axil_wstrb};
    prev_arvalid = s_axil_arvalid;
    prev_arready = (s_axil_arready === 1'b1);
    prev_araddr = s_axil_araddr;
  endfunction

  // port rules of the tile sequence and the register port. The timeline follows, from the port events, the
  // STATUS value after every core edge as the interface's tile sequence gives it, from the first reset of
  // both domains until any later reset

  bit timeline_on = 0;
  bit timeline_armed = 0;
  bit timeline_busy = 0;
  int timeline_arm_edge = -1;
  int timeline_pending_arm = -1;
  int timeline_start = -1;
  int timeline_done = -100;
  int status_known_from = 1 << 30;
  logic [2:0] status_after [4];
  bit status_read_open = 0;
  int status_read_edge = -1;
  logic [2:0] status_read_states [4];
  logic [4:0] flags_must_after [4];
  bit flags_read_open = 0;
  int flags_read_edge = -1;
  logic [4:0] flags_read_required = '0;
  bit idle_junk = 0;
  logic [63:0] junk_state = 64'h0123_4567_89AB_CDEF;
  bit stream_closed [3] = '{0, 0, 0};
  int stream_closed_at [3] = '{-1, -1, -1};
  tile_run stream_closed_tile [3];

  // Payload, keep and last of every input whose valid is low take random values, or X half of the time,
  // from a generator of their own, so that the stimulus of the runs stays as it is.
  function automatic logic [63:0] next_junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 7);
    junk_state = junk_state ^ (junk_state << 17);
    return junk_state;
  endfunction

  function automatic void drive_idle_junk();
    bit unknown;
    if (!idle_junk)
      return;
    unknown = next_junk() % 2 == 0;
    if (!s_vrow_tvalid) begin
      s_vrow_tdata = unknown ? 'x : {next_junk(), next_junk(), next_junk(), next_junk()};
      s_vrow_tlast = unknown ? 1'bx : next_junk() % 2 == 0;
    end
    if (!s_vinc_tvalid) begin
      s_vinc_tdata = unknown ? 'x : next_junk();
      s_vinc_tkeep = unknown ? 'x : 8'(next_junk());
      s_vinc_tlast = unknown ? 1'bx : next_junk() % 2 == 0;
    end
    if (!s_hlist_tvalid) begin
      s_hlist_tdata = unknown ? 'x : next_junk();
      s_hlist_tkeep = unknown ? 'x : 8'(next_junk());
      s_hlist_tlast = unknown ? 1'bx : next_junk() % 2 == 0;
    end
    if (!s_axil_awvalid)
      s_axil_awaddr = unknown ? 'x : 8'(next_junk());
    if (!s_axil_wvalid) begin
      s_axil_wdata = unknown ? 'x : 32'(next_junk());
      s_axil_wstrb = unknown ? 'x : 4'(next_junk());
    end
    if (!s_axil_arvalid)
      s_axil_araddr = unknown ? 'x : 8'(next_junk());
  endfunction

  function automatic void port_rules_start();
    timeline_on = 1;
    timeline_armed = 0;
    timeline_busy = 0;
    timeline_pending_arm = -1;
    timeline_done = -100;
    status_known_from = cycle + 2;
    for (int s = 0; s < 3; s++) begin
      stream_closed[s] = 1;
      stream_closed_at[s] = cycle;
      stream_closed_tile[s] = null;
    end
  endfunction

  // A stream stays closed from the edge after a tile's last beat on it, or from reset, until the next tile
  // starts at edge S, and its first beat can be taken at S+3. Without the timeline, S is at least two
  // edges after the last row of the tile that closed the stream.
  function automatic bit stream_reopens(int s);
    tile_run t;
    t = stream_closed_tile[s];
    if (timeline_on)
      return timeline_busy && timeline_start > stream_closed_at[s] && cycle >= timeline_start + 3;
    return t == null || (t.done && cycle >= t.done_edge + 5);
  endfunction

  function automatic void port_rules_core();
    bit ready [3];
    tile_run t;
    string names [3];
    names = '{"s_vrow_", "s_vinc_", "s_hlist_"};
    ready = '{s_vrow_tready === 1'b1, s_vinc_tready === 1'b1, s_hlist_tready === 1'b1};

    if (rst_n !== 1'b1 || s_axil_aresetn !== 1'b1) begin
      timeline_on = 0;
      status_known_from = 1 << 30;
    end
    if (rst_n !== 1'b1)
      for (int s = 0; s < 3; s++)
        stream_closed[s] = 0;

    // timeline: arming at the edge after the size write, start, end of the running tile
    if (vout_fire && out_q.size() > 0 && out_row == out_q[0].size - 1)
      timeline_done = cycle;
    if (timeline_on) begin
      if (timeline_busy && timeline_start == cycle - 1)
        timeline_armed = 0;
      if (timeline_pending_arm == cycle && !timeline_armed) begin
        timeline_armed = 1;
        timeline_arm_edge = cycle;
      end
      if (timeline_busy && timeline_done == cycle - 1)
        timeline_busy = 0;
      if (!timeline_busy && timeline_armed && cycle >= timeline_arm_edge + 1 && cycle >= timeline_done + 2) begin
        timeline_busy = 1;
        timeline_start = cycle;
      end
      status_after[cycle % 4] = {1'b0, timeline_busy, timeline_armed};
      flags_must_after[cycle % 4] = flags_must;
    end

    // no beat while a stream is closed, and none taken after it closes
    for (int s = 0; s < 3; s++) begin
      if (stream_closed[s] && stream_reopens(s))
        stream_closed[s] = 0;
      if (checks_on && stream_closed[s] && ready[s])
        fail($sformatf("%stready high at edge %0d, closed since the edge after %0s %0d, before the next tile may take a beat%0s",
                       names[s], cycle, stream_closed_tile[s] == null ? "the reset at" : "the last beat of its tile at",
                       stream_closed_at[s], timeline_on && timeline_busy && timeline_start > stream_closed_at[s] ?
                       $sformatf(" (start at %0d, first beat at %0d)", timeline_start, timeline_start + 3) : ""));
      if (fired(s) && stream_count(s) > 0) begin
        t = stream_head(s);
        if (stream_pos[s] == t.beats(s) - 1) begin
          stream_closed[s] = 1;
          stream_closed_at[s] = cycle;
          stream_closed_tile[s] = t;
        end
      end
    end

    // a tile's first result row comes after every beat of its own on the three streams, and the rows of
    // vertices listed for a hyperedge whose degree is above its count are exact
    if (vout_fire && out_q.size() > 0) begin
      t = out_q[0];
      if (out_row == 0)
        for (int s = 0; s < 3; s++)
          if (t.edge_of(s, t.beats(s) - 1) < 0)
            fail($sformatf("tile %0d (%s) sent its first result row before its last beat on %0s was taken", t.number,
                           t.name, names[s]));
      if (t.model.degree_above[out_row] && t.model.defined[out_row] && m_vout_tdata !== t.model.result[out_row])
        fail($sformatf("tile %0d (%s) row %0d, listed for a hyperedge whose degree is above its count, differs from the model",
                       t.number, t.name, out_row));
    end
  endfunction

  // A read of STATUS taken at edge R returns the state after one of the core edges R-3 to R. A read of
  // FLAGS holds the flags of every tile whose last row was taken by edge R-3.
  function automatic void port_rules_lite();
    logic [2:0] value;
    if (lite_reset_history[2] || lite_reset_history[3]) begin
      status_read_open = 0;
      flags_read_open = 0;
    end
    if (aw_fire && s_axil_awaddr[7:2] == ADDR_TILE_SIZE[7:2] && s_axil_wstrb[0] && s_axil_wdata[7:0] >= 8'd1 &&
        s_axil_wdata[7:0] <= 8'd128)
      timeline_pending_arm = cycle + 1;
    if (r_fire && status_read_open) begin
      status_read_open = 0;
      value = r_data_seen[2:0];
      if (r_data_seen[31:3] != 0 || (value !== status_read_states[0] && value !== status_read_states[1] &&
                                     value !== status_read_states[2] && value !== status_read_states[3]))
        fail($sformatf("STATUS read taken at edge %0d gave %h, while the state after edges %0d to %0d was %0h %0h %0h %0h",
                       status_read_edge, r_data_seen, status_read_edge - 3, status_read_edge, status_read_states[3],
                       status_read_states[2], status_read_states[1], status_read_states[0]));
    end
    if (r_fire && flags_read_open) begin
      flags_read_open = 0;
      if ((r_data_seen[4:0] & flags_read_required) != flags_read_required)
        fail($sformatf("FLAGS read taken at edge %0d gave %b, without %b of the tiles that had ended by edge %0d",
                       flags_read_edge, r_data_seen[4:0], flags_read_required & ~r_data_seen[4:0],
                       flags_read_edge - 3));
    end
    if (ar_fire && s_axil_araddr[7:2] == ADDR_FLAGS[7:2] && timeline_on && cycle - 3 >= status_known_from) begin
      flags_read_open = 1;
      flags_read_edge = cycle;
      flags_read_required = flags_must_after[(cycle - 2) % 4];
    end
    if (ar_fire && s_axil_araddr[7:2] == ADDR_STATUS[7:2] && timeline_on && cycle - 3 >= status_known_from) begin
      status_read_open = 1;
      status_read_edge = cycle;
      for (int k = 0; k < 4; k++)
        status_read_states[k] = status_after[(cycle - k) % 4];
    end
  endfunction

  always @(posedge clk) begin
    bit lite_edge;
    cycle++;
    lite_edge = lite_phase_sampled;
    lite_phase_sampled = lite_phase;
    last_edge_lite = lite_edge;
    core_reset_history = {core_reset_history[6:0], rst_n !== 1'b1};
    sample_core();
    if (lite_edge) begin
      sample_lite();
    end else begin
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
    end
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run longer than its cycle limit");
      finish_bench();
    end
  end

  class bench_runs extends tile_builder;

    // register port

    bit write_busy = 0;
    bit read_busy = 0;

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // returns at the falling edge that follows a register clock edge
    task wait_lite();
      do
        @(negedge clk);
      while (!last_edge_lite);
    endtask

    task lite_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp, output int taken, output bit done);
      int epoch;
      int aw_wait;
      int w_wait;
      bit aw_done;
      bit w_done;
      while (write_busy)
        @(negedge clk);
      write_busy = 1;
      done = 0;
      taken = -1;
      resp = 2'bxx;
      aw_wait = 0;
      w_wait = 0;
      if (lite_skew > 0) begin
        aw_wait = int'(next_random(RANDOM_WRITE) % (lite_skew + 1));
        w_wait = int'(next_random(RANDOM_WRITE) % (lite_skew + 1));
      end
      if (!last_edge_lite)
        wait_lite();
      epoch = lite_epoch;
      aw_done = 0;
      w_done = 0;
      while (!(aw_done && w_done)) begin
        if (!aw_done && !s_axil_awvalid && aw_wait == 0) begin
          s_axil_awaddr = addr;
          s_axil_awvalid = 1'b1;
        end
        if (!w_done && !s_axil_wvalid && w_wait == 0) begin
          s_axil_wdata = data;
          s_axil_wstrb = strb;
          s_axil_wvalid = 1'b1;
        end
        if (aw_wait > 0)
          aw_wait--;
        if (w_wait > 0)
          w_wait--;
        wait_lite();
        if (aw_fire) begin
          s_axil_awvalid = 1'b0;
          aw_done = 1;
          taken = cycle;
        end
        if (w_fire) begin
          s_axil_wvalid = 1'b0;
          w_done = 1;
        end
        if (lite_epoch != epoch)
          break;
      end
      while (aw_done && w_done && lite_epoch == epoch) begin
        s_axil_bready = !bready_hold && (bready_percent >= 100 || chance(RANDOM_WRITE, bready_percent));
        wait_lite();
        if (b_fire) begin
          resp = b_resp_seen;
          done = 1;
          break;
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      write_busy = 0;
    endtask

    task lite_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                             output bit done);
      int epoch;
      int ar_wait;
      bit ar_done;
      while (read_busy)
        @(negedge clk);
      read_busy = 1;
      done = 0;
      data = 'x;
      resp = 2'bxx;
      ar_wait = (lite_skew > 0) ? int'(next_random(RANDOM_READ) % (lite_skew + 1)) : 0;
      if (!last_edge_lite)
        wait_lite();
      epoch = lite_epoch;
      ar_done = 0;
      while (!ar_done) begin
        if (!s_axil_arvalid && ar_wait == 0) begin
          s_axil_araddr = addr;
          s_axil_arvalid = 1'b1;
        end
        if (ar_wait > 0)
          ar_wait--;
        wait_lite();
        if (ar_fire) begin
          s_axil_arvalid = 1'b0;
          ar_done = 1;
        end
        if (lite_epoch != epoch)
          break;
      end
      while (ar_done && lite_epoch == epoch) begin
        s_axil_rready = !rready_hold && (rready_percent >= 100 || chance(RANDOM_READ, rready_percent));
        wait_lite();
        if (r_fire) begin
          data = r_data_seen;
          resp = r_resp_seen;
          done = 1;
          break;
        end
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      read_busy = 0;
    endtask

    function bit listed(logic [7:0] addr);
      return addr[7:2] <= 6'd2;
    endfunction

    // A write whose effect the register model follows; returns the edge at which
    // it was taken.
    task reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output int taken);
      logic [1:0] resp;
      bit done;
      lite_write(addr, data, strb, resp, taken, done);
      if (!done) begin
        fail($sformatf("write of %h to %h not answered", data, addr));
        return;
      end
      if (resp !== (listed(addr) ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("write to %h answered %b", addr, resp));
      if (addr[7:2] == ADDR_TILE_SIZE[7:2] && strb[0]) begin
        if (data[7:0] >= 1 && data[7:0] <= 128)
          tile_size_value = int'(data[7:0]);
        else
          flags_must[FLAG_SIZE_ERR] = 1;
      end
      if (addr[7:2] == ADDR_FLAGS[7:2] && strb[0])
        flags_must &= ~data[4:0];
    endtask

    task reg_read(input logic [7:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      bit done;
      lite_read(addr, data, resp, done);
      if (!done) begin
        fail($sformatf("read of %h not answered", addr));
        return;
      end
      if (resp !== (listed(addr) ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("read of %h answered %b", addr, resp));
      if (!listed(addr) && data !== 32'h0)
        fail($sformatf("read of unlisted address %h gave %h", addr, data));
      if (addr[7:2] == ADDR_TILE_SIZE[7:2] && data !== 32'(tile_size_value))
        fail($sformatf("TILE_SIZE reads %h, expected %0d", data, tile_size_value));
    endtask

    function logic [4:0] flags_may();
      logic [4:0] may;
      may = '0;
      foreach (out_q[i])
        may |= out_q[i].model.flags & CORE_FLAGS;
      foreach (vrow_q[i])
        may |= vrow_q[i].model.flags & CORE_FLAGS;
      foreach (vinc_q[i])
        may |= vinc_q[i].model.flags & CORE_FLAGS;
      foreach (hlist_q[i])
        may |= hlist_q[i].model.flags & CORE_FLAGS;
      return may;
    endfunction

    // reads FLAGS against the sticky model, clears what it may, and reads again
    task check_flags(string where);
      logic [31:0] value;
      logic [4:0] may;
      logic [4:0] clear;
      int taken;
      wait_cycles(8);
      reg_read(ADDR_FLAGS, value);
      may = flags_may();
      if (value[31:5] != 0 || (value[4:0] & ~(flags_must | may)) != 0 ||
          (value[4:0] & flags_must) != flags_must)
        fail($sformatf("%s: FLAGS reads %b, expected %b (may also hold %b)", where, value[4:0], flags_must,
                       may));
      clear = flags_must & ~may;
      if (clear != 0) begin
        reg_write(ADDR_FLAGS, 32'(clear), 4'hF, taken);
        reg_read(ADDR_FLAGS, value);
        may = flags_may();
        if ((value[4:0] & clear & ~may) != 0)
          fail($sformatf("%s: FLAGS reads %b after clearing %b", where, value[4:0], clear));
      end
    endtask

    task check_status(string where, logic [31:0] expected);
      logic [31:0] value;
      reg_read(ADDR_STATUS, value);
      if (value !== expected)
        fail($sformatf("%s: STATUS reads %h, expected %h", where, value, expected));
    endtask

    // tile sequencing

    function void queue_tile(tile_run t);
      t.number = tile_count++;
      t.previous = last_tile;
      last_tile = t;
      vrow_q.push_back(t);
      vinc_q.push_back(t);
      hlist_q.push_back(t);
      out_q.push_back(t);
    endfunction

    // The next size may only be written once the previous tile has started,
    // or it would replace the armed size instead of arming a tile of its own.
    task arm_tile(tile_run t);
      int taken;
      int limit;
      if (t.previous != null) begin
        limit = cycle + WATCHDOG_CYCLES;
        while (t.previous.first_edge < 0 && !t.previous.done && cycle < limit)
          @(negedge clk);
      end
      arm_target = t;
      reg_write(ADDR_TILE_SIZE, 32'(t.size), 4'hF, taken);
      arm_target = null;
    endtask

    task wait_idle(string where);
      int limit;
      limit = cycle + 40 * WATCHDOG_CYCLES;
      while ((out_q.size() > 0 || vrow_q.size() > 0 || vinc_q.size() > 0 || hlist_q.size() > 0) &&
             cycle < limit)
        @(negedge clk);
      if (cycle >= limit)
        fail({where, ": tiles did not finish"});
    endtask

    task run_tiles(tile_run tiles [$], string where);
      foreach (tiles[i]) begin
        queue_tile(tiles[i]);
        arm_tile(tiles[i]);
      end
      wait_idle(where);
    endtask

    task run_one(tile_run t, string where);
      tile_run tiles [$];
      tiles.push_back(t);
      run_tiles(tiles, where);
      check_flags(where);
    endtask

    // Called no earlier than the falling edge after reset edge t+2, when no
    // transfer can have been taken at the last edge.
    function void flush_core_side();
      vrow_q.delete();
      vinc_q.delete();
      hlist_q.delete();
      for (int s = 0; s < 3; s++) begin
        stream_pos[s] = 0;
        stream_since[s] = -1;
        withdraw(s);
      end
      flush_cycle = cycle;
      out_q.delete();
      out_row = 0;
      last_tile = null;
      flags_must &= ~CORE_FLAGS;
    endfunction

    // resets

    task reset_both(int cycles);
      rst_n = 1'b0;
      wait_lite();
      s_axil_aresetn = 1'b0;
      wait_cycles(cycles);
      wait_lite();
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      checks_on = 1;
      tile_size_value = 0;
      flags_must = '0;
      port_rules_start();
    endtask

    task figure(string name, real value);
      $display("FIGURE %s %0.3f", name, value);
    endtask

    // runs

    // Lists of two, two and four ids in turn, cut from one vertex sequence in
    // which every four consecutive ids take the four banks. Every hyperedge is
    // complete before its header arrives, so only the ids may set the pace.
    function tile_run gen_short_lists(int size, string name);
      tile_spec spec;
      int order[$];
      int group[$];
      int position;
      spec = new_spec(size);
      for (int v = 0; v < size; v++)
        spec.packets[v].push_back(v);
      while (order.size() < 3 * size) begin
        group.delete();
        for (int b = 0; b < 4; b++)
          group.push_back(4 * urand(size / 4) + b);
        group = shuffled(group);
        foreach (group[i])
          order.push_back(group[i]);
      end
      position = 0;
      for (int e = 0; e < size; e++)
        for (int k = 0; k < ((e % 3 == 2) ? 4 : 2); k++) begin
          spec.lists[e].push_back(order[position]);
          position++;
        end
      return build_tile(spec, name);
    endfunction

    // Every vertex has four ids. Three updates of every hyperedge come first,
    // evenly spread in random order, and the last ones follow in hyperedge
    // order, so the hyperedges complete in order at one per cycle. Every list
    // holds one vertex, and the lists are evenly spread too.
    function tile_run gen_inorder_one_id(int size, string name);
      tile_spec spec;
      tile_run t;
      int order[$];
      int vertices[$];
      for (int k = 0; k < 3; k++)
        for (int e = 0; e < size; e++)
          order.push_back(e);
      order = bank_groups(order);
      for (int e = 0; e < size; e++)
        order.push_back(e);
      spec = new_spec(size);
      foreach (order[i])
        spec.packets[i / 4].push_back(order[i]);
      vertices = bank_groups(random_permutation(size));
      for (int e = 0; e < size; e++) begin
        spec.lists[e].push_back(vertices[e]);
        spec.header_ids[e] = 6;
      end
      t = build_tile(spec, name);
      if (t.beats(VINC) != size || t.beats(HLIST) != size || !t.evenly_spread(VINC) || !t.evenly_spread(HLIST))
        fail($sformatf("bench: %s is not an evenly spread tile of single-beat packets and lists", name));
      return t;
    endfunction

    task test_workload();
      tile_run even;
      tile_run overlap;
      tile_run inorder;
      tile_run uniform;
      tile_run short_lists;
      tile_run one_id;
      tile_run tiles [$];
      real rate [11];

      even = build_tile(gen_even(128), "even");
      even.set_dep(HLIST, 0, VINC, even.beats(VINC) - 1, 32);
      overlap = build_tile(gen_overlap(128, 0), "overlap");
      overlap.set_dep(HLIST, 0, VINC, overlap.last_inc_beat[0], 24);
      inorder = build_tile(gen_overlap(128, -7), "inorder");
      inorder.set_dep(HLIST, 0, VINC, inorder.last_inc_beat[0], 24);
      uniform = build_tile(gen_uniform(128, 8), "uniform");
      uniform.set_dep(HLIST, 0, VINC, uniform.beats(VINC) - 1, 32);
      short_lists = gen_short_lists(128, "short-lists");
      short_lists.set_dep(HLIST, 0, VINC, short_lists.beats(VINC) - 1, 32);
      // the lists trail the hyperedges' last updates by 22 cycles
      one_id = gen_inorder_one_id(128, "inorder-one-id");
      one_id.set_dep(HLIST, 0, VINC, one_id.last_inc_beat[0], 22);
      tiles = '{even, overlap, inorder, uniform, short_lists, one_id};
      run_tiles(tiles, "workload");
      check_flags("workload");

      rate[0] = even.stage1_rate();
      rate[1] = even.stage2_rate();
      rate[2] = overlap.stage1_rate();
      rate[3] = overlap.stage2_rate();
      rate[4] = inorder.stage1_rate();
      rate[5] = inorder.stage2_rate();
      rate[6] = uniform.stage1_rate();
      rate[7] = uniform.stage2_rate();
      rate[8] = short_lists.stage2_rate();
      rate[9] = one_id.stage1_rate();
      rate[10] = one_id.stage2_rate();
      figure("stage1_incidences_per_cycle", rate[0]);
      figure("stage2_incidences_per_cycle", rate[1]);
      figure("overlap_stage1_incidences_per_cycle", rate[2]);
      figure("overlap_stage2_incidences_per_cycle", rate[3]);
      figure("inorder_stage1_incidences_per_cycle", rate[4]);
      figure("inorder_stage2_incidences_per_cycle", rate[5]);
      figure("uniform_stage1_incidences_per_cycle", rate[6]);
      figure("uniform_stage2_incidences_per_cycle", rate[7]);
      figure("short_lists_stage2_incidences_per_cycle", rate[8]);
      figure("inorder_one_id_stage1_incidences_per_cycle", rate[9]);
      figure("inorder_one_id_stage2_incidences_per_cycle", rate[10]);
      for (int i = 0; i < 6; i++)
        if (rate[i] < 0.95)
          fail($sformatf("evenly spread trace %s, stage %0d: %0.3f incidences per cycle, below 0.95",
                         tiles[i / 2].name, i % 2 + 1, rate[i]));
      if (rate[8] < 0.95)
        fail($sformatf("evenly spread trace short-lists, stage 2: %0.3f incidences per cycle, below 0.95", rate[8]));
      for (int i = 9; i < 11; i++)
        if (rate[i] < 0.95)
          fail($sformatf("evenly spread trace inorder-one-id, stage %0d: %0.3f incidences per cycle, below 0.95", i - 8,
                         rate[i]));
    endtask

    // Each packet completes the hyperedge of its own number with the id in byte
    // v mod 8, after ids of later hyperedges that take the other three banks in
    // turn, so that no lane queue fills and dispatch never stalls. The packets
    // are 40 cycles apart, so the intake and the issue are otherwise idle.
    function tile_run gen_handoff(int size, bit one_beat, string name);
      tile_spec spec;
      tile_run t;
      int filler;
      spec = new_spec(size);
      for (int v = 0; v < size; v++) begin
        for (int k = 0; k < v % 8; k++) begin
          filler = pick_in_bank(size, (v + 1 + k % 3) % 4, -1, v + 1);
          if (filler >= 0)
            spec.packets[v].push_back(filler);
        end
        spec.packets[v].push_back(v);
      end
      transpose(spec, 0);
      if (one_beat)
        for (int e = 0; e < size - 1; e++) begin
          while (spec.lists[e].size() > 6)
            void'(spec.lists[e].pop_back());
          spec.header_ids[e] = 6;
        end

      // the last list needs a second beat after its header to be measured
      for (int k = 0; k < 9; k++)
        spec.lists[size - 1].push_back(urand(size));
      spec.header_ids[size - 1] = 0;
      t = build_tile(spec, name);
      for (int b = 0; b < t.beats(VINC); b++)
        t.set_gap(VINC, b, 40);
      return t;
    endfunction

    task test_handoff();
      tile_run tiles [$];
      int worst;
      int value;
      int measured;
      string line;
      int early;
      int single;
      tiles.push_back(gen_handoff(32, 0, "handoff-a"));
      tiles.push_back(gen_handoff(24, 0, "handoff-b"));
      tiles.push_back(gen_handoff(24, 1, "handoff-one-beat"));
      foreach (tiles[i])
        run_one(tiles[i], "handoff");
      worst = -1000;
      measured = 0;
      foreach (tiles[i]) begin
        line = "";
        early = -1;
        for (int e = 0; e < tiles[i].size; e++) begin
          value = tiles[i].handoff(e);
          line = {line, $sformatf(" %0d", value)};
          if (value == -1000) begin
            fail($sformatf("%s: no hand-off measurement for hyperedge %0d", tiles[i].name, e));
            continue;
          end
          measured++;
          if (value > worst)
            worst = value;
          if (value < 1 && early < 0)
            early = e;
        end
        $display("%s hand-off by hyperedge:%s", tiles[i].name, line);
        single = 0;
        for (int e = 0; e < tiles[i].size; e++)
          single += (tiles[i].list_first_beat[e] == tiles[i].list_last_beat[e]);
        $display("%s: %0d of %0d lists are a single beat", tiles[i].name, single, tiles[i].size);
        if (tiles[i].name == "handoff-one-beat" && single != tiles[i].size - 1)
          fail($sformatf("bench: %s has %0d single-beat lists, expected %0d", tiles[i].name, single,
                         tiles[i].size - 1));
        if (early >= 0)
          fail($sformatf("%s: hand-off of %0d cycles for hyperedge %0d: s_hlist_ took the second beat after its header before the hyperedge was complete",
                         tiles[i].name, tiles[i].handoff(early), early));
      end
      figure("handoff_cycles", real'(worst));
      if (measured == 0 || worst > 13)
        fail($sformatf("worst hand-off %0d cycles over %0d hyperedges, limit 13", worst, measured));
    endtask

    // Every vertex updates the hub hyperedge and one hyperedge of each other
    // bank; every list holds vertex 0 and one vertex of each other bank. Gaps on
    // the streams set the hub's recurrence to 4 + bubble cycles in both stages.
    function tile_run gen_hub(int size, int hub, int bubble, bit random_gaps, string name);
      tile_spec spec;
      tile_run t;
      int pick;
      spec = new_spec(size);
      for (int v = 0; v < size; v++) begin
        spec.packets[v].push_back(hub);
        for (int b = 1; b < 4; b++) begin
          pick = pick_in_bank(size, (hub + b) % 4, hub, 0);
          spec.packets[v].push_back(pick);
        end
        spec.packets[v] = shuffled(spec.packets[v]);
      end
      for (int e = 0; e < size; e++) begin
        spec.lists[e].push_back(0);
        for (int b = 1; b < 4; b++)
          spec.lists[e].push_back(pick_in_bank(size, b, 0, 1));
        spec.lists[e] = shuffled(spec.lists[e]);
      end
      t = build_tile(spec, name);
      for (int b = 0; b < t.beats(VINC); b++) begin
        pick = random_gaps ? urand(3) : bubble;
        t.set_gap(VINC, b, pick == 0 ? 0 : 3 + pick);
        t.set_gap(VROW, b, pick == 0 ? 0 : 3 + pick);
      end
      // a header is offered 3 + bubble cycles after the one before it was
      // taken, whether its ids stand in the header or in a beat of their own
      for (int e = 1; e < size; e++) begin
        pick = random_gaps ? urand(3) : bubble;
        if (pick != 0)
          t.set_dep(HLIST, t.list_first_beat[e], HLIST, t.list_first_beat[e - 1], 3 + pick);
      end
      t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 32);
      return t;
    endfunction

    task test_hub();
      tile_run tiles [$];
      tiles.push_back(gen_hub(64, 5, 0, 0, "hub-bubble0"));
      tiles.push_back(gen_hub(64, 6, 1, 0, "hub-bubble1"));
      tiles.push_back(gen_hub(64, 7, 2, 0, "hub-bubble2"));
      tiles.push_back(gen_hub(64, 4, 0, 1, "hub-mixed"));
      run_tiles(tiles, "hub");
      check_flags("hub");

      // The hub must recur every 4 + bubble cycles at the ports, or the run
      // has not made the case it is meant to make.
      for (int i = 0; i < 3; i++) begin
        int on_time [2];
        int intervals [2];
        int last_header;
        real mean [2];
        on_time = '{0, 0};
        intervals = '{0, 0};
        for (int b = 1; b < tiles[i].beats(VINC); b++) begin
          intervals[0]++;
          if (tiles[i].vinc_edge[b] - tiles[i].vinc_edge[b - 1] == 4 + i)
            on_time[0]++;
        end
        last_header = -1;
        for (int b = 0; b < tiles[i].beats(HLIST); b++)
          if (tiles[i].hlist_header[b]) begin
            if (last_header >= 0) begin
              intervals[1]++;
              if (tiles[i].hlist_edge[b] - tiles[i].hlist_edge[last_header] == 4 + i)
                on_time[1]++;
            end
            last_header = b;
          end
        mean[0] = real'(tiles[i].vinc_edge[tiles[i].beats(VINC) - 1] - tiles[i].vinc_edge[0]) / real'(intervals[0]);
        mean[1] = real'(tiles[i].hlist_edge[last_header] - tiles[i].hlist_edge[0]) / real'(intervals[1]);
        $display("%s: hub update every %0.2f cycles in stage 1 and %0.2f in stage 2, %0d and %0d of %0d at %0d",
                 tiles[i].name, mean[0], mean[1], on_time[0], on_time[1], intervals[0], 4 + i);
        if (i == 0 && (mean[0] > 4.2 || mean[1] > 4.2))
          fail($sformatf("%s: hub updates every %0.2f and %0.2f cycles, not back to back", tiles[i].name,
                         mean[0], mean[1]));
        if (i > 0 && (on_time[0] * 10 < intervals[0] * 9 || on_time[1] * 10 < intervals[1] * 9))
          fail($sformatf("%s: hub updates not %0d cycles apart", tiles[i].name, 4 + i));
      end
    endtask

    task test_banded();
      tile_run tiles [$];
      real worst_rate;
      int worst_handoff;
      int value;
      int measured;
      int previous_end;
      for (int i = 0; i < 2; i++) begin
        tiles.push_back(build_tile(gen_banded(128), $sformatf("banded-%0d", i)));
        tiles[i].set_dep(HLIST, 0, VINC, tiles[i].last_inc_beat[0], 24);
      end
      run_tiles(tiles, "banded");
      check_flags("banded");

      worst_rate = 2.0;
      worst_handoff = -1000;
      measured = 0;
      foreach (tiles[i]) begin
        if (tiles[i].stage1_rate() < worst_rate)
          worst_rate = tiles[i].stage1_rate();
        figure($sformatf("banded%0d_stage2_incidences_per_cycle", i), tiles[i].stage2_rate());
        // only hyperedges for which the issue had nothing else to do
        for (int e = 1; e < tiles[i].size; e++) begin
          previous_end = tiles[i].hlist_edge[tiles[i].list_last_beat[e - 1]];
          if (tiles[i].last_inc_beat[e] < 0 || previous_end > tiles[i].vinc_edge[tiles[i].last_inc_beat[e]])
            continue;
          value = tiles[i].handoff(e);
          if (value == -1000)
            continue;
          measured++;
          if (value > worst_handoff)
            worst_handoff = value;
          if (value < 1)
            fail($sformatf("%s: hand-off of %0d cycles for hyperedge %0d: s_hlist_ took the second beat after its header before the hyperedge was complete",
                           tiles[i].name, value, e));
        end
      end
      figure("banded_stage1_incidences_per_cycle", worst_rate);
      figure("banded_handoff_cycles", real'(worst_handoff));
      $display("banded hand-off measured on %0d hyperedges", measured);
      if (worst_rate < 0.95)
        fail($sformatf("banded trace: stage 1 at %0.3f incidences per cycle, below 0.95", worst_rate));
      if (measured == 0)
        fail("banded trace: no hyperedge found waiting for its last update");
      if (worst_handoff > CONTENDED_WAIT_CYCLES)
        fail($sformatf("banded trace: hand-off of %0d cycles under contention", worst_handoff));
    endtask

    // Evenly spread tiles of one to four ids per vertex and per list, each
    // list a single header beat. In the overlapping tiles the lists start 24
    // cycles after the packet that completes the first window of hyperedges,
    // and in the others 64 cycles after the last packet, once stage 1 has
    // ended. Every figure must reach 0.95.
    task test_spread();
      tile_run tiles [$];
      tile_run t;
      int window_done;
      real rate;
      string name;
      string low[$];

      for (int after = 0; after < 2; after++)
        for (int n = 1; n <= 4; n++) begin
          name = $sformatf("ids%0d_%0s", n, after ? "after" : "overlap");
          t = build_tile(gen_spread(n, !after), {"spread_", name});
          if (t.beats(VINC) != 128 || t.beats(HLIST) != 128 || t.model.vinc_ids != 128 * n ||
              t.model.hlist_ids != 128 * n || !t.evenly_spread(VINC) || !t.evenly_spread(HLIST))
            fail($sformatf("bench: %s is not an evenly spread tile of single-beat packets and lists", t.name));
          for (int e = 0; e < 128; e++)
            if (t.model.degree[e] != n)
              fail($sformatf("bench: hyperedge %0d of %s has degree %0d", e, t.name, t.model.degree[e]));
          if (after) begin
            t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 64);
          end else begin
            window_done = 0;
            for (int e = 0; e < 16; e++)
              if (t.last_inc_beat[e] > window_done)
                window_done = t.last_inc_beat[e];
            t.set_dep(HLIST, 0, VINC, window_done, 24);
          end
          tiles.push_back(t);
        end
      run_tiles(tiles, "spread");
      check_flags("spread");

      foreach (tiles[i])
        for (int stage = 1; stage <= 2; stage++) begin
          name = $sformatf("stage%0d_spread_ids%0d_%0s", stage, i % 4 + 1, i < 4 ? "overlap" : "after");
          rate = (stage == 1) ? tiles[i].stage1_rate() : tiles[i].stage2_rate();
          figure(name, rate);
          if (rate < 0.95)
            low.push_back($sformatf("%s: %0.3f incidences per cycle, below 0.95", name, rate));
        end
      foreach (low[i])
        fail(low[i]);
    endtask

    function tile_run gen_two_pairs(int second, bit late_ids, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = (second < 4) ? 4 : 8;
      spec = new_spec(size);
      spec.packets[0].push_back(0);
      spec.packets[1].push_back(second);
      spec.packets[2].push_back(second);
      spec.packets[3].push_back(0);
      for (int v = 4; v < size; v++)
        spec.packets[v].push_back(size - 1);
      transpose(spec, 0);
      t = build_tile(spec, name);
      if (late_ids)
        t.set_dep(VINC, 0, HLIST, 0, 6);
      return t;
    endfunction

    // The hub receives an update every four cycles in lane 0 while hyperedge 0,
    // complete from the start, is issued when its list arrives. The list is
    // offered one cycle later in each tile, so the row register moves to the
    // hub at every phase of the hub's four beat writes. Hyperedge 0's id
    // stands in the header in all eight tiles or in none, so that the phases
    // differ by the delay alone.
    function tile_run gen_promotion(int delay, int header_ids, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = 32;
      spec = new_spec(size);
      spec.packets[0].push_back(0);
      spec.packets[0].push_back(4);
      for (int v = 1; v < size; v++) begin
        spec.packets[v].push_back(4);
        for (int b = 1; b < 4; b++)
          spec.packets[v].push_back(pick_in_bank(size, b, -1, 8));
        spec.packets[v] = shuffled(spec.packets[v]);
      end
      transpose(spec, 0);
      spec.lists[0].push_back(1 + urand(size - 1));
      spec.header_ids[0] = header_ids;
      for (int e = 1; e < 4; e++)
        spec.lists[e].delete();
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, 6, delay);
      return t;
    endfunction

    // Hyperedge 4 is complete after vertex 2, while lane 0 is kept busy by
    // later hyperedges of bank 0, so its tracking read waits for the read port
    // while the issue already waits for hyperedge 4.
    function tile_run gen_early_complete(int turn, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = 64;
      spec = new_spec(size);
      for (int v = 0; v < size; v++) begin
        if (v < 3)
          spec.packets[v].push_back(4);
        else if (v < turn)
          spec.packets[v].push_back(0);
        else
          spec.packets[v].push_back(pick_in_bank(size, 0, -1, 8));
        spec.packets[v].push_back(v < 3 ? 1 + v : pick_in_bank(size, 1, -1, 8));
        spec.packets[v].push_back(pick_in_bank(size, 2, -1, 8));
        spec.packets[v].push_back(pick_in_bank(size, 3, -1, 8));
        spec.packets[v] = shuffled(spec.packets[v]);
      end
      transpose(spec, 1);
      t = build_tile(spec, name);
      return t;
    endfunction

    // Stage 2 runs on complete hyperedges of degree 1 or 2 whose lists pile up
    // in one vertex lane, so each row register is reused while that lane's
    // queue still holds incidences that point at it.
    function tile_run gen_low_degree(int size, bit pile_up, string name);
      tile_spec spec;
      tile_run t;
      int count;
      spec = new_spec(size);
      for (int v = 0; v < size; v++) begin
        spec.packets[v].push_back(v);
        if (v % 2 == 0)
          spec.packets[v].push_back((v + 5) % size);
      end
      for (int e = 0; e < size; e++) begin
        if (pile_up) begin
          count = (e % 4 == 0) ? 3 : 1 + urand(2);
          for (int k = 0; k < count; k++)
            spec.lists[e].push_back((e % 4 == 0) ? 4 * urand(size / 4) : urand(size));
        end else begin
          spec.lists[e].push_back(((e % 2) * 2 + 4 * urand(size / 4)) % size);
          spec.lists[e].push_back(((e % 2) * 2 + 1 + 4 * urand(size / 4)) % size);
        end
      end
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 32);
      return t;
    endfunction

    // Hyperedge slot + 8 is complete before its row register can take it,
    // because the list of hyperedge slot still has incidences queued in vertex
    // lane 0. The register then has to read the row from a bank that the four
    // hubs of the tile keep busy, while the issue waits for it.
    function tile_run gen_busy_bank(int slot, string name);
      tile_spec spec;
      tile_run t;
      int size;
      int target;
      size = 48;
      target = slot + 8;
      spec = new_spec(size);
      spec.packets[0].push_back(target);
      for (int v = 1; v < size; v++) begin
        for (int b = 0; b < 4; b++)
          spec.packets[v].push_back(size - 4 + b);
        spec.packets[v] = shuffled(spec.packets[v]);
      end
      for (int k = 0; k < 6; k++)
        spec.lists[slot].push_back(4 * (1 + urand(size / 4 - 1)));
      for (int b = 0; b < 4; b++)
        spec.lists[target].push_back(4 * urand(size / 4) + b);
      for (int e = size - 4; e < size; e++)
        for (int k = 0; k < 3; k++)
          spec.lists[e].push_back(urand(size));
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, 3, 16);
      return t;
    endfunction

    // Hyperedge slot lists one vertex, whose lane is idle, and hyperedge
    // slot + 8 is never written. The register is handed to slot + 8 while
    // that lane still loads the beats of slot, and the zero fill of the new
    // row must wait for every one of them.
    function tile_run gen_idle_handover(int slot, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = 24;
      spec = new_spec(size);
      for (int v = 0; v < size; v++)
        if (v != slot + 8)
          spec.packets[v].push_back(v);
      for (int k = 0; k < 2; k++)
        spec.packets[urand(size)].push_back(slot);
      spec.lists[slot].push_back(urand(size));
      spec.lists[slot + 8].push_back(urand(size));
      for (int e = slot + 9; e < size; e++)
        spec.lists[e].push_back(urand(size));
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 64);
      return t;
    endfunction

    // Packets 0 to 15 complete hyperedges 0 to slot + 7, together with the
    // early updates, packet 16 holds the last update of slot + 8 and the
    // rest follow. Every packet is one beat, so beat 16 is packet 16. The
    // list of slot holds one vertex of the given lane, queued behind busy
    // incidences of the list before, and the lists up to slot + 8 are empty.
    function tile_spec gen_handover_base(int size, int slot, int early, int lane, int busy);
      tile_spec spec;
      spec = new_spec(size);
      for (int h = 0; h < slot + 8; h++)
        spec.packets[h % 16].push_back(h);
      for (int k = 0; k < early; k++)
        spec.packets[urand(16)].push_back(slot + 8);
      spec.packets[16].push_back(slot + 8);
      for (int h = slot + 9; h < size; h++)
        spec.packets[17 + (h - slot - 9) % (size - 17)].push_back(h);

      for (int e = 0; e < slot - 1; e++)
        spec.lists[e].push_back(4 * urand(size / 4) + (lane + 1 + urand(3)) % 4);
      for (int k = 0; k < busy; k++)
        spec.lists[slot - 1].push_back(4 * urand(size / 4) + lane);
      spec.lists[slot].push_back(4 * urand(size / 4) + lane);
      for (int k = 0; k < 2; k++)
        spec.lists[slot + 8].push_back(urand(size));
      for (int e = slot + 9; e < size; e++)
        spec.lists[e].push_back(urand(size));
      return spec;
    endfunction

    // Packet 16 is offered so that it is taken offset cycles after the
    // header of hyperedge slot, or that header -offset cycles after packet 16,
    // when both ports are ready.
    function tile_run timed_handover(tile_spec spec, int slot, int offset, string name);
      tile_run t;
      t = build_tile(spec, name);
      if (t.beats(VINC) != spec.size)
        fail($sformatf("bench: %s has packets of more than one beat", name));
      t.set_dep(HLIST, 0, VINC, 15, 16);
      if (offset > 0) begin
        t.set_dep(VINC, 16, HLIST, t.list_first_beat[slot], offset - 1);
      end else begin
        t.set_dep(VINC, 16, HLIST, t.list_first_beat[slot] - 1, 0);
        if (offset < 0)
          t.set_dep(HLIST, t.list_first_beat[slot], VINC, 16, -offset - 1);
      end
      return t;
    endfunction

    function string handover_offsets(tile_run tiles [$], int slots [$]);
      string line;
      line = "";
      foreach (tiles[i])
        line = {line, $sformatf(" %0d", tiles[i].vinc_edge[16] - tiles[i].hlist_edge[tiles[i].list_first_beat[slots[i]]])};
      return line;
    endfunction

    // Lists of three ids, each a header with tkeep 8'h03 and no tlast and
    // then one beat of ids, from one vertex sequence in which every four
    // consecutive ids take the four banks, all hyperedges complete first.
    function tile_run gen_three_id_lists(int size, string name);
      tile_spec spec;
      tile_run t;
      int order[$];
      int group[$];
      spec = new_spec(size);
      for (int v = 0; v < size; v++)
        spec.packets[v].push_back(v);
      while (order.size() < 3 * size) begin
        group.delete();
        for (int b = 0; b < 4; b++)
          group.push_back(4 * urand(size / 4) + b);
        group = shuffled(group);
        foreach (group[i])
          order.push_back(group[i]);
      end
      for (int e = 0; e < size; e++) begin
        for (int k = 0; k < 3; k++)
          spec.lists[e].push_back(order[3 * e + k]);
        spec.header_ids[e] = 0;
        spec.header_keep_low[e] = 3;
      end
      t = build_tile(spec, name);
      foreach (t.model.hlist[b])
        if (t.hlist_header[b] && (t.model.hlist[b].keep != 8'h03 || t.model.hlist[b].last))
          fail($sformatf("bench: %s beat %0d is not a header with tkeep 8'h03 and no tlast", name, b));
      t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 32);
      return t;
    endfunction

    // Tiles of the capture model's counterexamples. Model edge m of a packet
    // stands for its one beat taken m + 3 cycles after the header of list 0,
    // which is taken at the tile start, so a packet of edge -3 is taken with
    // it. Every list is a single beat.
    function tile_spec model_spec(int size);
      tile_spec spec;
      spec = new_spec(size);
      for (int e = 0; e < size; e++)
        spec.header_ids[e] = 6;
      return spec;
    endfunction

    function tile_run model_tile(tile_spec spec, int packets [$], int edges [$], string name);
      tile_run t;
      t = build_tile(spec, name);
      if (t.beats(VINC) != spec.size)
        fail($sformatf("bench: %s has packets of more than one beat", name));
      foreach (packets[i])
        if (edges[i] > -3)
          t.set_dep(VINC, packets[i], HLIST, 0, edges[i] + 2);
      return t;
    endfunction

    function int model_edge(tile_run t, int packet);
      return t.vinc_edge[packet] - t.hlist_edge[0] - 3;
    endfunction

    // Register 0 goes to hyperedge 8 at the release of the empty list 0 while
    // the only update of 8 is in flight, taken at each edge from -3 to 5.
    function tile_run gen_model_captured_bit(int swept, string name);
      tile_spec spec;
      spec = model_spec(9);
      spec.packets[0] = '{8};
      spec.lists[8] = '{0};
      return model_tile(spec, '{0}, '{swept}, name);
    endfunction

    // Vertex lane 1 is filled by list 7 while list 8 is issued, and the second
    // update of hyperedge 16 is taken at each edge from 2 to 13. It stands in
    // packet 8 from edge 5 on and in packet swept + 3 before, ahead of id 7 in
    // packet 5. Edge 1 is that of the first update, which the model cannot
    // read at the same edge either. Packet 12 keeps its edge 10 while the
    // swept packet is earlier.
    function tile_run gen_model_count_captured(int swept, string name);
      tile_spec spec;
      int vertex;
      vertex = (swept < 5) ? swept + 3 : 8;
      spec = model_spec(18);
      for (int v = 1; v < 18; v += 4)
        spec.packets[v] = '{7};
      spec.packets[0] = '{8};
      spec.packets[4] = '{16};
      spec.packets[vertex].push_front(16);
      spec.packets[12] = '{12};
      spec.lists[7] = '{1, 5, 9, 13, 17};
      spec.lists[8] = '{0};
      spec.lists[12] = '{12};
      spec.lists[16] = '{4, 8};
      return model_tile(spec, '{0, 4, vertex, 12}, '{-3, 1, swept, 10}, name);
    endfunction

    // Hyperedge 0 is complete and read by vertex 0 while register 0 goes to
    // hyperedge 8, which has no update.
    function tile_run gen_model_beat_valid(string name);
      tile_spec spec;
      spec = model_spec(9);
      spec.packets[0] = '{0};
      spec.lists[0] = '{0};
      return model_tile(spec, '{0}, '{-3}, name);
    endfunction

    // The only update of hyperedge 8 is taken at each edge from -2 to 11,
    // around the hand-over of register 0 while vertex 4 reads hyperedge 0.
    // It stands in the packet of vertex 4 from edge 1 on and in that of
    // vertex swept + 3 before, because packets 1 to 3 come between. Edge -3
    // is that of hyperedge 0's update, which the model cannot read at the
    // same edge either.
    function tile_run gen_model_dirty_bit(int swept, string name);
      tile_spec spec;
      int vertex;
      vertex = (swept < 1) ? swept + 3 : 4;
      spec = model_spec(9);
      spec.packets[0] = '{0};
      spec.packets[vertex] = '{8};
      spec.lists[0] = '{0};
      spec.lists[8] = '{4};
      return model_tile(spec, '{0, vertex}, '{-3, swept}, name);
    endfunction

    // As above with an update of hyperedge 4 after that of hyperedge 8, whose
    // beat-3 write must still load the count copy.
    function tile_run gen_model_count_copy(int swept, string name);
      tile_spec spec;
      spec = model_spec(9);
      spec.packets[0] = '{0};
      spec.packets[4] = '{8};
      spec.packets[8] = '{4};
      spec.lists[0] = '{0};
      spec.lists[4] = '{8};
      spec.lists[8] = '{4};
      return model_tile(spec, '{0, 4, 8}, '{-3, swept, 11}, name);
    endfunction

    // Hyperedges 0, 4 and 8 of degrees 1, 2 and 2, where the issue waits for
    // hyperedge 8 while vertex 0 still reads hyperedge 0.
    function tile_run gen_model_stall(string name);
      tile_spec spec;
      spec = model_spec(17);
      spec.packets[0] = '{0};
      spec.packets[4] = '{4};
      spec.packets[8] = '{8};
      spec.packets[12] = '{4};
      spec.packets[16] = '{8};
      spec.lists[0] = '{0};
      spec.lists[4] = '{4, 12};
      spec.lists[8] = '{8, 16};
      return model_tile(spec, '{0, 4, 8, 12, 16}, '{-3, 1, 5, 9, 19}, name);
    endfunction

    // Three-register versions of the hand-over tiles. A row register takes
    // row r + 3 of its bank after row r, so the register of hyperedge e goes
    // on to e + 12, and these tiles use e + 12 where the tiles above use
    // e + 8, which is on another register.

    // The hub is hyperedge 12, which register 0 of bank 0 takes over from
    // hyperedge 0 when list 0 is released, one cycle later in each tile.
    function tile_run gen_reuse_promotion(int delay, int header_ids, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = 32;
      spec = new_spec(size);
      spec.packets[0].push_back(0);
      spec.packets[0].push_back(12);
      for (int v = 1; v < size; v++) begin
        spec.packets[v].push_back(12);
        for (int b = 1; b < 4; b++)
          spec.packets[v].push_back(pick_in_bank(size, b, -1, 8));
        spec.packets[v] = shuffled(spec.packets[v]);
      end
      transpose(spec, 0);
      spec.lists[0].push_back(1 + urand(size - 1));
      spec.header_ids[0] = header_ids;
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, 6, delay);
      return t;
    endfunction

    // Hyperedge 12 is complete after vertex 2, and register 0 takes it over
    // from hyperedge 0 once list 0 is released, while hyperedges 16 and up
    // of bank 0 keep lane 0 busy. Hyperedges 4 and 8 have no update.
    function tile_run gen_reuse_early_complete(int turn, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = 64;
      spec = new_spec(size);
      for (int v = 0; v < size; v++) begin
        if (v < 3)
          spec.packets[v].push_back(12);
        else if (v < turn)
          spec.packets[v].push_back(0);
        else
          spec.packets[v].push_back(pick_in_bank(size, 0, -1, 16));
        spec.packets[v].push_back(v < 3 ? 1 + v : pick_in_bank(size, 1, -1, 8));
        spec.packets[v].push_back(pick_in_bank(size, 2, -1, 8));
        spec.packets[v].push_back(pick_in_bank(size, 3, -1, 8));
        spec.packets[v] = shuffled(spec.packets[v]);
      end
      transpose(spec, 1);
      t = build_tile(spec, name);
      return t;
    endfunction

    // As gen_busy_bank, with hyperedge slot + 12 waiting for the register of
    // hyperedge slot.
    function tile_run gen_reuse_busy_bank(int slot, string name);
      tile_spec spec;
      tile_run t;
      int size;
      int target;
      size = 52;
      target = slot + 12;
      spec = new_spec(size);
      spec.packets[0].push_back(target);
      for (int v = 1; v < size; v++) begin
        for (int b = 0; b < 4; b++)
          spec.packets[v].push_back(size - 4 + b);
        spec.packets[v] = shuffled(spec.packets[v]);
      end
      for (int k = 0; k < 6; k++)
        spec.lists[slot].push_back(4 * (1 + urand(size / 4 - 1)));
      for (int b = 0; b < 4; b++)
        spec.lists[target].push_back(4 * urand(size / 4) + b);
      for (int e = size - 4; e < size; e++)
        for (int k = 0; k < 3; k++)
          spec.lists[e].push_back(urand(size));
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, 3, 16);
      return t;
    endfunction

    // As gen_idle_handover, with slot + 12 never written.
    function tile_run gen_reuse_idle_handover(int slot, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = 28;
      spec = new_spec(size);
      for (int v = 0; v < size; v++)
        if (v != slot + 12)
          spec.packets[v].push_back(v);
      for (int k = 0; k < 2; k++)
        spec.packets[urand(size)].push_back(slot);
      spec.lists[slot].push_back(urand(size));
      spec.lists[slot + 12].push_back(urand(size));
      for (int e = slot + 13; e < size; e++)
        spec.lists[e].push_back(urand(size));
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 64);
      return t;
    endfunction

    // As gen_handover_base, with packet 16 holding the last update of
    // slot + 12: packets 0 to 15 complete hyperedges 0 to slot + 11 and the
    // lists from slot + 1 to slot + 11 are empty.
    function tile_spec gen_reuse_handover_base(int size, int slot, int early, int lane, int busy);
      tile_spec spec;
      int target;
      target = slot + 12;
      spec = new_spec(size);
      for (int h = 0; h < target; h++)
        spec.packets[h % 16].push_back(h);
      for (int k = 0; k < early; k++)
        spec.packets[urand(16)].push_back(target);
      spec.packets[16].push_back(target);
      for (int h = target + 1; h < size; h++)
        spec.packets[17 + (h - target - 1) % (size - 17)].push_back(h);

      for (int e = 0; e < slot - 1; e++)
        spec.lists[e].push_back(4 * urand(size / 4) + (lane + 1 + urand(3)) % 4);
      for (int k = 0; k < busy; k++)
        spec.lists[slot - 1].push_back(4 * urand(size / 4) + lane);
      spec.lists[slot].push_back(4 * urand(size / 4) + lane);
      for (int k = 0; k < 2; k++)
        spec.lists[target].push_back(urand(size));
      for (int e = target + 1; e < size; e++)
        spec.lists[e].push_back(urand(size));
      return spec;
    endfunction

    // Capture model tiles with model hyperedge 3 as tile hyperedge 12, the
    // size raised by four and list 8 empty.
    function tile_run gen_reuse_model_captured_bit(int swept, string name);
      tile_spec spec;
      spec = model_spec(13);
      spec.packets[0] = '{12};
      spec.lists[12] = '{0};
      return model_tile(spec, '{0}, '{swept}, name);
    endfunction

    function tile_run gen_reuse_model_beat_valid(string name);
      tile_spec spec;
      spec = model_spec(13);
      spec.packets[0] = '{0};
      spec.lists[0] = '{0};
      return model_tile(spec, '{0}, '{-3}, name);
    endfunction

    function tile_run gen_reuse_model_dirty_bit(int swept, string name);
      tile_spec spec;
      int vertex;
      vertex = (swept < 1) ? swept + 3 : 4;
      spec = model_spec(13);
      spec.packets[0] = '{0};
      spec.packets[vertex] = '{12};
      spec.lists[0] = '{0};
      spec.lists[12] = '{4};
      return model_tile(spec, '{0, vertex}, '{-3, swept}, name);
    endfunction

    function tile_run gen_reuse_model_count_copy(int swept, string name);
      tile_spec spec;
      spec = model_spec(13);
      spec.packets[0] = '{0};
      spec.packets[4] = '{12};
      spec.packets[8] = '{4};
      spec.lists[0] = '{0};
      spec.lists[4] = '{8};
      spec.lists[12] = '{4};
      return model_tile(spec, '{0, 4, 8}, '{-3, swept, 11}, name);
    endfunction

    function tile_run gen_reuse_model_stall(string name);
      tile_spec spec;
      spec = model_spec(21);
      spec.packets[0] = '{0};
      spec.packets[4] = '{4};
      spec.packets[8] = '{12};
      spec.packets[12] = '{4};
      spec.packets[16] = '{12};
      spec.lists[0] = '{0};
      spec.lists[4] = '{4, 12};
      spec.lists[12] = '{8, 16};
      return model_tile(spec, '{0, 4, 8, 12, 16}, '{-3, 1, 5, 9, 19}, name);
    endfunction

    // Model hyperedges 0 to 3 are tile hyperedges 12, 16, 20 and 24, and
    // list 11 fills vertex lane 1 while list 12 is issued.
    function tile_run gen_reuse_model_count_captured(int swept, string name);
      tile_spec spec;
      int vertex;
      vertex = (swept < 5) ? swept + 3 : 8;
      spec = model_spec(26);
      for (int v = 1; v < 18; v += 4)
        spec.packets[v] = '{11};
      spec.packets[0] = '{12};
      spec.packets[4] = '{24};
      spec.packets[vertex].push_front(24);
      spec.packets[12] = '{16};
      spec.lists[11] = '{1, 5, 9, 13, 17};
      spec.lists[12] = '{0};
      spec.lists[16] = '{12};
      spec.lists[24] = '{4, 8};
      return model_tile(spec, '{0, 4, vertex, 12}, '{-3, 1, swept, 10}, name);
    endfunction

    // The tiles above take the second update of hyperedge 24 before packets 13
    // and 17 complete list 11, so its beat 3 is written 15 or more edges before
    // the hand-over. Here hyperedge 11 is complete after vertex 1 and the first
    // update of hyperedge 24 stands in packet 0, so that the second one writes
    // beat 3 at the edge at which register 0 takes hyperedge 24 over, as in
    // the model's trace, and later.
    function tile_run gen_reuse_model_count_at_handover(int swept, string name);
      tile_spec spec;
      int vertex;
      vertex = (swept < 5) ? swept + 3 : 8;
      spec = model_spec(26);
      spec.packets[0] = '{24, 12};
      spec.packets[1] = '{11};
      spec.packets[vertex] = '{24};
      spec.packets[12] = '{16};
      spec.lists[11] = '{1, 5, 9, 13, 17};
      spec.lists[12] = '{0};
      spec.lists[16] = '{12};
      spec.lists[24] = '{4, 8};
      return model_tile(spec, '{0, vertex, 12}, '{-3, swept, 10}, name);
    endfunction

    function string model_edges(tile_run tiles [$], int hyperedge_id);
      string line;
      line = "";
      foreach (tiles[i])
        line = {line, $sformatf(" %0d", model_edge(tiles[i], tiles[i].last_inc_beat[hyperedge_id]))};
      return line;
    endfunction

    // Hyperedge slot + 12 is written in stage 1, and the list of slot puts
    // its ids into vertex lane 0, whose queue they fill. The register reaches
    // slot + 12 only once they have loaded the old row, and must then read
    // the row from the bank. The eleven lists between are empty, so the list
    // of slot + 12, one vertex in an idle lane, is released while those reads
    // are in flight and is issued before they land.
    function tile_run gen_read_in_flight(int slot, int queued, string name);
      tile_spec spec;
      tile_run t;
      int size;
      size = 24;
      spec = new_spec(size);
      spec.packets[2] = '{slot};
      spec.packets[3] = '{slot + 12};
      for (int k = 0; k < queued; k++)
        spec.lists[slot].push_back(4 * k);
      spec.lists[slot + 12] = '{1};
      for (int e = 0; e < size; e++)
        spec.header_ids[e] = 6;
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 64);
      return t;
    endfunction

    // The row register of old is handed to old + 12 while three incidences
    // of old wait in vertex lane 0. Hyperedge old + 12 is written early, so
    // its row is read from the bank beat by beat as the old incidences load
    // it, and its second and last update is taken offset cycles after the
    // header of old. The register of old + 8 reads its own row of the same
    // bank just before, which holds that update between two beats, and three
    // updates of a hub follow it in the bank. In some tiles of the sweep the
    // write of beat 3 comes while the old row still holds the beat and after
    // its read was sampled, so the read is refused, and the same write
    // completes the count of old + 12, whose list of one vertex in an idle
    // lane then waits for the beat to be read again.
    function tile_run gen_refused_read(int slot, int offset, string name);
      tile_spec spec;
      tile_run t;
      int old;
      int size;
      int hub;
      old = (slot < 4) ? slot + 12 : slot;
      size = old + 32;
      hub = old + 28;
      spec = new_spec(size);
      spec.packets[2] = '{old + 12};
      spec.packets[3] = '{old};
      spec.packets[4] = '{old + 8};
      spec.packets[5] = '{old - 4};
      spec.packets[6] = '{hub};
      spec.packets[7] = '{old + 12};
      for (int v = 8; v < 11; v++)
        spec.packets[v] = '{hub};
      spec.lists[old] = '{0, 4, 8, 15};
      spec.lists[old - 4] = '{2, 6, 10, 14};
      spec.lists[old - 3] = '{3, 7, 11, 15};
      spec.lists[old + 8] = '{17};
      spec.lists[old + 12] = '{1};
      spec.lists[hub] = '{5};
      for (int e = 0; e < size; e++)
        spec.header_ids[e] = 6;
      t = build_tile(spec, name);
      if (t.beats(VINC) != size)
        fail($sformatf("bench: %s has packets of more than one beat", name));
      t.set_dep(VINC, 7, HLIST, t.list_first_beat[old], offset);
      t.set_dep(HLIST, t.list_first_beat[old + 12], HLIST, t.list_first_beat[old + 11], 2);
      return t;
    endfunction

    task test_capture();
      tile_run tiles [$];
      tile_run busy [$];
      tile_run low;
      tile_run swept [$];
      int swept_slot [$];
      tile_run three;
      int slot;
      int target;
      int waited;
      int header_ids;
      int first [2];
      string line;
      tile_run captured_bit [$];
      tile_run count_captured [$];
      tile_run dirty_bit [$];
      tile_run count_copy [$];
      tile_run refused [$];
      tiles.push_back(gen_two_pairs(1, 0, "pairs-e1"));
      tiles.push_back(gen_two_pairs(4, 0, "pairs-e4"));
      tiles.push_back(gen_two_pairs(1, 1, "pairs-e1-late"));
      tiles.push_back(gen_two_pairs(5, 1, "pairs-e5-late"));
      header_ids = urand(2);
      for (int d = 0; d < 8; d++)
        tiles.push_back(gen_promotion(d, header_ids, $sformatf("promotion-%0d", d)));
      for (int turn = 9; turn < 13; turn++)
        tiles.push_back(gen_early_complete(turn, $sformatf("early-complete-%0d", turn)));
      tiles.push_back(gen_low_degree(64, 1, "low-degree-pile-up"));
      for (int s = 0; s < 8; s++) begin
        busy.push_back(gen_busy_bank(s, $sformatf("busy-bank-slot-%0d", s)));
        tiles.push_back(busy[s]);
      end
      low = gen_low_degree(128, 0, "low-degree-even");
      tiles.push_back(low);
      for (int s = 0; s < 8; s++)
        tiles.push_back(gen_idle_handover(s, $sformatf("idle-handover-slot-%0d", s)));
      for (int busy = 1; busy <= 3; busy++)
        for (int offset = -8; offset <= 8; offset++) begin
          slot = 8 + (offset + 8) % 8;
          swept.push_back(timed_handover(gen_handover_base(24, slot, 0, urand(4), busy), slot, offset,
                                         $sformatf("handover-write-%0d-%0d", busy, offset)));
          swept_slot.push_back(slot);
          tiles.push_back(swept[swept.size() - 1]);
        end
      three = gen_three_id_lists(128, "three-id-lists");
      tiles.push_back(three);
      for (int m = -3; m <= 5; m++)
        captured_bit.push_back(gen_model_captured_bit(m, $sformatf("model-captured-bit-%0d", m)));
      for (int m = 2; m <= 13; m++)
        count_captured.push_back(gen_model_count_captured(m, $sformatf("model-count-captured-%0d", m)));
      tiles.push_back(gen_model_beat_valid("model-beat-valid"));
      for (int m = -2; m <= 11; m++)
        dirty_bit.push_back(gen_model_dirty_bit(m, $sformatf("model-dirty-bit-%0d", m)));
      for (int m = 3; m <= 11; m++)
        count_copy.push_back(gen_model_count_copy(m, $sformatf("model-count-copy-%0d", m)));
      tiles.push_back(gen_model_stall("model-stall"));
      foreach (captured_bit[i])
        tiles.push_back(captured_bit[i]);
      foreach (count_captured[i])
        tiles.push_back(count_captured[i]);
      foreach (dirty_bit[i])
        tiles.push_back(dirty_bit[i]);
      foreach (count_copy[i])
        tiles.push_back(count_copy[i]);
      for (int s = 0; s < 12; s++)
        for (int queued = 4; queued <= 5; queued++)
          tiles.push_back(gen_read_in_flight(s, queued, $sformatf("read-in-flight-%0d-%0d", s, queued)));
      for (int s = 0; s < 12; s++)
        for (int offset = 5; offset <= 10; offset++) begin
          refused.push_back(gen_refused_read(s, offset, $sformatf("refused-read-%0d-%0d", s, offset)));
          tiles.push_back(refused[refused.size() - 1]);
        end

      run_tiles(tiles, "capture");
      check_flags("capture");
      figure("lowdegree_stage2_incidences_per_cycle", low.stage2_rate());
      if (low.stage2_rate() < 0.95)
        fail($sformatf("evenly spread trace %s, stage 2: %0.3f incidences per cycle, below 0.95", low.name,
                       low.stage2_rate()));
      figure("three_id_lists_stage2_incidences_per_cycle", three.stage2_rate());

      $display("hand-over write, packet 16 taken after the header by offset:%s", handover_offsets(swept, swept_slot));
      $display("model tiles, swept packet at model edge: captured bit%s, count captured%s, dirty bit%s, count copy%s",
               model_edges(captured_bit, 8), model_edges(count_captured, 16), model_edges(dirty_bit, 8),
               model_edges(count_copy, 8));
      line = "";
      foreach (refused[i])
        line = {line, $sformatf(" %0d", refused[i].vinc_edge[7] - refused[i].hlist_edge[refused[i].list_first_beat[(i < 24) ? i / 6 + 12 : i / 6]])};
      $display("refused read, last update taken after the header of the old list, by register and offset:%s", line);

      // each promotion tile must release hyperedge 0 one cycle later than the
      // one before, relative to the hub's update stream
      for (int d = 1; d < 8; d++) begin
        first[0] = tiles[3 + d].hlist_edge[tiles[3 + d].release_beat(0)] - tiles[3 + d].vinc_edge[6];
        first[1] = tiles[4 + d].hlist_edge[tiles[4 + d].release_beat(0)] - tiles[4 + d].vinc_edge[6];
        if (first[1] != first[0] + 1)
          fail($sformatf("%s: hyperedge 0 not issued one cycle after %s", tiles[4 + d].name, tiles[3 + d].name));
      end

      // The complete hyperedge's list is released within the contention bound,
      // counted from the previous list's last beat, after which its header is
      // offered at once.
      line = "";
      foreach (busy[s]) begin
        target = s + 8;
        waited = busy[s].hlist_edge[busy[s].release_beat(target)] -
                 busy[s].hlist_edge[busy[s].list_first_beat[target] - 1];
        line = {line, $sformatf(" %0d", waited)};
        if (waited > CONTENDED_WAIT_CYCLES)
          fail($sformatf("%s: list of complete hyperedge %0d held %0d cycles after the list before it, limit %0d",
                         busy[s].name, target, waited, CONTENDED_WAIT_CYCLES));
      end
      $display("busy bank, cycles from the previous list to release by slot:%s", line);

      // the same cases with three registers, each register handed on to the
      // row three rows on
      begin
        tile_run reuse [$];
        tile_run reuse_promotion [$];
        tile_run reuse_busy [$];
        tile_run reuse_swept [$];
        int reuse_swept_slot [$];
        tile_run reuse_full [$];
        int reuse_full_slot [$];
        tile_run reuse_captured_bit [$];
        tile_run reuse_count_captured [$];
        tile_run reuse_count_at_handover [$];
        tile_run reuse_dirty_bit [$];
        tile_run reuse_count_copy [$];
        for (int d = 0; d < 8; d++) begin
          reuse_promotion.push_back(gen_reuse_promotion(d, header_ids, $sformatf("reuse-promotion-%0d", d)));
          reuse.push_back(reuse_promotion[d]);
        end
        for (int turn = 9; turn < 13; turn++)
          reuse.push_back(gen_reuse_early_complete(turn, $sformatf("reuse-early-complete-%0d", turn)));
        for (int s = 0; s < 12; s++) begin
          reuse_busy.push_back(gen_reuse_busy_bank(s, $sformatf("reuse-busy-bank-slot-%0d", s)));
          reuse.push_back(reuse_busy[s]);
        end
        for (int s = 0; s < 12; s++)
          reuse.push_back(gen_reuse_idle_handover(s, $sformatf("reuse-idle-handover-slot-%0d", s)));
        for (int busy = 1; busy <= 3; busy++)
          for (int offset = -8; offset <= 8; offset++) begin
            slot = 8 + (offset + 8) % 12;
            reuse_swept.push_back(timed_handover(gen_reuse_handover_base(32, slot, 0, urand(4), busy), slot, offset,
                                                 $sformatf("reuse-handover-write-%0d-%0d", busy, offset)));
            reuse_swept_slot.push_back(slot);
            reuse.push_back(reuse_swept[reuse_swept.size() - 1]);
          end
        for (int offset = -4; offset <= 12; offset += 2) begin
          slot = 8 + (offset + 4) / 2;
          reuse_full.push_back(timed_handover(gen_reuse_handover_base(36, slot, 1, urand(4), 4), slot, offset,
                                              $sformatf("reuse-full-lane-%0d", offset)));
          reuse_full_slot.push_back(slot);
          reuse.push_back(reuse_full[reuse_full.size() - 1]);
        end
        run_tiles(reuse, "capture, three registers, hand-over tiles");
        check_flags("capture, three registers, hand-over tiles");

        reuse.delete();
        reuse.push_back(gen_reuse_model_beat_valid("reuse-model-beat-valid"));
        reuse.push_back(gen_reuse_model_stall("reuse-model-stall"));
        for (int m = -3; m <= 5; m++)
          reuse_captured_bit.push_back(gen_reuse_model_captured_bit(m, $sformatf("reuse-model-captured-bit-%0d", m)));
        for (int m = 2; m <= 13; m++)
          reuse_count_captured.push_back(gen_reuse_model_count_captured(m,
                                         $sformatf("reuse-model-count-captured-%0d", m)));
        for (int m = -1; m <= 10; m++)
          reuse_count_at_handover.push_back(gen_reuse_model_count_at_handover(m,
                                            $sformatf("reuse-model-count-at-handover-%0d", m)));
        for (int m = -2; m <= 11; m++)
          reuse_dirty_bit.push_back(gen_reuse_model_dirty_bit(m, $sformatf("reuse-model-dirty-bit-%0d", m)));
        for (int m = 3; m <= 11; m++)
          reuse_count_copy.push_back(gen_reuse_model_count_copy(m, $sformatf("reuse-model-count-copy-%0d", m)));
        foreach (reuse_captured_bit[i])
          reuse.push_back(reuse_captured_bit[i]);
        foreach (reuse_count_captured[i])
          reuse.push_back(reuse_count_captured[i]);
        foreach (reuse_count_at_handover[i])
          reuse.push_back(reuse_count_at_handover[i]);
        foreach (reuse_dirty_bit[i])
          reuse.push_back(reuse_dirty_bit[i]);
        foreach (reuse_count_copy[i])
          reuse.push_back(reuse_count_copy[i]);
        run_tiles(reuse, "capture, three registers, model tiles");
        check_flags("capture, three registers, model tiles");
        $display("three registers, hand-over write, packet 16 taken after the header by offset:%s",
                 handover_offsets(reuse_swept, reuse_swept_slot));
        $display("three registers, full lane, packet 16 taken after the header by offset:%s",
                 handover_offsets(reuse_full, reuse_full_slot));
        $display("three registers, swept packet at model edge: captured bit%s, count captured%s",
                 model_edges(reuse_captured_bit, 12), model_edges(reuse_count_captured, 24));
        $display("three registers, swept packet at model edge: count at the hand-over%s, dirty bit%s, count copy%s",
                 model_edges(reuse_count_at_handover, 24), model_edges(reuse_dirty_bit, 12),
                 model_edges(reuse_count_copy, 12));

        for (int d = 1; d < 8; d++) begin
          first[0] = reuse_promotion[d - 1].hlist_edge[reuse_promotion[d - 1].release_beat(0)] -
                     reuse_promotion[d - 1].vinc_edge[6];
          first[1] = reuse_promotion[d].hlist_edge[reuse_promotion[d].release_beat(0)] -
                     reuse_promotion[d].vinc_edge[6];
          if (first[1] != first[0] + 1)
            fail($sformatf("%s: hyperedge 0 not issued one cycle after %s", reuse_promotion[d].name,
                           reuse_promotion[d - 1].name));
        end

        line = "";
        foreach (reuse_busy[s]) begin
          target = s + 12;
          waited = reuse_busy[s].hlist_edge[reuse_busy[s].release_beat(target)] -
                   reuse_busy[s].hlist_edge[reuse_busy[s].list_first_beat[target] - 1];
          line = {line, $sformatf(" %0d", waited)};
          if (waited > CONTENDED_WAIT_CYCLES)
            fail($sformatf("%s: list of complete hyperedge %0d held %0d cycles after the list before it, limit %0d",
                           reuse_busy[s].name, target, waited, CONTENDED_WAIT_CYCLES));
        end
        $display("three registers, busy bank, cycles from the previous list to release by slot:%s", line);
      end
    endtask

    // errors

    function tile_spec gen_error_base(int size);
      tile_spec spec;
      spec = gen_uniform(size, 4);
      for (int v = 0; v < size; v++)
        if (spec.packets[v].size() == 0)
          spec.packets[v].push_back(urand(size));
      spec.packets[size - 1].push_back(size - 1);
      transpose(spec, 0);
      return spec;
    endfunction

    // Three lists that issue nothing, each followed by the list of the
    // hyperedge eight rows on, whose register must still be handed over:
    // an empty list of degree 0 at empty, a header whose only ids are at or
    // above the size at beyond, and six ids in the header with a last beat
    // that holds only id 255 at tail.
    function tile_run gen_quiet_lists(int empty, int beyond, int tail, bit after, string name);
      tile_spec spec;
      tile_run t;
      int size;
      int extra;
      size = 32;
      spec = new_spec(size);
      for (int v = 0; v < size; v++) begin
        if (v == empty)
          continue;
        spec.packets[v].push_back(v);
        do
          extra = urand(size);
        while (extra == empty);
        spec.packets[v].push_back(extra);
      end
      transpose(spec, 0);
      spec.lists[empty].delete();
      spec.lists[beyond] = '{size + urand(256 - size), 255};
      spec.header_ids[beyond] = 6;
      spec.lists[tail].delete();
      for (int k = 0; k < 6; k++)
        spec.lists[tail].push_back(urand(size));
      spec.lists[tail].push_back(255);
      spec.header_ids[tail] = 6;
      for (int e = 8; e < size; e++)
        if (spec.lists[e].size() == 0)
          spec.lists[e].push_back(urand(size));
      t = build_tile(spec, name);
      if (after)
        t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 64);
      return t;
    endfunction

    // Lists offered one at a time after stage 1, each eight cycles after the
    // last beat of the list before, so that each is released as its header
    // arrives. Hyperedge 4 has one update and degree 3, while hyperedges 8
    // and 12, the other rows of its bank, have three updates each, and every
    // other hyperedge one. The flag must rise for hyperedge 4 even where the
    // count of another register of the bank equals its degree. The tile is
    // drawn from a copy of the generator, so that the tiles after it keep
    // their traces.
    function tile_run gen_degree_on_arrival(string name);
      tile_spec spec;
      tile_run t;
      int size;
      logic [63:0] mark;
      mark = random_mark(RANDOM_GEN);
      size = 13;
      spec = new_spec(size);
      for (int v = 0; v < size; v++)
        spec.packets[v].push_back(v);
      for (int v = 0; v < 4; v++)
        spec.packets[v].push_back(v < 2 ? 8 : 12);
      for (int e = 0; e < size; e++) begin
        spec.lists[e].push_back(urand(size));
        spec.header_ids[e] = 6;
      end
      spec.degree_adjust[4] = 2;
      t = build_tile(spec, name);
      t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 64);
      for (int e = 1; e < size; e++)
        t.set_dep(HLIST, t.list_first_beat[e], HLIST, t.list_last_beat[e - 1], 8);
      random_return(RANDOM_GEN, mark);
      return t;
    endfunction

    task test_errors();
      tile_spec spec;
      tile_run t;
      int target;

      spec = gen_error_base(32);
      spec.degree_adjust[3] = 2;
      run_one(build_tile(spec, "degree-high"), "degree too high");

      spec = gen_error_base(32);
      spec.packets[1].push_back(5);
      spec.packets[2].push_back(5);
      transpose(spec, 0);
      spec.degree_adjust[5] = -1;
      run_one(build_tile(spec, "degree-low"), "degree too low");

      // the last update of hyperedge 5 comes after its list is released
      spec = gen_error_base(32);
      spec.packets[31] = '{31, 5};
      transpose(spec, 0);
      spec.degree_adjust[5] = -1;
      t = build_tile(spec, "degree-low-late");
      t.set_dep(VINC, t.beats(VINC) - 1, HLIST, t.list_last_beat[5], 20);
      run_one(t, "update after the release");

      run_one(gen_degree_on_arrival("degree-on-arrival"), "degree too high, list released on arrival");

      spec = gen_error_base(128);
      spec.packets[3].push_back(130);
      spec.packets[7].insert(0, 255);
      spec.packets[9].push_back(2);
      spec.lists[2].push_back(130);
      spec.lists[6].insert(0, 255);
      run_one(build_tile(spec, "ids-130-255"), "ids 130 and 255");

      spec = gen_error_base(32);
      spec.packets[4].push_back(40);
      spec.lists[9].push_back(32);
      run_one(build_tile(spec, "ids-beyond-size"), "ids beyond the tile size");

      spec = gen_error_base(32);
      spec.header[6] = 9;
      run_one(build_tile(spec, "header-id"), "header id mismatch");

      spec = gen_error_base(32);
      spec.row_last[10] = 1;
      run_one(build_tile(spec, "vrow-last-early"), "tlast on a middle row");

      spec = gen_error_base(32);
      spec.row_last[31] = 0;
      run_one(build_tile(spec, "vrow-last-missing"), "tlast missing on the last row");

      // Ids 30 cycles behind their rows, a legal tile. Hyperedges complete in
      // order, so stage 2 waits for hyperedge 120 while the last packet is
      // held. That packet also waits 60 cycles after the one before it, so
      // that stage 1 has drained and every row is in before its first beat,
      // and its second beat follows 30 cycles later.
      spec = gen_overlap(128, -7);
      spec.packets[127].push_back(127);
      spec.packets[127].push_back(120);
      transpose(spec, 0);
      t = build_tile(spec, "late-ids");
      target = t.beats(VINC) - 2;
      t.set_dep(VINC, target, VROW, 127, 30);
      t.set_gap(VINC, target, 60);
      t.set_gap(VINC, target + 1, 30);
      t.set_dep(VINC, 60, VROW, 60, 30);
      t.set_gap(VINC, 60, 60);
      run_one(t, "ids 30 cycles after their rows");

      run_one(gen_quiet_lists(0, 1, 2, 0, "quiet-lists-overlap"), "lists that issue nothing, stages overlapping");
      run_one(gen_quiet_lists(7, 3, 5, 1, "quiet-lists-after"), "lists that issue nothing, after stage 1");
      run_one(gen_quiet_lists(6, 4, 3, 0, "quiet-lists-banks"), "lists that issue nothing, other registers");

      run_one(build_tile(gen_random(48), "after-errors"), "tile after the errors");
    endtask

    // tile arming and the register map

    task test_arming();
      tile_spec spec;
      tile_run first;
      tile_run refused;
      tile_run running;
      tile_run next;
      tile_run replaced;
      tile_run raced;
      tile_run tiles [$];
      logic [31:0] value;
      logic [31:0] read_value;
      int taken;

      // size written in the first register cycle after both resets
      first = build_tile(gen_random(100), "first-after-reset");
      queue_tile(first);
      rst_n = 1'b0;
      s_axil_aresetn = 1'b0;
      wait_cycles(12);
      wait_lite();
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      checks_on = 1;
      tile_size_value = 0;
      flags_must = '0;
      port_rules_start();
      arm_tile(first);
      wait_idle("first tile after reset");
      check_flags("first tile after reset");
      check_status("idle", 32'h0);

      // refused sizes
      refused = build_tile(gen_random(20), "after-refused");
      queue_tile(refused);
      reg_write(ADDR_TILE_SIZE, 32'd0, 4'hF, taken);
      reg_read(ADDR_TILE_SIZE, value);
      check_status("after size 0", 32'h0);
      wait_cycles(60);
      check_flags("size 0");
      reg_write(ADDR_TILE_SIZE, 32'd129, 4'hF, taken);
      reg_read(ADDR_TILE_SIZE, value);
      wait_cycles(60);
      check_flags("size 129");
      reg_write(ADDR_TILE_SIZE, 32'd20, 4'hE, taken);
      wait_cycles(40);
      check_status("after a write without wstrb[0]", 32'h0);
      if (refused.first_edge >= 0)
        fail("a tile started without a size write");
      arm_tile(refused);
      wait_idle("tile after refused sizes");

      // unlisted addresses, ignored address bits, read-only STATUS
      reg_read(8'h0C, value);
      reg_read(8'hFC, value);
      reg_write(8'h10, 32'hFFFF_FFFF, 4'hF, taken);
      reg_read(8'h07, value);
      if (value !== 32'h0)
        fail($sformatf("STATUS through address 07 reads %h", value));
      reg_write(ADDR_STATUS, 32'h7, 4'hF, taken);
      check_status("after a write to STATUS", 32'h0);
      reg_read(8'h03, value);

      // bits above wdata[7:0] are ignored
      next = build_tile(gen_random(16), "size-with-upper-bits");
      queue_tile(next);
      arm_target = next;
      reg_write(ADDR_TILE_SIZE, 32'hFFFF_FF10, 4'hF, taken);
      arm_target = null;
      reg_read(ADDR_TILE_SIZE, value);
      wait_idle("size write with upper bits set");

      // a size write during a running tile arms the next one
      running = build_tile(gen_random(40), "running");
      next = build_tile(gen_random(24), "armed-while-running");
      vout_hold = 1;
      queue_tile(running);
      arm_tile(running);
      queue_tile(next);
      arm_tile(next);
      wait_cycles(400);
      check_status("running with the next tile armed", 32'h3);
      vout_hold = 0;
      wait_idle("size write during a running tile");

      // two writes before the next tile starts: the later one wins
      running = build_tile(gen_random(16), "running-2");
      replaced = build_tile(gen_random(20), "replacing-size");
      vout_hold = 1;
      queue_tile(running);
      arm_tile(running);
      while (running.first_edge < 0)
        @(negedge clk);
      reg_write(ADDR_TILE_SIZE, 32'd10, 4'hF, taken);
      queue_tile(replaced);
      arm_target = replaced;
      reg_write(ADDR_TILE_SIZE, 32'd20, 4'hF, taken);
      arm_target = null;
      reg_read(ADDR_TILE_SIZE, value);
      wait_cycles(300);
      check_status("running with a replaced size armed", 32'h3);
      vout_hold = 0;
      wait_idle("two size writes");
      check_status("idle", 32'h0);

      // a read and a write of TILE_SIZE taken together
      raced = build_tile(gen_random(33), "read-beside-write");
      queue_tile(raced);
      fork
        begin
          logic [1:0] resp;
          bit done;
          arm_target = raced;
          lite_write(ADDR_TILE_SIZE, 32'd33, 4'hF, resp, taken, done);
          arm_target = null;
          if (!done || resp !== RESP_OKAY)
            fail("size write beside a read not answered OKAY");
        end
        begin
          logic [1:0] resp;
          bit done;
          lite_read(ADDR_TILE_SIZE, read_value, resp, done);
          if (!done || resp !== RESP_OKAY || (read_value !== 32'd20 && read_value !== 32'd33))
            fail($sformatf("TILE_SIZE read beside a write gave %h", read_value));
        end
      join
      tile_size_value = 33;
      wait_idle("read beside write");
      check_flags("arming");

      // Every flag set, then writes of 1Fh to STATUS, to an unlisted address
      // and to TILE_SIZE, none of which may clear a flag.
      spec = gen_error_base(32);
      spec.packets[3].push_back(40);
      spec.degree_adjust[3] = 2;
      spec.header[6] = 9;
      spec.row_last[10] = 1;
      tiles.delete();
      tiles.push_back(build_tile(spec, "every-core-flag"));
      run_tiles(tiles, "tile that sets every core flag");
      reg_write(ADDR_TILE_SIZE, 32'd0, 4'hF, taken);
      reg_write(ADDR_STATUS, 32'h1F, 4'hF, taken);
      reg_write(8'h10, 32'h1F, 4'hF, taken);
      next = build_tile(gen_random(31), "size-1F-beside-flags");
      queue_tile(next);
      arm_tile(next);
      check_flags("writes of 1Fh beside FLAGS");
      wait_idle("size write beside set flags");
    endtask

    // core reset alone

    task test_core_reset();
      tile_run busy;
      tile_run after;
      tile_run draining;
      tile_run dropped;
      tile_run first_cycle;
      tile_run pulsed;
      tile_run last;
      tile_run probe;
      tile_spec spec;
      logic [31:0] value;
      logic [1:0] resp;
      bit done;
      bit cleared;
      int taken;
      int reset_edge;

      // SIZE_ERR belongs to the register port and stays through a core reset
      reg_write(ADDR_TILE_SIZE, 32'd0, 4'hF, taken);

      // reset in mid stage 1 and 2, a size write held off while it lasts
      spec = gen_even(128);
      spec.packets[2].push_back(200);
      busy = build_tile(spec, "reset-mid-tile");
      busy.set_dep(HLIST, 0, VINC, busy.last_inc_beat[0], 24);
      queue_tile(busy);
      arm_tile(busy);
      while (busy.vinc_edge[40] < 0)
        @(negedge clk);
      reg_read(ADDR_FLAGS, value);
      if (value[1:0] !== 2'b11)
        fail($sformatf("FLAGS reads %h before the core reset, SIZE_ERR and ID_RANGE expected", value));
      rst_n = 1'b0;
      wait_cycles(3);
      flush_core_side();
      after = build_tile(gen_random(64), "after-reset");
      queue_tile(after);
      wait_cycles(6);
      check_status("core in reset", 32'h4);
      fork
        arm_tile(after);
        begin
          wait_cycles(40);
          rst_n = 1'b1;
        end
      join
      wait_idle("tile armed during the core reset");
      check_flags("after the first core reset");

      // A size write taken before reset edge t+2 is cleared with the armed
      // tile, one taken later arms its tile once the core runs.
      for (int offset = 0; offset < 8; offset++) begin
        probe = build_tile(gen_random(16), $sformatf("write-near-reset-%0d", offset));
        reset_edge = 1 << 30;
        wait_lite();
        fork
          begin
            arm_target = probe;
            lite_write(ADDR_TILE_SIZE, 32'd16, 4'hF, resp, taken, done);
            arm_target = null;
            if (!done || resp !== RESP_OKAY)
              fail("size write near a core reset not answered OKAY");
          end
          begin
            wait_cycles(offset);
            rst_n = 1'b0;
            reset_edge = cycle + 1;
            wait_cycles(3);
            flush_core_side();
            wait_cycles(9);
            rst_n = 1'b1;
          end
        join
        tile_size_value = 16;
        cleared = (probe.arm_edge < reset_edge + 1);
        $display("size write taken at reset edge t%0s%0d: %0s", probe.arm_edge >= reset_edge ? "+" : "-",
                 probe.arm_edge >= reset_edge ? probe.arm_edge - reset_edge : reset_edge - probe.arm_edge,
                 cleared ? "cleared by the reset" : "arms after the reset");
        if (cleared) begin
          probe.arm_note = $sformatf("although its size write was taken at core reset edge t%0s%0d and the reset clears it",
                                     probe.arm_edge >= reset_edge ? "+" : "-",
                                     probe.arm_edge >= reset_edge ? probe.arm_edge - reset_edge : reset_edge - probe.arm_edge);
          probe.arm_edge = -1;
        end
        queue_tile(probe);
        if (cleared) begin
          wait_cycles(60);
          check_status("size write cleared by the core reset", 32'h0);
          arm_tile(probe);
        end
        wait_idle("size write near a core reset");
      end
      check_flags("after the size writes near a core reset");

      // reset while the result rows drain, with the next tile armed
      draining = build_tile(gen_random(64), "reset-in-drain");
      dropped = build_tile(gen_random(16), "armed-then-reset");
      vout_ready_percent = 30;
      queue_tile(draining);
      arm_tile(draining);
      queue_tile(dropped);
      arm_tile(dropped);
      while (!(out_q.size() > 0 && out_q[0] == draining && out_row >= 20))
        @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(3);
      flush_core_side();
      wait_cycles(10);
      first_cycle = build_tile(gen_random(24), "first-cycle-after-reset");
      wait_lite();

      // stream beats and a register read in the first cycle after the reset
      rst_n = 1'b1;
      vout_ready_percent = 100;
      queue_tile(first_cycle);
      reg_read(ADDR_STATUS, value);
      if (value !== 32'h0 && value !== 32'h4)
        fail($sformatf("STATUS reads %h in the first register cycle after the core reset", value));
      wait_cycles(60);
      if (first_cycle.first_edge >= 0)
        fail("the tile armed before the core reset survived it");
      check_status("armed tile dropped by the reset", 32'h0);
      arm_tile(first_cycle);
      wait_idle("tile after a reset in the drain");
      check_flags("after the second core reset");

      // one-cycle pulse in stage 2
      pulsed = build_tile(gen_even(64), "one-cycle-reset");
      queue_tile(pulsed);
      arm_tile(pulsed);
      while (pulsed.hlist_edge[10] < 0)
        @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(1);
      rst_n = 1'b1;
      wait_cycles(2);
      flush_core_side();
      wait_cycles(4);
      last = build_tile(gen_random(40), "after-pulse");
      run_one(last, "after a one-cycle core reset");
    endtask

    // register port reset alone

    task test_lite_reset();
      tile_run busy;
      tile_run armed;
      tile_run probe;
      tile_spec spec;
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0] resp;
      bit done;
      bit read_done;
      int taken;

      reg_write(ADDR_TILE_SIZE, 32'd200, 4'hF, taken);

      spec = gen_even(128);
      spec.packets[3].push_back(131);
      busy = build_tile(spec, "lite-reset-mid-tile");
      busy.set_dep(HLIST, 0, VINC, busy.last_inc_beat[0], 24);
      armed = build_tile(gen_random(32), "armed-before-lite-reset");
      queue_tile(busy);
      arm_tile(busy);
      queue_tile(armed);
      arm_tile(armed);
      while (busy.vinc_edge[30] < 0)
        @(negedge clk);
      flags_must[FLAG_ID_RANGE] = 1;

      // a read answered but held by rready low, and a write answer held too
      rready_hold = 1;
      bready_hold = 1;
      fork
        lite_read(ADDR_STATUS, data, resp, read_done);
        lite_write(8'h20, 32'h1, 4'hF, resp, taken, done);
        begin
          wait_cycles(20);
          wait_lite();
          if (port_s_axil_rvalid !== 1'b1 || port_s_axil_bvalid !== 1'b1)
            fail("answers not pending before the register port reset");
          s_axil_aresetn = 1'b0;
          wait_lite();
          wait_lite();
          wait_lite();
          s_axil_aresetn = 1'b1;
        end
      join
      rready_hold = 0;
      bready_hold = 0;
      if (read_done || done)
        fail("an answer held over the register port reset was given");
      tile_size_value = 0;
      flags_must[FLAG_SIZE_ERR] = 0;

      // a read in the first register cycle after the reset: the ready outputs
      // rise at register edge u+2, so it is taken at u+3
      reg_read(ADDR_TILE_SIZE, value);
      if (last_read_lite_cycle != lite_release_cycle + 3)
        fail($sformatf("first read after the register port reset taken at register edge u+%0d, expected u+3",
                       last_read_lite_cycle - lite_release_cycle));
      wait_idle("tiles across the register port reset");
      check_flags("after the register port reset");
      check_status("idle", 32'h0);

      // A size write whose address and data were taken arms its tile, even
      // when the register port reset drops its answer.
      for (int offset = 0; offset < 8; offset++) begin
        probe = build_tile(gen_random(12), $sformatf("write-near-lite-reset-%0d", offset));
        fork
          begin
            arm_target = probe;
            lite_write(ADDR_TILE_SIZE, 32'd12, 4'hF, resp, taken, done);
            arm_target = null;
            if (done && resp !== RESP_OKAY)
              fail("size write near a register port reset not answered OKAY");
          end
          begin
            wait_cycles(offset);
            wait_lite();
            s_axil_aresetn = 1'b0;
            wait_lite();
            wait_lite();
            s_axil_aresetn = 1'b1;
          end
        join
        tile_size_value = 0;
        $display("size write near the register port reset: %0s, %0s", probe.arm_edge >= 0 ? "taken" : "not taken",
                 done ? "answered" : "answer dropped");
        queue_tile(probe);
        if (probe.arm_edge < 0) begin
          wait_cycles(40);
          arm_tile(probe);
        end
        wait_idle("size write near a register port reset");
      end
      check_flags("after the size writes near a register port reset");
      check_status("idle", 32'h0);
    endtask

    // random stalls, then every ready held high

    task test_stalls();
      tile_run tiles [$];
      tile_run t;
      tile_run swept [$];
      int swept_slot [$];
      int slot;
      logic [31:0] value;
      bit polling;
      idle_percent = '{30, 30, 30};
      vout_ready_percent = 50;
      bready_percent = 50;
      rready_percent = 50;
      lite_skew = 3;
      for (int i = 0; i < 6; i++) begin
        case (i % 3)
          0: t = build_tile(gen_random(1 + urand(128)), $sformatf("stalls-random-%0d", i));
          1: t = build_tile(gen_even(4 * (2 + urand(31))), $sformatf("stalls-even-%0d", i));
          default: t = build_tile(gen_uniform(1 + urand(128), 1 + urand(10)),
                                  $sformatf("stalls-uniform-%0d", i));
        endcase
        tiles.push_back(t);
      end
      polling = 1;
      fork
        begin
          run_tiles(tiles, "random stalls");
          polling = 0;
        end
        while (polling) begin
          reg_read(ADDR_FLAGS, value);
          if ((value[4:0] & ~(flags_must | flags_may())) != 0 || value[31:5] != 0)
            fail($sformatf("FLAGS reads %h while tiles run, expected within %b", value,
                           flags_must | flags_may()));
          reg_read(ADDR_STATUS, value);
          if ((value & ~32'h3) != 0)
            fail($sformatf("STATUS reads %h while tiles run", value));
        end
      join
      check_flags("random stalls");

      idle_percent = '{0, 0, 0};
      vout_ready_percent = 100;
      bready_percent = 100;
      rready_percent = 100;
      lite_skew = 0;
      run_tiles(size_tiles(), "smallest and largest tiles, ready held high");
      check_flags("smallest and largest tiles");

      // Four incidences of the list before fill the lane of hyperedge slot's
      // only vertex, while the last of two updates of slot + 8 arrives and
      // its list waits on beats that are still locked.
      for (int offset = -4; offset <= 12; offset += 2) begin
        slot = 8 + (offset + 4) / 2;
        swept.push_back(timed_handover(gen_handover_base(32, slot, 1, urand(4), 4), slot, offset,
                                       $sformatf("full-lane-%0d", offset)));
        swept_slot.push_back(slot);
      end
      run_tiles(swept, "full vertex lane at the hand-over");
      check_flags("full vertex lane at the hand-over");
      $display("full lane, packet 16 taken after the header by offset:%s", handover_offsets(swept, swept_slot));
    endtask

    // floating-point special values

    localparam logic [15:0] SPECIALS [24] = '{
      16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81, 16'hFFC1, 16'h0001,
      16'h807F, 16'h0040, 16'h0080, 16'h8080, 16'h00C0, 16'h7F7F, 16'hFF7F, 16'h3F80,
      16'hBF80, 16'h3400, 16'h3380, 16'h3B80, 16'h7B00, 16'h7F00, 16'h3F81, 16'h80C0
    };

    // three updates of one hyperedge per column, each column a case of the
    // adder or of the final rounding
    localparam logic [47:0] FP_CASES [16] = '{
      {16'h3F80, 16'h3400, 16'h3380},   // tie above an odd last bit: rounds up
      {16'h3F80, 16'h3380, 16'h3380},   // tie above an even last bit: stays
      {16'h7F80, 16'hFF80, 16'h3F80},   // +Inf plus -Inf
      {16'h7F80, 16'h3F80, 16'h7F80},   // infinities of one sign
      {16'h7F81, 16'h3F80, 16'h0000},   // NaN with payload
      {16'h0001, 16'h3F80, 16'h807F},   // subnormal stored first, then taken as zero
      {16'h8000, 16'h8000, 16'h8000},   // -0 throughout
      {16'h8000, 16'h0000, 16'h8000},   // -0 plus +0
      {16'h3FC0, 16'hBFC0, 16'h4040},   // exact cancellation
      {16'h7F7F, 16'h7F7F, 16'hFF7F},   // overflow to +Inf
      {16'h00C0, 16'h8080, 16'h8000},   // result below the normal range, positive
      {16'h80C0, 16'h0080, 16'h8000},   // result below the normal range, negative
      {16'h7F7F, 16'h7B00, 16'h0000},   // 0x7F7F8000: rounds to +Inf in BF16
      {16'h3F80, 16'h3B80, 16'h8000},   // 0x3F808000: BF16 tie, stays even
      {16'h3F81, 16'h3B80, 16'h0000},   // 0x3F818000: BF16 tie, rounds up
      {16'h807F, 16'h807F, 16'h8001}    // subnormals of one sign: -0
    };

    function tile_run gen_fp_directed();
      tile_spec spec;
      int size;
      logic [47:0] values;
      size = 32;
      spec = new_spec(size);
      // hyperedges 0 to 7 take the directed triples, each on a variant
      for (int e = 0; e < 8; e++)
        for (int k = 0; k < 3; k++) begin
          for (int i = 0; i < ELEMENTS; i++) begin
            values = FP_CASES[(i + e) % 16];
            spec.rows[3*e + k][16*i +: 16] = values[47 - 16*k -: 16];
            if (e >= 4 && values[47 - 16*k -: 16] != 16'h0000 && values[47 - 16*k -: 16] != 16'h8000)
              spec.rows[3*e + k][16*i + 15] = ~spec.rows[3*e + k][16*i + 15];
          end
          spec.packets[3*e + k].push_back(e);
        end
      // single updates store specials as they are
      for (int v = 24; v < size; v++) begin
        for (int i = 0; i < ELEMENTS; i++)
          spec.rows[v][16*i +: 16] = SPECIALS[(v * 5 + i) % 24];
        spec.packets[v].push_back(v - 16);
      end
      // vertex v copies one row, or sums two or three in stage 2
      for (int e = 0; e < 16; e++) begin
        spec.lists[e].push_back(e);
        spec.lists[e].push_back(16 + (e % 8));
        if (e < 8)
          spec.lists[e].push_back(24 + e);
        if (e % 3 == 0)
          spec.lists[e].push_back(31);
      end
      return build_tile(spec, "fp-directed");
    endfunction

    function tile_run gen_fp_random(int size, string name);
      tile_spec spec;
      logic [15:0] value;
      spec = gen_uniform(size, 3);
      for (int v = 0; v < size; v++)
        for (int i = 0; i < ELEMENTS; i++) begin
          case (urand(4))
            0: value = SPECIALS[urand(24)];
            1: value = {1'(urand(2)), 8'(1 + urand(4)), 7'(urand(128))};
            2: value = {1'(urand(2)), 8'(125 + urand(4)), 7'(urand(4) * 32)};
            default: value = {1'(urand(2)), 8'(250 + urand(5)), 7'(urand(128))};
          endcase
          spec.rows[v][16*i +: 16] = value;
        end
      return build_tile(spec, name);
    endfunction

    // NaNs with one payload bit in every element, stored first and added to,
    // and added to a stored number, in every lane of both stages. Vertex 7+k
    // carries payload bit k. In stage 1, hyperedges 4k+b store it and vertex
    // 14+k is added, and hyperedges 28+4k+b store vertex k and add it; each
    // goes alone to the vertex of its own number. In stage 2, hyperedge 64+k
    // holds the NaN alone, and vertices 72+4k+b take it before hyperedge 100,
    // vertices 100+4k+b after hyperedge 60.
    function tile_run gen_fp_payloads();
      tile_spec spec;
      spec = new_spec(128);
      for (int k = 0; k < 7; k++) begin
        for (int i = 0; i < ELEMENTS; i++)
          spec.rows[7 + k][16*i +: 16] = {1'(i % 2), 8'hFF, 7'(1 << k)};
        for (int b = 0; b < 4; b++) begin
          spec.packets[7 + k].push_back(4*k + b);
          spec.packets[14 + k].push_back(4*k + b);
          spec.packets[k].push_back(28 + 4*k + b);
          spec.packets[7 + k].push_back(28 + 4*k + b);
          spec.lists[4*k + b].push_back(4*k + b);
          spec.lists[28 + 4*k + b].push_back(28 + 4*k + b);
          spec.lists[64 + k].push_back(72 + 4*k + b);
          spec.lists[100].push_back(72 + 4*k + b);
          spec.lists[60].push_back(100 + 4*k + b);
          spec.lists[64 + k].push_back(100 + 4*k + b);
        end
        spec.packets[7 + k].push_back(64 + k);
      end
      for (int v = 21; v < 25; v++) begin
        spec.packets[v].push_back(60);
        spec.packets[v].push_back(100);
      end
      return build_tile(spec, "fp-nan-payloads");
    endfunction

    // port rules: tile sequence, STATUS and FLAGS, register port accesses, both resets

    // a tile of one vertex, whose single result row is its last
    function tile_run gen_single(string name);
      tile_spec spec;
      spec = new_spec(1);
      spec.packets[0] = '{0, 0};
      spec.lists[0] = '{0};
      return build_tile(spec, name);
    endfunction

    // Every hyperedge is complete once the second-last packet is applied, so stage 2 can end while the last
    // row and the empty last packet are held back, and the last list is offered at once.
    function tile_run gen_held_tail(int size, string name);
      tile_spec spec;
      tile_run t;
      spec = new_spec(size);
      for (int v = 0; v < size - 1; v++)
        for (int k = 0; k < 2; k++)
          spec.packets[v].push_back(urand(size));
      transpose(spec, 0);
      spec.lists[urand(size)].push_back(size - 1);
      t = build_tile(spec, name);
      t.set_gap(VROW, size - 1, 120);
      t.set_dep(HLIST, t.beats(HLIST) - 1, -1, 0, 0);
      return t;
    endfunction

    // Beat 4 sets the flag: a tlast on row 4 sets VROW_LAST, id 200 in packet 4 sets ID_RANGE. The beat is
    // offered gap cycles after beat 3 of its stream is taken.
    function tile_run gen_flag_race(int flag, int gap, string name);
      tile_spec spec;
      tile_run t;
      spec = new_spec(8);
      for (int v = 0; v < 8; v++)
        spec.packets[v].push_back(v);
      if (flag == FLAG_ID_RANGE)
        spec.packets[4] = '{200};
      transpose(spec, 0);
      if (flag == FLAG_VROW_LAST)
        spec.row_last[4] = 1;
      t = build_tile(spec, name);
      t.set_gap(flag == FLAG_VROW_LAST ? VROW : VINC, 4, gap);
      return t;
    endfunction

    // Degrees above the count in every lane, one of them on a hyperedge that is never written, and one
    // degree below the count, whose vertices stay undefined. The last packet holds the last update of each
    // hyperedge of lanes 0 to 3 whose degree is raised, so their lists wait for the end of stage 1.
    function tile_run gen_degree_rows(bit after, string name);
      tile_spec spec;
      tile_run t;
      int quiet;
      spec = gen_error_base(32);
      quiet = 30;
      for (int v = 0; v < 32; v++)
        for (int k = spec.packets[v].size() - 1; k >= 0; k--)
          if (spec.packets[v][k] == quiet)
            spec.packets[v].delete(k);
      spec.packets[0].push_back(21);
      spec.packets[5].push_back(21);
      for (int b = 0; b < 4; b++)
        spec.packets[31].push_back(4 * (b + 1) + b);
      transpose(spec, 0);
      for (int b = 0; b < 4; b++)
        spec.degree_adjust[4 * (b + 1) + b] = 1 + urand(3);
      spec.degree_adjust[21] = -1;
      spec.lists[quiet] = '{2, 9, 17, 30};
      spec.degree_adjust[quiet] = 2;
      t = build_tile(spec, name);
      if (after)
        t.set_dep(HLIST, 0, VINC, t.beats(VINC) - 1, 64);
      return t;
    endfunction

    // waits for a register port transfer of the given kind at a register edge, at most 200 of them
    task wait_transfer(string kind, output bit seen);
      seen = 0;
      for (int i = 0; i < 200 && !seen; i++) begin
        wait_lite();
        case (kind)
          "aw": seen = aw_fire;
          "b": seen = b_fire;
          "ar": seen = ar_fire;
          default: seen = r_fire;
        endcase
      end
      if (!seen)
        fail({"no ", kind, " transfer within 200 register cycles"});
    endtask

    // STATUS after a size write, around the last row and in mid tile; then FLAGS once BUSY reads 0
    task port_status();
      tile_run t;
      tile_run next;
      logic [31:0] value;
      bit polling;
      int delta;
      int limit;
      int seen [int];
      string line;

      // Vertices of hyperedges whose degree is above the count are exact, and FLAGS holds DEGREE_ERR at
      // the first read after STATUS shows the tile ended.
      for (int after = 0; after < 2; after++) begin
        t = gen_degree_rows(after, after ? "degree-rows-after" : "degree-rows-overlap");
        queue_tile(t);
        arm_tile(t);
        value = 32'h3;
        limit = cycle + 40 * WATCHDOG_CYCLES;
        while ((value[1:0] != 0 || t.first_edge < 0) && cycle < limit)
          reg_read(ADDR_STATUS, value);
        reg_read(ADDR_FLAGS, value);
        if (!t.done || value[FLAG_DEGREE_ERR] !== 1'b1)
          fail($sformatf("%s: FLAGS reads %h at the first read after STATUS showed the tile ended", t.name, value));
        wait_idle("degree above the count");
        check_flags("degree above the count");
      end

      // STATUS polled from before a size write to an idle core until its tile has ended
      line = "";
      for (int offset = 0; offset < 4; offset++) begin
        t = gen_single($sformatf("status-after-write-%0d", offset));
        queue_tile(t);
        polling = 1;
        fork
          begin
            arm_tile(t);
            wait_idle("STATUS after a size write");
            wait_cycles(8);
            polling = 0;
          end
          begin
            wait_cycles(2 * offset);
            while (polling) begin
              reg_read(ADDR_STATUS, value);
              if (t.arm_edge >= 0)
                line = {line, $sformatf(" %0d:%0h", status_read_edge - t.arm_edge, value[2:0])};
            end
          end
        join
      end
      $display("STATUS by read edge less size write edge:%s", line);

      // the last row taken from 4 edges before to 5 edges after a STATUS read, with the next tile armed
      // at the even offsets after the read
      line = "";
      for (int offset = -4; offset <= 5; offset++) begin
        t = gen_single($sformatf("busy-fall-%0d", offset));
        queue_tile(t);
        vout_hold_until = 1 << 30;
        arm_tile(t);
        while (!(port_m_vout_tvalid === 1'b1 && out_q.size() > 0 && out_q[0] == t))
          @(negedge clk);
        if (offset > 0 && offset % 2 == 0) begin
          next = gen_single($sformatf("busy-fall-next-%0d", offset));
          queue_tile(next);
          arm_tile(next);
        end
        wait_lite();
        vout_hold_until = cycle + 5 + offset;
        reg_read(ADDR_STATUS, value);
        wait_idle("BUSY after the last row");
        delta = status_read_edge - t.done_edge;
        seen[delta] = 1;
        line = {line, $sformatf(" %0d:%0h", delta, value[2:0])};
      end
      vout_hold_until = 0;
      $display("STATUS by read edge less last row edge:%s", line);
      if (!seen.exists(0) || !seen.exists(4))
        fail("bench: no STATUS read taken at the last row's edge and four edges later");
      check_flags("STATUS around the tile sequence");
    endtask

    // A size write that replaces the armed size, taken from a few edges before to the edge after the running
    // tile's last row: the armed tile starts with the later size at every offset. A write taken one edge
    // later than that arms a tile of its own.
    task port_replace_at_end();
      tile_run t;
      tile_run replaced;
      int taken;
      int delta;
      int seen [int];
      string line;

      line = "";
      for (int offset = 0; offset < REPLACE_OFFSETS; offset++) begin
        t = gen_single($sformatf("replace-at-end-%0d", offset));
        replaced = build_tile(gen_random(6), $sformatf("replacing-at-end-%0d", offset));
        queue_tile(t);
        vout_hold_until = 1 << 30;
        arm_tile(t);
        while (!(port_m_vout_tvalid === 1'b1 && out_q.size() > 0 && out_q[0] == t))
          @(negedge clk);
        reg_write(ADDR_TILE_SIZE, 32'd10, 4'hF, taken);
        queue_tile(replaced);
        wait_lite();
        vout_hold_until = cycle + REPLACE_LEAD + offset;
        arm_target = replaced;
        reg_write(ADDR_TILE_SIZE, 32'(replaced.size), 4'hF, taken);
        arm_target = null;
        wait_idle("size write replaced at a tile's last row");
        delta = replaced.arm_edge - t.done_edge;
        seen[delta] = 1;
        line = {line, $sformatf(" %0d", delta)};
      end
      vout_hold_until = 0;
      $display("replacing size write edge less last row edge:%s", line);
      if (!seen.exists(1) || !seen.exists(0))
        fail("bench: no replacing size write taken at the last row's edge and at the edge after it");
      check_flags("size writes replaced at a tile's last row");
    endtask

    // Beats of the next tile offered for 100 cycles after a tile has ended, before its size is written, a
    // tile whose last row and packet come after every list has been released, and a tile whose packets
    // and lists end with a beat of tkeep zero. STATUS is polled throughout.
    task port_tails();
      tile_run t;
      tile_run next;
      tile_run tiles [$];
      tile_spec spec;
      logic [31:0] value;
      bit polling;

      t = build_tile(gen_random(24), "extra-beats-first");
      next = build_tile(gen_random(20), "extra-beats-second");
      tiles = '{gen_held_tail(16, "held-tail"), build_tile(gen_random(12), "after-held-tail")};
      close_with_null = 1;
      tiles.push_back(build_tile(gen_random(40), "null-closed-random"));
      spec = gen_even(32);
      tiles.push_back(build_tile(spec, "null-closed-even"));
      close_with_null = 0;
      polling = 1;
      fork
        begin
          queue_tile(t);
          queue_tile(next);
          arm_tile(t);
          while (!t.done)
            @(negedge clk);
          wait_cycles(100);
          if (next.first_edge >= 0)
            fail("bench: a beat of the next tile was taken before its size write");
          arm_tile(next);
          run_tiles(tiles, "tile ends after its held row");
          polling = 0;
        end
        while (polling)
          reg_read(ADDR_STATUS, value);
      join
      check_flags("beats beyond the tile");
      $display("held-tail: last row taken at %0d, last list at %0d, first result row at %0d", tiles[0].vrow_edge[15],
               tiles[0].hlist_edge[tiles[0].beats(HLIST) - 1], tiles[0].vout_edge[0]);
    endtask

    // A clear of the flag swept against the edge at which beat 4 sets it, which is A+2 for VROW_LAST and
    // A+3 for ID_RANGE for the beat taken at edge A. The flag stays set when it is set at or after the
    // edge after the clear's write.
    task port_flag_clears(int flag);
      tile_run t;
      logic [31:0] value;
      logic [1:0] resp;
      bit done;
      int stream;
      int set_edge;
      int taken;
      int delta;
      int deltas [$];
      int values [$];
      string line;
      stream = (flag == FLAG_VROW_LAST) ? VROW : VINC;
      for (int gap = 0; gap < 8; gap++) begin
        t = gen_flag_race(flag, gap, $sformatf("flag-%0d-clear-%0d", flag, gap));
        queue_tile(t);
        arm_tile(t);
        while (t.edge_of(stream, 3) < 0)
          @(negedge clk);
        lite_write(ADDR_FLAGS, 32'(1 << flag), 4'hF, resp, taken, done);
        if (!done || resp !== RESP_OKAY)
          fail("FLAGS clear beside a flag's set not answered OKAY");
        wait_idle("flag clear against its set");
        set_edge = t.edge_of(stream, 4) + ((flag == FLAG_VROW_LAST) ? 2 : 3);
        delta = set_edge - (taken + 1);
        flags_must[flag] = (delta >= 0);
        wait_cycles(8);
        reg_read(ADDR_FLAGS, value);
        deltas.push_back(delta);
        values.push_back(int'(value[flag]));
        if (value[flag] !== (delta >= 0))
          fail($sformatf("%s: flag %0d reads %b after a clear taken at edge %0d, set at edge %0d", t.name, flag,
                         value[flag], taken, set_edge));
        check_flags(t.name);
      end
      line = "";
      foreach (deltas[i])
        line = {line, $sformatf(" %0d:%0d", deltas[i], values[i])};
      $display("flag %0d by set edge less clear edge:%s", flag, line);
      if (!(-1 inside {deltas}) || !(0 inside {deltas}) || !(1 inside {deltas}))
        fail($sformatf("bench: the clear sweep of flag %0d did not reach set edges -1, 0 and +1 from the clear", flag));
    endtask

    // byte strobes and byte addresses, refused sizes beside an armed tile, and a second access offered
    // while the first one's answer waits
    task port_registers();
      tile_run t;
      tile_run next;
      tile_spec spec;
      logic [31:0] value;
      bit seen;
      int taken;

      // a size written through byte address 01h and wstrb 0001b arms its tile
      t = gen_single("size-through-byte-address");
      queue_tile(t);
      arm_target = t;
      reg_write(8'h01, 32'hA5A5_A501, 4'b0001, taken);
      arm_target = null;
      reg_read(8'h02, value);
      wait_idle("size written through a byte address");

      // ID_RANGE and HLIST_ID set, then writes of 1Fh to FLAGS without wstrb[0] leave them, and one at
      // byte address 0Bh clears them
      spec = gen_error_base(16);
      spec.packets[2].push_back(90);
      spec.header[5] = 7;
      t = build_tile(spec, "flags-for-strobes");
      queue_tile(t);
      arm_tile(t);
      wait_idle("flags for the byte strobes");
      reg_write(ADDR_FLAGS, 32'h1F, 4'b1110, taken);
      reg_write(8'h09, 32'h1F1F_1F1F, 4'b1110, taken);
      check_status("idle after writes to FLAGS without wstrb[0]", 32'h0);
      reg_read(ADDR_FLAGS, value);
      if (value[4:0] !== 5'b10010)
        fail($sformatf("FLAGS reads %b after writes without wstrb[0], expected 10010", value[4:0]));
      reg_write(8'h0B, 32'hFFFF_FF1F, 4'b0001, taken);
      check_flags("FLAGS cleared through byte address 0Bh");

      // refused sizes while a tile runs and the next one is armed
      t = build_tile(gen_random(24), "running-beside-refused");
      next = build_tile(gen_random(16), "armed-beside-refused");
      vout_hold_until = 1 << 30;
      queue_tile(t);
      arm_tile(t);
      queue_tile(next);
      arm_tile(next);
      reg_write(ADDR_TILE_SIZE, 32'd0, 4'hF, taken);
      reg_write(8'h03, 32'd200, 4'b0001, taken);
      reg_read(ADDR_TILE_SIZE, value);
      while (!(port_m_vout_tvalid === 1'b1 && out_q.size() > 0 && out_q[0] == t))
        @(negedge clk);
      check_status("running with a tile armed, after refused sizes", 32'h3);
      vout_hold_until = cycle + 2;
      wait_idle("refused sizes beside an armed tile");
      check_flags("refused sizes beside an armed tile");

      // two size writes, the second offered while bready holds the first one's answer
      t = gen_single("first-of-held-writes");
      next = build_tile(gen_random(8), "second-of-held-writes");
      queue_tile(t);
      queue_tile(next);
      write_busy = 1;
      wait_lite();
      arm_target = t;
      s_axil_awaddr = ADDR_TILE_SIZE;
      s_axil_wdata = 32'(t.size);
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      wait_transfer("aw", seen);
      arm_target = next;
      s_axil_wdata = 32'(next.size);
      repeat (8)
        wait_lite();
      if (next.arm_edge >= 0)
        fail("a second write was taken while the first one's answer waited");
      s_axil_bready = 1'b1;
      wait_transfer("b", seen);
      if (b_resp_seen !== RESP_OKAY)
        fail("held size write not answered OKAY");
      if (!aw_fire)
        wait_transfer("aw", seen);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      arm_target = null;
      wait_transfer("b", seen);
      s_axil_bready = 1'b0;
      write_busy = 0;
      tile_size_value = next.size;
      wait_idle("size write offered while an answer waits");

      // a read of STATUS, then one of TILE_SIZE offered while rready holds the first answer
      read_busy = 1;
      wait_lite();
      s_axil_araddr = ADDR_STATUS;
      s_axil_arvalid = 1'b1;
      wait_transfer("ar", seen);
      s_axil_araddr = ADDR_TILE_SIZE;
      repeat (8)
        wait_lite();
      s_axil_rready = 1'b1;
      wait_transfer("r", seen);
      if (r_data_seen !== 32'h0)
        fail($sformatf("held STATUS read gave %h", r_data_seen));
      if (!ar_fire)
        wait_transfer("ar", seen);
      s_axil_arvalid = 1'b0;
      wait_transfer("r", seen);
      if (r_data_seen !== 32'(next.size))
        fail($sformatf("TILE_SIZE read offered behind a held answer gave %h", r_data_seen));
      s_axil_rready = 1'b0;
      read_busy = 0;
      check_flags("register port accesses");
    endtask

    // Both resets in mid tile, released register port first, with a size write and a STATUS read offered
    // at once, then released core first with the write and read offered in the first register cycle.
    task port_both_resets();
      tile_run busy;
      tile_run held;
      tile_run last;
      logic [31:0] value;

      for (int order = 0; order < 2; order++) begin
        busy = build_tile(gen_even(64), $sformatf("both-resets-mid-tile-%0d", order));
        busy.set_dep(HLIST, 0, VINC, busy.last_inc_beat[0], 24);
        queue_tile(busy);
        arm_tile(busy);
        while (busy.vinc_edge[30] < 0)
          @(negedge clk);
        wait_lite();
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        wait_cycles(3);
        flush_core_side();
        wait_cycles(9);
        tile_size_value = 0;
        flags_must = '0;
        held = build_tile(gen_random(20), $sformatf("both-resets-after-%0d", order));
        queue_tile(held);
        wait_lite();
        if (order == 0) begin
          s_axil_aresetn = 1'b1;
          fork
            arm_tile(held);
            begin
              reg_read(ADDR_STATUS, value);
              if (value !== 32'h4)
                fail($sformatf("STATUS reads %h with the register port out of reset and the core in reset", value));
              wait_cycles(16);
              rst_n = 1'b1;
            end
          join
        end else begin
          rst_n = 1'b1;
          wait_cycles(10);
          wait_lite();
          s_axil_aresetn = 1'b1;
          fork
            arm_tile(held);
            reg_read(ADDR_STATUS, value);
          join
          if (last_read_lite_cycle != lite_release_cycle + 3)
            fail($sformatf("first read after both resets taken at register edge u+%0d, expected u+3",
                           last_read_lite_cycle - lite_release_cycle));
        end
        wait_idle("tile armed as both resets end");
        reg_read(ADDR_TILE_SIZE, value);
        check_flags("after both resets");
      end
      last = build_tile(gen_random(24), "after-both-resets");
      run_one(last, "tile after both resets");
    endtask

    task test_ports();
      idle_junk = 1;
      port_status();
      port_replace_at_end();
      port_tails();
      port_flag_clears(FLAG_VROW_LAST);
      port_flag_clears(FLAG_ID_RANGE);
      port_registers();
      port_both_resets();
    endtask

    task test_fpspecial();
      tile_run tiles [$];
      tiles.push_back(gen_fp_directed());
      tiles.push_back(gen_fp_payloads());
      tiles.push_back(gen_fp_random(64, "fp-random-a"));
      tiles.push_back(gen_fp_random(96, "fp-random-b"));
      run_tiles(tiles, "special values");
      check_flags("special values");
    endtask

    // smallest and largest tiles

    function tile_queue size_tiles();
      tile_spec spec;
      tile_run tiles [$];

      spec = new_spec(1);
      spec.packets[0] = '{0, 0, 0};
      spec.lists[0] = '{0, 0};
      tiles.push_back(build_tile(spec, "size1-repeats"));

      spec = new_spec(1);
      tiles.push_back(build_tile(spec, "size1-empty"));

      spec = new_spec(1);
      spec.packets[0] = '{0};
      spec.lists[0] = '{0};
      spec.packet_style = 1;
      spec.list_style = 1;
      tiles.push_back(build_tile(spec, "size1-single"));

      spec = new_spec(2);
      spec.packets[0] = '{1};
      spec.packets[1] = '{0, 1};
      spec.lists[0] = '{1};
      spec.lists[1] = '{0, 0, 1};
      tiles.push_back(build_tile(spec, "size2"));

      tiles.push_back(build_tile(gen_random(128), "size128-random"));
      tiles.push_back(build_tile(gen_even(128), "size128-even"));
      spec = gen_uniform(128, 12);
      tiles.push_back(build_tile(spec, "size128-twelve-ids"));
      tiles.push_back(build_tile(gen_random(1), "size1-random"));
      return tiles;
    endfunction

  endclass

  bench_runs runs;

  // run selection

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    for (int s = 0; s < 4; s++)
      random_state[s] = {32'(seed), 32'(s + 1)} * 64'd2654435761;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    runs = new;

    case (test_name)
      "arming": ;
      default: runs.reset_both(12);
    endcase
    runs.wait_cycles(4);

    case (test_name)
      "workload": runs.test_workload();
      "handoff": runs.test_handoff();
      "hub": runs.test_hub();
      "banded": runs.test_banded();
      "capture": runs.test_capture();
      "errors": runs.test_errors();
      "arming": begin
        runs.test_arming();
        runs.test_ports();
      end
      "core_reset": runs.test_core_reset();
      "lite_reset": runs.test_lite_reset();
      "stalls": runs.test_stalls();
      "fpspecial": runs.test_fpspecial();
      "spread": runs.test_spread();
      "ports": runs.test_ports();
      default: fail({"unknown test ", test_name});
    endcase

    runs.wait_cycles(20);
    if (out_q.size() != 0)
      fail($sformatf("%0d tiles still expected at the end", out_q.size()));
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
