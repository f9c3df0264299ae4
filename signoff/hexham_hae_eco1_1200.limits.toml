# Hexham-HAE: sign-off limits of hexham_hae_eco1_1200, the overflow-flag change made as an ECO on the layout of
# hexham_hae and timed at the 1.2 GHz grade's clocks. Every bar is that of hexham_hae_1200.

kind = "block"
kit = "asap7"

# ceiling at twice the estimate of about 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks, by mode

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, by interface

[[timing.port]]
name = ["s_vrow_*", "s_vinc_*", "s_hlist_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_vout_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.050]
output_ns = [0.0, 1.050]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 1.050]
output_ns = [0.0, 1.050]

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput on the evenly spread trace, and hyperedge hand-off

[[goal]]
figure = "bench_stage1_incidences_per_cycle"
min = 0.95

[[goal]]
figure = "bench_stage2_incidences_per_cycle"
min = 0.95

[[goal]]
figure = "bench_max_handoff_cycles"
max = 13

# outline frozen with the RTL: 210.276 by 168.210 um, 1.25:1, sized for 63% starting utilization

[[goal]]
figure = "die_area_um2"
min = 35370.0
max = 35371.0
