# core clock. One layout is signed off at two periods, so the period in ps is not written here: each sign-off
# configuration sets CORE_PERIOD_PS for its own level (952 for the specification's level, 833 for the 1.2 GHz
# grade), and the flow sets it to the grade that it builds for. A reading without it stops here.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  error "constraints: CORE_PERIOD_PS, the core clock's period in ps, is not set"
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock
set divider_gate [get_cells -filter {ref_name =~ ICG*} u_lite_clock_gate*]
# lite_clk is created on the output of the divider's clock gate, which passes every second core pulse while
# the registered lite_phase enables it, so its rising edges fall on every second core edge
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter {direction == output}]
set_clock_uncertainty -setup 30 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# scan_en is held at 0 in functional operation, so every scan flop takes its data input and the clock gates
# follow their enables; stitching puts an AND with scan_en before each scan_out, which is therefore constant here
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the chains' first flops, which scan_en = 0 deselects; it is held at 0
# so that the shift budget, which does not fit in the core period, times no path of functional operation
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [get_ports {s_vrow_* s_vinc_* s_hlist_*} -filter {direction == output}]
set_load 10 [get_ports m_vout_* -filter {direction == output}]
set_load 10 [get_ports {s_axil_* scan_out*} -filter {direction == output}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set lite_edge [at_mean_arrival lite_clk]

# clock controller, south edge
set control_inputs [get_ports {rst_n lite_phase}]
set_input_delay {*}$core_edge -max 475 $control_inputs
set_input_delay {*}$core_edge -min 0 $control_inputs

# vertex rows, hyperedge ids and hyperedge lists, west edge
set west_inputs [get_ports {s_vrow_* s_vinc_* s_hlist_*} -filter {direction == input}]
set west_outputs [get_ports {s_vrow_* s_vinc_* s_hlist_*} -filter {direction == output}]
set_input_delay {*}$core_edge -max 380 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 380 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# result rows, east edge
set east_inputs [get_ports m_vout_* -filter {direction == input}]
set east_outputs [get_ports m_vout_* -filter {direction == output}]
set_input_delay {*}$core_edge -max 475 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 475 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# registers, south edge
set lite_inputs [get_ports s_axil_* -filter {direction == input}]
set lite_outputs [get_ports s_axil_* -filter {direction == output}]
set_input_delay {*}$lite_edge -max 1050 $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max 1050 $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs
