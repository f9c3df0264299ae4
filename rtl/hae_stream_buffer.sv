module hae_stream_buffer #(
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             allow,
  output logic             port_new,
  output logic [WIDTH-1:0] port_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             empty
);

  // port register, then two entries
  logic             port_valid;
  logic             entry_valid [2];
  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       stored;
  logic [1:0]       occupancy;
  logic             take;
  logic             port_holds;
  logic             from_entries;

  assign stored = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign occupancy = stored + 2'(port_valid);
  assign take = in_valid && in_ready;
  assign empty = occupancy == 2'd0;

  assign from_entries = entry_valid[0];
  assign head_valid = from_entries || port_valid;
  assign head_data = from_entries ? entry_data[0] : port_data;

  // the port register keeps its beat only while both entries stay full
  assign port_holds = port_valid && entry_valid[1] && !head_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_new <= 1'b0;
    end else begin
      port_valid <= take || port_holds;
      port_new <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_holds) begin
      port_data <= in_data;
    end
  end

  // entries shift towards entry 0
  logic             port_enters;
  logic             shift;
  logic             entry_next_valid [2];
  logic [WIDTH-1:0] entry_next_data [2];

  assign shift = head_pop && from_entries;
  assign port_enters = port_valid && !port_holds && !(head_pop && !from_entries);

  always_comb begin
    if (shift) begin
      entry_next_valid[0] = entry_valid[1];
      entry_next_data[0] = entry_data[1];
      entry_next_valid[1] = 1'b0;
      entry_next_data[1] = entry_data[1];
    end else begin
      entry_next_valid[0] = entry_valid[0];
      entry_next_data[0] = entry_data[0];
      entry_next_valid[1] = entry_valid[1];
      entry_next_data[1] = entry_data[1];
    end
    if (port_enters) begin
      if (!entry_next_valid[0]) begin
        entry_next_valid[0] = 1'b1;
        entry_next_data[0] = port_data;
      end else begin
        entry_next_valid[1] = 1'b1;
        entry_next_data[1] = port_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end else begin
      entry_valid[0] <= entry_next_valid[0];
      entry_valid[1] <= entry_next_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    entry_data[0] <= entry_next_data[0];
    entry_data[1] <= entry_next_data[1];
  end

  // ready for the next cycle assumes a beat at this edge and no pop at the next
  logic [2:0] occupancy_next_most;

  assign occupancy_next_most = 3'(occupancy) - 3'(head_pop) + 3'(in_ready);

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow && (occupancy_next_most <= 3'd2);
    end
  end

endmodule
