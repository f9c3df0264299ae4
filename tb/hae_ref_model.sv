package hae_ref_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 128;
  localparam int ELEMENTS = 16;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  localparam int FLAG_SIZE_ERR = 0;
  localparam int FLAG_ID_RANGE = 1;
  localparam int FLAG_DEGREE_ERR = 2;
  localparam int FLAG_VROW_LAST = 3;
  localparam int FLAG_HLIST_ID = 4;

  typedef struct packed {
    logic [255:0] data;
    logic last;
  } row_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
  } id_beat_t;

  // number formats

  // The conversions are static methods, because Verilator copies a package
  // function into every unrolled loop iteration that calls it.
  class number_format;

    static function logic [31:0] bf16_widen(logic [15:0] value);
      return {value, 16'h0000};
    endfunction

    static function logic [15:0] bf16_round(logic [31:0] value);
      logic [15:0] upper;
      logic [15:0] lower;
      if (value[30:23] == 8'hFF && value[22:0] != 0)
        return BF16_QNAN;
      if (value[30:23] == 8'h00)
        return {value[31], 15'h0000};
      upper = value[31:16];
      lower = value[15:0];
      if (lower > 16'h8000 || (lower == 16'h8000 && upper[0]))
        upper = upper + 16'd1;
      return upper;
    endfunction

    // The sum is formed exactly on a 280-bit grid of the smaller exponent and
    // rounded once, so no guard, round or sticky shortcut can hide an error.
    static function logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
      logic sign_a;
      logic sign_b;
      logic sign;
      int exp_a;
      int exp_b;
      int exp_min;
      int exp_result;
      int msb;
      int shift;
      logic [279:0] mag_a;
      logic [279:0] mag_b;
      logic [279:0] mag;
      logic [279:0] remainder;
      logic [279:0] half;
      logic [279:0] kept;

      sign_a = a[31];
      sign_b = b[31];
      exp_a = int'(a[30:23]);
      exp_b = int'(b[30:23]);

      if ((exp_a == 255 && a[22:0] != 0) || (exp_b == 255 && b[22:0] != 0))
        return FP32_QNAN;
      if (exp_a == 255 && exp_b == 255)
        return (sign_a == sign_b) ? a : FP32_QNAN;
      if (exp_a == 255)
        return a;
      if (exp_b == 255)
        return b;

      if (exp_a == 0 && exp_b == 0)
        return (sign_a && sign_b) ? 32'h8000_0000 : 32'h0000_0000;
      if (exp_a == 0)
        return b;
      if (exp_b == 0)
        return a;

      exp_min = (exp_a < exp_b) ? exp_a : exp_b;
      mag_a = 280'({1'b1, a[22:0]}) << (exp_a - exp_min);
      mag_b = 280'({1'b1, b[22:0]}) << (exp_b - exp_min);

      if (sign_a == sign_b) begin
        mag = mag_a + mag_b;
        sign = sign_a;
      end else if (mag_a > mag_b) begin
        mag = mag_a - mag_b;
        sign = sign_a;
      end else if (mag_b > mag_a) begin
        mag = mag_b - mag_a;
        sign = sign_b;
      end else begin
        return 32'h0000_0000;
      end

      msb = ((exp_a > exp_b) ? exp_a - exp_min : exp_b - exp_min) + 24;
      while (msb > 0 && !mag[msb])
        msb--;
      exp_result = msb + exp_min - 23;

      if (msb > 23) begin
        shift = msb - 23;
        kept = mag >> shift;
        remainder = mag & ((280'(1) << shift) - 280'(1));
        half = 280'(1) << (shift - 1);
        if (remainder > half || (remainder == half && kept[0]))
          kept = kept + 280'(1);
      end else begin
        kept = mag << (23 - msb);
      end
      if (kept[24]) begin
        kept = kept >> 1;
        exp_result++;
      end

      if (exp_result >= 255)
        return {sign, 8'hFF, 23'h0};
      if (exp_result <= 0)
        return {sign, 31'h0};
      return {sign, exp_result[7:0], kept[22:0]};
    endfunction

    static function logic [511:0] row_widen(logic [255:0] row);
      logic [511:0] wide;
      for (int i = 0; i < ELEMENTS; i++)
        wide[32*i +: 32] = bf16_widen(row[16*i +: 16]);
      return wide;
    endfunction

    static function logic [511:0] row_add(logic [511:0] a, logic [511:0] b);
      logic [511:0] sum;
      for (int i = 0; i < ELEMENTS; i++)
        sum[32*i +: 32] = fp32_add(a[32*i +: 32], b[32*i +: 32]);
      return sum;
    endfunction

    static function logic [255:0] row_round(logic [511:0] row);
      logic [255:0] narrow;
      for (int i = 0; i < ELEMENTS; i++)
        narrow[16*i +: 16] = bf16_round(row[32*i +: 32]);
      return narrow;
    endfunction

  endclass

  // one tile: the beats of the three input streams in, the result rows and
  // flags out

  class hae_tile_model;
    int size;
    row_beat_t vrow[$];
    id_beat_t vinc[$];
    id_beat_t hlist[$];

    logic [255:0] result[CAPACITY];
    bit defined[CAPACITY];
    logic [4:0] flags;
    int update_count[CAPACITY];
    int degree[CAPACITY];
    int header_id[CAPACITY];
    bit degree_error[CAPACITY];
    bit degree_above[CAPACITY];
    int vinc_ids;
    int hlist_ids;

    function new(int size);
      this.size = size;
    endfunction

    function void compute();
      logic [511:0] edge_row[CAPACITY];
      logic [511:0] vertex_row[CAPACITY];
      bit edge_written[CAPACITY];
      bit vertex_written[CAPACITY];
      int list_start[CAPACITY];
      int list_end[CAPACITY];
      int vertex;
      int hyperedge;
      int beat;
      int id;

      flags = '0;
      vinc_ids = 0;
      hlist_ids = 0;
      for (int i = 0; i < CAPACITY; i++) begin
        edge_written[i] = 0;
        vertex_written[i] = 0;
        update_count[i] = 0;
        degree[i] = 0;
        header_id[i] = 0;
        degree_error[i] = 0;
        degree_above[i] = 0;
        defined[i] = 1;
        result[i] = '0;
      end

      if (vrow.size() != size || size < 1 || size > CAPACITY)
        $fatal(1, "model: tile of size %0d given %0d rows", size, vrow.size());
      for (int v = 0; v < size; v++)
        if (vrow[v].last != (v == size - 1))
          flags[FLAG_VROW_LAST] = 1;

      // stage 1, in packet order and byte order
      vertex = 0;
      foreach (vinc[b]) begin
        if (vertex >= size)
          $fatal(1, "model: more than %0d packets", size);
        for (int i = 0; i < 8; i++) begin
          if (!vinc[b].keep[i])
            continue;
          vinc_ids++;
          id = int'(vinc[b].data[8*i +: 8]);
          if (id >= size) begin
            flags[FLAG_ID_RANGE] = 1;
            continue;
          end
          update_count[id]++;
          if (edge_written[id])
            edge_row[id] = number_format::row_add(edge_row[id],
                                                  number_format::row_widen(vrow[vertex].data));
          else
            edge_row[id] = number_format::row_widen(vrow[vertex].data);
          edge_written[id] = 1;
        end
        if (vinc[b].last)
          vertex++;
      end
      if (vertex != size)
        $fatal(1, "model: %0d packets for a tile of %0d", vertex, size);

      // stage-2 lists
      beat = 0;
      for (int e = 0; e < size; e++) begin
        if (beat >= hlist.size())
          $fatal(1, "model: hyperedge list %0d missing", e);
        header_id[e] = int'(hlist[beat].data[7:0]);
        degree[e] = int'(hlist[beat].data[15:8]);
        if (header_id[e] != e)
          flags[FLAG_HLIST_ID] = 1;
        list_start[e] = beat;
        if (hlist[beat].last) begin
          list_end[e] = beat + 1;
          beat++;
        end else begin
          beat++;
          while (beat < hlist.size() && !hlist[beat].last)
            beat++;
          if (beat >= hlist.size())
            $fatal(1, "model: hyperedge list %0d not closed", e);
          beat++;
          list_end[e] = beat;
        end
        if (update_count[e] != degree[e]) begin
          degree_error[e] = 1;
          flags[FLAG_DEGREE_ERR] = 1;
        end
      end
      if (beat != hlist.size())
        $fatal(1, "model: %0d hyperedge list beats left over", hlist.size() - beat);

      // stage 2, in list order, from byte 2 of the header on
      for (int e = 0; e < size; e++) begin
        logic [511:0] operand;
        operand = edge_written[e] ? edge_row[e] : '0;
        for (int b = list_start[e]; b < list_end[e]; b++) begin
          for (int i = (b == list_start[e]) ? 2 : 0; i < 8; i++) begin
            if (!hlist[b].keep[i])
              continue;
            hlist_ids++;
            id = int'(hlist[b].data[8*i +: 8]);
            if (id >= size) begin
              flags[FLAG_ID_RANGE] = 1;
              continue;
            end
            // a count below the degree is released once stage 1 has finished, so those rows are exact
            // (interface specification, section Hyperedge release)
            if (degree_error[e] && update_count[e] > degree[e])
              defined[id] = 0;
            if (update_count[e] < degree[e])
              degree_above[id] = 1;
            if (vertex_written[id])
              vertex_row[id] = number_format::row_add(vertex_row[id], operand);
            else
              vertex_row[id] = operand;
            vertex_written[id] = 1;
          end
        end
      end

      for (int v = 0; v < size; v++)
        result[v] = vertex_written[v] ? number_format::row_round(vertex_row[v]) : '0;
    endfunction
  endclass

endpackage
