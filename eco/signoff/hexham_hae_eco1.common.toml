# The part of the overflow-flag change's sign-off configuration that both of its levels share: the patched
# copy of the sources, the change's build, the frozen start and its figures, and, as in the released levels,
# the macro, scan, the neighbours' drivers and loads, the ignored inputs and the committed feed points.
design = "build/hexham_hae_eco1/design.json"

[files]
synth = "build/hexham_hae_eco1/synth.v"
def = "build/hexham_hae_eco1/final.def"
gds = "build/hexham_hae_eco1/final.gds"

# the released routed database, as make rebuilds it, is the start
[frozen]
start = "build/hexham_hae/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_*sum_of_finite", "eco1_*u_pipe.sum_overflow", "eco1_u_drain.lane_overflow_q*", "eco1_u_drain.round_overflow",
          "eco1_u_regs.clear_mask*", "eco1_u_regs.flag_*_overflow_sticky", "spare_*_dffhqnx1"]
reason = "the change's 51 new flops (the finite-sum flag of each adder, the overflow pulse of each lane, the drain's lane and flag registers, the three clear-mask bits and the three sticky flags) are new sinks on leaf nets of the tree beside the registers that they serve, and the tree gains no cell for them. the spare flops have their clock pins tied low with their data, so they are no sinks, and are counted by the check only because they are flops"

# the change's own targets, set from its planned size before its first sign-off run: 329 cells of the
# change's cones (51 of them flops), a buffer on each of the 51 new scan links, 24 spare kits of 11 cells with
# their tie cells, and an allowance of 56 hold and repair buffers. no start cell may move, change size or go.
# the router also moves nets that the change does not touch, so their count is recorded without a bound
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into sixteen chains after global placement"

# neighbours' drivers and loads, as the constraints set them

[[timing.port]]
name = ["s_vrow_*", "s_vinc_*", "s_hlist_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["m_vout_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "lite_phase"]
modes = ["func"]
input_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# in shift mode the tester drives and samples every pin at the shift rate, with the scan pins' budget

[[timing.port]]
name = ["rst_n", "lite_phase", "s_vrow_*", "s_vinc_*", "s_hlist_*", "m_vout_*", "s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 1.050]
output_ns = [0.0, 1.050]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5


[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every register field lies in byte 0, so the byte offset, the upper write data and their strobes are ignored, as the interface specification's register map says"

# the feed points that the grid stage writes, held to the committed copy
[[rebuilt]]
committed = "signoff/hexham_hae.power.toml"
built = "build/hexham_hae/power_sources.toml"
