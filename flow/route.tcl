source flow/settings.tcl
source flow/open.tcl

# the tree is built, so port budgets count from the mean clock arrival
set ::clock_tree_built 1
open_stage 4_cts
set_wire_rc -clock -layer M5

# global route, repair on its parasitics, and a clean global route of the result
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/5_congestion.rpt

# asap7's technology lef states no antenna rules, so this finds nothing to repair there
check_antennas
if {[ant::antenna_violation_count] > 0} {
  repair_antennas
  detailed_placement
}

# rows are filled before detailed routing, so that no filler meets a wire
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# routed timing on extracted wires, which timing sees once they are read back
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $build_dir/5_route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $build_dir/5_route_hold.rpt
puts "route: setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "route: hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_design_area
report_cell_usage

# static drop with the clock tree in, 2.0 mW in each macro, fed at the bump points
foreach inst [get_cells -filter "ref_name == $macro_cell"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.002 -corner ss
}
report_power -corner ss
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner ss -vsrc $build_dir/power_sources_$net_name.csv \
    -voltage_file $build_dir/5_route_ir_$net_name.csv
}

save_stage 5_route
