{
  "top": "hexham_hae",
  "files": [
    "rtl/hae_pkg.sv",
    "rtl/hae_clock_gate.sv",
    "rtl/hae_reset.sv",
    "rtl/hae_stream_buffer.sv",
    "rtl/hae_fp32_add.sv",
    "rtl/hae_sram_2p.sv",
    "rtl/hae_lane_queue.sv",
    "rtl/hae_rmw_pipe.sv",
    "rtl/hae_edge_lane.sv",
    "rtl/hae_vertex_lane.sv",
    "rtl/hae_intake.sv",
    "rtl/hae_issue.sv",
    "rtl/hae_tile_control.sv",
    "rtl/hae_regs.sv",
    "rtl/hae_drain.sv",
    "rtl/hexham_hae.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "hexham_hae_tb",
    "files": ["tb/hae_ref_model.sv", "tb/hexham_hae_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=handoff", "+test=hub", "+test=banded", "+test=capture", "+test=errors",
                 "+test=arming", "+test=core_reset", "+test=lite_reset", "+test=stalls", "+test=fpspecial", "+test=spread"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hae_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/hexham_hae_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
