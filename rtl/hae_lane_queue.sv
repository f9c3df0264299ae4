module hae_lane_queue
  import hae_pkg::*;
#(
  parameter int ENTRY_BITS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   push,
  input  logic [ENTRY_BITS-1:0]  push_entry,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [ENTRY_BITS-1:0]  head_entry,
  output logic [ENTRY_BITS-1:0]  stored_head,
  output logic                   empty,
  output logic                   full_next,
  output logic                   empty_next,
  output logic                   single_next,
  output logic [QUEUE_DEPTH-1:0] entry_valid,
  output logic [QUEUE_DEPTH-1:0] entry_head,
  output logic [QUEUE_DEPTH-1:0] entry_second,
  output logic [ENTRY_BITS-1:0]  entries [QUEUE_DEPTH]
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_next;

  // an empty queue hands the pushed entry straight to the lane
  assign empty = count == '0;
  assign head_valid = !empty || push;
  assign stored_head = entries[read_index];
  assign head_entry = empty ? push_entry : stored_head;

  assign count_next = count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
  assign full_next = count_next == (INDEX_BITS + 1)'(QUEUE_DEPTH);
  assign empty_next = count_next == '0;
  assign single_next = count_next == (INDEX_BITS + 1)'(1);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [INDEX_BITS-1:0] offset;
      offset = INDEX_BITS'(i) - read_index;
      entry_valid[i] = (INDEX_BITS + 1)'(offset) < count;
      entry_head[i] = offset == '0;
      entry_second[i] = offset == INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count_next;
    end
  end

endmodule
