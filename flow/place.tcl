source flow/settings.tcl
source flow/open.tcl
open_stage 2_floorplan

# first global placement, then the chains are stitched by location
global_placement -timing_driven -density $place_density
write_db $build_dir/3_1_global.odb
source flow/scan_stitch.tcl

# the issue unit's slot registers, their beat gates and the broadcast's repair buffers gather where the
# hyperedge rows leave for the four vertex lanes, and the repairs after the tree add most of their area there.
# a density cap around the registers' centre leaves that room
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match {u_issue.g_slot*.g_data*.s2_bcast_row_q*} [$inst getName]]} { continue }
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
if {$count == 0} { error "place: no slot registers of the issue unit found" }
set centre_x [expr {$sum_x / $count / $dbu}]
set centre_y [expr {$sum_y / $count / $dbu}]
set half $issue_cap_size
set issue_cap [create_blockage -region [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $half}]] -max_density $issue_cap_density]
puts [format "place: density cap of %d%% over %.1f %.1f to %.1f %.1f around %d slot registers" $issue_cap_density \
  [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}] $count]
global_placement -incremental -timing_driven -density $place_density
odb::dbBlockage_destroy $issue_cap

# a buffer at every port that switches, then repair and legalisation
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/3_place_paths.rpt
puts "place: setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
report_wns
report_tns
report_worst_slack -max
report_design_area
report_cell_usage

# static drop with 2.0 mW in each macro, fed at the bump points
foreach inst [get_cells -filter "ref_name == $macro_cell"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.002 -corner ss
}
report_power -corner ss
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner ss -vsrc $build_dir/power_sources_$net_name.csv \
    -voltage_file $build_dir/3_place_ir_$net_name.csv
}

save_stage 3_place
