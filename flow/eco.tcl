source flow/settings.tcl
source flow/open.tcl

# the tree is built, so port budgets count from the mean clock arrival
set ::clock_tree_built 1
open_stage 5_route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# timing on the extracted wires of the routed layout, which timing sees once they are read back
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_routed.spef
read_spef $build_dir/6_eco_routed.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts "eco: routed setup worst slack [sta::format_time $setup_before 1] ps, hold worst slack [sta::format_time $hold_before 1] ps"

# the last misses are repaired on the routed layout. every cell's master and place is noted first, so that
# the nets of new, resized and moved cells can be found and routed again
set noted [dict create]
foreach inst [$block getInsts] {
  dict set noted [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set changed {}
if {$setup_before < 0 || $hold_before < 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup_before < 0} { repair_timing -setup }
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $noted $name] || [dict get $noted $name] ne $now} { lappend changed $inst }
  }

  # wires of the nets that meet a changed cell are taken up and laid again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $changed] cells new, resized or moved, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  read_spef $build_dir/6_eco.spef
} else {
  puts "eco: nothing to repair"
}

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $build_dir/6_eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $build_dir/6_eco_hold.rpt
puts "eco: setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "eco: hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_design_area
report_cell_usage

save_stage 6_eco
file copy -force $build_dir/6_eco.odb $build_dir/final.odb
file copy -force $build_dir/6_eco.def $build_dir/final.def
write_verilog $build_dir/final.v
