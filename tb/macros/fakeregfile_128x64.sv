module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // a read of the word written at the same edge is undefined in the macro, so the model returns x
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if ((ren_in !== 1'b1) || $isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if ((wen_in !== 1'b0) && (waddr_in === raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ((wen_in !== 1'b1) || $isunknown(waddr_in)) begin
        for (int i = 0; i < 128; i++) begin
          memory[i] <= 'x;
        end
      end else begin
        for (int b = 0; b < 64; b++) begin
          if (wmask_in[b] === 1'b1) begin
            memory[waddr_in][b] <= wdata_in[b];
          end else if (wmask_in[b] !== 1'b0) begin
            memory[waddr_in][b] <= 1'bx;
          end
        end
      end
    end
  end

endmodule
