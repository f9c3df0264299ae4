include = "signoff/hexham_hae.limits.toml"
design = "design.json"

[files]
synth = "build/hexham_hae/synth.v"
def = "build/hexham_hae/final.def"
gds = "build/hexham_hae/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hexham_hae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hexham_hae_shift.sdc"]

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

# feed points of the bump array on M9, 50 um apart for each rail, as flow/pdn.tcl writes them to
# build/hexham_hae/power_sources.toml; copied again whenever the die or the grid changes
[power]
sources.VDD = [["M9", 6.420, 28.907], ["M9", 6.420, 34.240], ["M9", 6.420, 39.573], ["M9", 11.860, 28.907], ["M9", 11.860, 34.240], ["M9", 11.860, 39.573], ["M9", 6.420, 78.907], ["M9", 6.420, 84.240], ["M9", 6.420, 89.573], ["M9", 11.860, 78.907], ["M9", 11.860, 84.240], ["M9", 11.860, 89.573], ["M9", 6.420, 128.907], ["M9", 6.420, 134.240], ["M9", 6.420, 139.573], ["M9", 11.860, 128.907], ["M9", 11.860, 134.240], ["M9", 11.860, 139.573], ["M9", 49.940, 28.907], ["M9", 49.940, 34.240], ["M9", 49.940, 39.573], ["M9", 55.380, 28.907], ["M9", 55.380, 34.240], ["M9", 55.380, 39.573], ["M9", 60.820, 28.907], ["M9", 60.820, 34.240], ["M9", 60.820, 39.573], ["M9", 49.940, 78.907], ["M9", 49.940, 84.240], ["M9", 49.940, 89.573], ["M9", 55.380, 78.907], ["M9", 55.380, 84.240], ["M9", 55.380, 89.573], ["M9", 60.820, 78.907], ["M9", 60.820, 84.240], ["M9", 60.820, 89.573], ["M9", 49.940, 128.907], ["M9", 49.940, 134.240], ["M9", 49.940, 139.573], ["M9", 55.380, 128.907], ["M9", 55.380, 134.240], ["M9", 55.380, 139.573], ["M9", 60.820, 128.907], ["M9", 60.820, 134.240], ["M9", 60.820, 139.573], ["M9", 98.900, 28.907], ["M9", 98.900, 34.240], ["M9", 98.900, 39.573], ["M9", 104.340, 28.907], ["M9", 104.340, 34.240], ["M9", 104.340, 39.573], ["M9", 109.780, 28.907], ["M9", 109.780, 34.240], ["M9", 109.780, 39.573], ["M9", 98.900, 78.907], ["M9", 98.900, 84.240], ["M9", 98.900, 89.573], ["M9", 104.340, 78.907], ["M9", 104.340, 84.240], ["M9", 104.340, 89.573], ["M9", 109.780, 78.907], ["M9", 109.780, 84.240], ["M9", 109.780, 89.573], ["M9", 98.900, 128.907], ["M9", 98.900, 134.240], ["M9", 98.900, 139.573], ["M9", 104.340, 128.907], ["M9", 104.340, 134.240], ["M9", 104.340, 139.573], ["M9", 109.780, 128.907], ["M9", 109.780, 134.240], ["M9", 109.780, 139.573], ["M9", 147.860, 28.907], ["M9", 147.860, 34.240], ["M9", 147.860, 39.573], ["M9", 153.300, 28.907], ["M9", 153.300, 34.240], ["M9", 153.300, 39.573], ["M9", 158.740, 28.907], ["M9", 158.740, 34.240], ["M9", 158.740, 39.573], ["M9", 147.860, 78.907], ["M9", 147.860, 84.240], ["M9", 147.860, 89.573], ["M9", 153.300, 78.907], ["M9", 153.300, 84.240], ["M9", 153.300, 89.573], ["M9", 158.740, 78.907], ["M9", 158.740, 84.240], ["M9", 158.740, 89.573], ["M9", 147.860, 128.907], ["M9", 147.860, 134.240], ["M9", 147.860, 139.573], ["M9", 153.300, 128.907], ["M9", 153.300, 134.240], ["M9", 153.300, 139.573], ["M9", 158.740, 128.907], ["M9", 158.740, 134.240], ["M9", 158.740, 139.573], ["M9", 202.260, 28.907], ["M9", 202.260, 34.240], ["M9", 202.260, 39.573], ["M9", 207.700, 28.907], ["M9", 207.700, 34.240], ["M9", 207.700, 39.573], ["M9", 202.260, 78.907], ["M9", 202.260, 84.240], ["M9", 202.260, 89.573], ["M9", 207.700, 78.907], ["M9", 207.700, 84.240], ["M9", 207.700, 89.573], ["M9", 202.260, 128.907], ["M9", 202.260, 134.240], ["M9", 202.260, 139.573], ["M9", 207.700, 128.907], ["M9", 207.700, 134.240], ["M9", 207.700, 139.573]]
sources.VSS = [["M9", 25.460, 3.907], ["M9", 25.460, 9.240], ["M9", 25.460, 14.573], ["M9", 30.900, 3.907], ["M9", 30.900, 9.240], ["M9", 30.900, 14.573], ["M9", 36.340, 3.907], ["M9", 36.340, 9.240], ["M9", 36.340, 14.573], ["M9", 25.460, 53.907], ["M9", 25.460, 59.240], ["M9", 25.460, 64.573], ["M9", 30.900, 53.907], ["M9", 30.900, 59.240], ["M9", 30.900, 64.573], ["M9", 36.340, 53.907], ["M9", 36.340, 59.240], ["M9", 36.340, 64.573], ["M9", 25.460, 103.907], ["M9", 25.460, 109.240], ["M9", 25.460, 114.573], ["M9", 30.900, 103.907], ["M9", 30.900, 109.240], ["M9", 30.900, 114.573], ["M9", 36.340, 103.907], ["M9", 36.340, 109.240], ["M9", 36.340, 114.573], ["M9", 25.460, 153.907], ["M9", 25.460, 159.240], ["M9", 25.460, 164.573], ["M9", 30.900, 153.907], ["M9", 30.900, 159.240], ["M9", 30.900, 164.573], ["M9", 36.340, 153.907], ["M9", 36.340, 159.240], ["M9", 36.340, 164.573], ["M9", 74.420, 3.907], ["M9", 74.420, 9.240], ["M9", 74.420, 14.573], ["M9", 79.860, 3.907], ["M9", 79.860, 9.240], ["M9", 79.860, 14.573], ["M9", 85.300, 3.907], ["M9", 85.300, 9.240], ["M9", 85.300, 14.573], ["M9", 74.420, 53.907], ["M9", 74.420, 59.240], ["M9", 74.420, 64.573], ["M9", 79.860, 53.907], ["M9", 79.860, 59.240], ["M9", 79.860, 64.573], ["M9", 85.300, 53.907], ["M9", 85.300, 59.240], ["M9", 85.300, 64.573], ["M9", 74.420, 103.907], ["M9", 74.420, 109.240], ["M9", 74.420, 114.573], ["M9", 79.860, 103.907], ["M9", 79.860, 109.240], ["M9", 79.860, 114.573], ["M9", 85.300, 103.907], ["M9", 85.300, 109.240], ["M9", 85.300, 114.573], ["M9", 74.420, 153.907], ["M9", 74.420, 159.240], ["M9", 74.420, 164.573], ["M9", 79.860, 153.907], ["M9", 79.860, 159.240], ["M9", 79.860, 164.573], ["M9", 85.300, 153.907], ["M9", 85.300, 159.240], ["M9", 85.300, 164.573], ["M9", 123.380, 3.907], ["M9", 123.380, 9.240], ["M9", 123.380, 14.573], ["M9", 128.820, 3.907], ["M9", 128.820, 9.240], ["M9", 128.820, 14.573], ["M9", 134.260, 3.907], ["M9", 134.260, 9.240], ["M9", 134.260, 14.573], ["M9", 123.380, 53.907], ["M9", 123.380, 59.240], ["M9", 123.380, 64.573], ["M9", 128.820, 53.907], ["M9", 128.820, 59.240], ["M9", 128.820, 64.573], ["M9", 134.260, 53.907], ["M9", 134.260, 59.240], ["M9", 134.260, 64.573], ["M9", 123.380, 103.907], ["M9", 123.380, 109.240], ["M9", 123.380, 114.573], ["M9", 128.820, 103.907], ["M9", 128.820, 109.240], ["M9", 128.820, 114.573], ["M9", 134.260, 103.907], ["M9", 134.260, 109.240], ["M9", 134.260, 114.573], ["M9", 123.380, 153.907], ["M9", 123.380, 159.240], ["M9", 123.380, 164.573], ["M9", 128.820, 153.907], ["M9", 128.820, 159.240], ["M9", 128.820, 164.573], ["M9", 134.260, 153.907], ["M9", 134.260, 159.240], ["M9", 134.260, 164.573], ["M9", 172.340, 3.907], ["M9", 172.340, 9.240], ["M9", 172.340, 14.573], ["M9", 177.780, 3.907], ["M9", 177.780, 9.240], ["M9", 177.780, 14.573], ["M9", 183.220, 3.907], ["M9", 183.220, 9.240], ["M9", 183.220, 14.573], ["M9", 172.340, 53.907], ["M9", 172.340, 59.240], ["M9", 172.340, 64.573], ["M9", 177.780, 53.907], ["M9", 177.780, 59.240], ["M9", 177.780, 64.573], ["M9", 183.220, 53.907], ["M9", 183.220, 59.240], ["M9", 183.220, 64.573], ["M9", 172.340, 103.907], ["M9", 172.340, 109.240], ["M9", 172.340, 114.573], ["M9", 177.780, 103.907], ["M9", 177.780, 109.240], ["M9", 177.780, 114.573], ["M9", 183.220, 103.907], ["M9", 183.220, 109.240], ["M9", 183.220, 114.573], ["M9", 172.340, 153.907], ["M9", 172.340, 159.240], ["M9", 172.340, 164.573], ["M9", 177.780, 153.907], ["M9", 177.780, 159.240], ["M9", 177.780, 164.573], ["M9", 183.220, 153.907], ["M9", 183.220, 159.240], ["M9", 183.220, 164.573]]

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every register field lies in byte 0, so the byte offset, the upper write data and their strobes are ignored, as the interface specification's register map says"

[[retimed]]
registers = ["u_drain.*"]
reason = "the register-by-register comparison finds the next states of the drain's row buffers and zero flags changed by synthesis; the project's equivalence run (make equivalence), which pairs the registers of the whole netlist with the RTL, proves the netlist equal to the RTL"
