module hae_tile_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       arm_valid,
  input  logic [7:0] arm_size,
  input  logic       arm_renew,
  output logic       arm_take,
  output logic       busy,
  output logic       tile_start,
  output logic       tile_open,
  output logic [7:0] tile_size,
  input  logic       stage1_done,
  input  logic       stage2_done,
  output logic       start_drain,
  input  logic       drain_done
);

  localparam logic [1:0] TILE_IDLE = 2'd0;
  localparam logic [1:0] TILE_RUN = 2'd1;
  localparam logic [1:0] TILE_DRAIN = 2'd2;

  logic [1:0] state;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= TILE_IDLE;
      arm_take <= 1'b0;
      busy <= 1'b0;
      tile_start <= 1'b0;
      tile_open <= 1'b0;
      start_drain <= 1'b0;
    end else begin
      arm_take <= 1'b0;
      tile_start <= 1'b0;
      start_drain <= 1'b0;
      case (state)
        // A size write that lands in the arm register at this edge replaces the armed size, so the
        // tile starts one edge later with it. Started now, the take would clear the new arm.
        TILE_IDLE: begin
          if (arm_valid && !arm_take && !arm_renew) begin
            state <= TILE_RUN;
            arm_take <= 1'b1;
            tile_start <= 1'b1;
            busy <= 1'b1;
          end
        end
        TILE_RUN: begin
          tile_open <= !stage1_done || !stage2_done;
          if (stage1_done && stage2_done) begin
            state <= TILE_DRAIN;
            start_drain <= 1'b1;
          end
        end
        default: begin
          if (drain_done) begin
            state <= TILE_IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == TILE_IDLE) begin
      tile_size <= arm_size;
    end
  end

endmodule
