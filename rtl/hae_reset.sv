module hae_reset #(
  parameter int REPLICAS = 4
) (
  input  logic                clk,
  input  logic                reset_n_port,
  output logic                reset_early,
  output logic [REPLICAS-1:0] reset
);

  always_ff @(posedge clk) begin
    reset_early <= !reset_n_port;
  end

  // one copy for each group of loads, all released at the same edge
  always_ff @(posedge clk) begin
    reset <= {REPLICAS{reset_early}};
  end

endmodule
