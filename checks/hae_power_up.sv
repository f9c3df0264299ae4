// power-up state of one idle lane, set at time 0. the run must start every other register at 0, because an
// unknown clock enable would clock the lane and hide a gate that stays off in reset
module hae_power_up (
  input logic clk
);

  string lane = "";
  logic [1:0] beat;
  logic enable;

  initial begin
    void'($value$plusargs("power_up=%s", lane));
    case (lane)
      "": ;
      "vertex": begin
        force g_vertex[3].u_lane.beat = 2'd1;
        force g_vertex[3].u_lane.u_queue.read_index = 2'd2;
        force g_vertex[3].u_lane.u_queue.write_index = 2'd2;
        force g_vertex[3].u_lane.slot_locks[7] = 4'hf;
        force g_vertex[3].u_lane.slot_reads_held[2] = 4'h6;
        #0;
        release g_vertex[3].u_lane.beat;
        release g_vertex[3].u_lane.u_queue.read_index;
        release g_vertex[3].u_lane.u_queue.write_index;
        release g_vertex[3].u_lane.slot_locks[7];
        release g_vertex[3].u_lane.slot_reads_held[2];
        @(negedge clk);
        beat = g_vertex[3].u_lane.beat;
        enable = g_vertex[3].u_lane.lane_enable;
      end
      "edge": begin
        force g_edge[1].u_lane.beat = 2'd1;
        force g_edge[1].u_lane.u_queue.read_index = 2'd2;
        force g_edge[1].u_lane.u_queue.write_index = 2'd2;
        force g_edge[1].u_lane.track_requested[1] = 4'h5;
        force g_edge[1].u_lane.count_step = 1'b1;
        #0;
        release g_edge[1].u_lane.beat;
        release g_edge[1].u_lane.u_queue.read_index;
        release g_edge[1].u_lane.u_queue.write_index;
        release g_edge[1].u_lane.track_requested[1];
        release g_edge[1].u_lane.count_step;
        @(negedge clk);
        beat = g_edge[1].u_lane.beat;
        enable = g_edge[1].u_lane.lane_enable;
      end
      default: $error("power-up check: no lane named %s", lane);
    endcase

    // the state must hold over the first edge with the gate off, or the run shows nothing
    if (lane == "vertex" || lane == "edge") begin
      if (beat !== 2'd1 || enable !== 1'b0)
        $error("power-up check: %s lane after the first edge has beat %b and clock enable %b, not 01 and 0",
               lane, beat, enable);
      else
        $display("power-up state set in the %s lane, its clock gate off", lane);
    end
  end

endmodule

bind hexham_hae hae_power_up u_power_up (
  .clk (clk)
);
