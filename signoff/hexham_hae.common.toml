# The one layout's part of the sign-off configuration, shared by the specification's level (hexham_hae.toml) and
# the 1.2 GHz grade (hexham_hae_1200.toml): the design, the built files, the macro, scan, the neighbours' drivers
# and loads, the ignored inputs and the committed feed points. Each level's own file includes its locked limits
# and sets its modes, with the core clock's period that its constraints read. The design description is the
# build's copy, which names the patched bench (make bench-src).
design = "build/hexham_hae/design.json"

[files]
synth = "build/hexham_hae/synth.v"
def = "build/hexham_hae/final.def"
gds = "build/hexham_hae/final.gds"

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
