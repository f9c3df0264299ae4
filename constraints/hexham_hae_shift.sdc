# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# scan_en is held at 1 while shifting, so every scan flop takes its scan input and every clock gate is held open
# by its test enable, the register clock's divider included, so that all registers run on scan_clk
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [get_ports {s_vrow_* s_vinc_* s_hlist_*} -filter {direction == output}]
set_load 10 [get_ports m_vout_* -filter {direction == output}]
set_load 10 [get_ports {s_axil_* scan_out*} -filter {direction == output}]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# scan chains, south edge
set_input_delay {*}$scan_edge -max 1050 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 1050 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# functional ports take the scan budget, because the tester drives and samples every pin at the shift rate
set functional_inputs [get_ports {rst_n lite_phase s_vrow_* s_vinc_* s_hlist_* m_vout_* s_axil_*} -filter {direction == input}]
set functional_outputs [get_ports {s_vrow_* s_vinc_* s_hlist_* m_vout_* s_axil_*} -filter {direction == output}]
set_input_delay {*}$scan_edge -max 1050 $functional_inputs
set_input_delay {*}$scan_edge -min 0 $functional_inputs
set_output_delay {*}$scan_edge -max 1050 $functional_outputs
set_output_delay {*}$scan_edge -min 0 $functional_outputs
