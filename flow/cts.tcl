source flow/settings.tcl
source flow/open.tcl
open_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

# clock gates at their lanes, each at the middle of the registers that it clocks
foreach gate [get_cells -filter {ref_name =~ ICG*}] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter {direction == output}]] -filter {direction == input}] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} { error "clock gate [get_full_name $gate] drives nothing" }
  set inst [$block findInst [get_full_name $gate]]
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  puts [format "cts: clock gate %s at %.1f %.1f for %d sinks" [$inst getName] [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}
detailed_placement
foreach gate [get_cells -filter {ref_name =~ ICG*}] {
  [$block findInst [get_full_name $gate]] setPlacementStatus FIRM
}

# one tree from clk; the router's own tree options (a skew bound) come from its hook
set clock_tree_options {}
if {[info exists ::env(FLOW_CTS_HOOK)]} { source $::env(FLOW_CTS_HOOK) }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none {*}$clock_tree_options

# double spacing on the trunk, which is every clock net above the leaves, followed from clk through
# buffers, inverters and gates
create_ndr -name clock_trunk -spacing *2
set trunk {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    } else {
      set leaf 1
    }
  }
  if {!$leaf} { lappend trunk $net }
  lappend pending {*}$next
}
foreach net $trunk { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "cts: [llength $trunk] trunk nets with double spacing"

# constraints again with the tree in place, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# repair, hold at the fast corner too
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $build_dir/4_cts_hold.rpt
report_clock_skew
report_clock_skew -hold
puts "cts: setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "cts: hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_design_area
report_cell_usage

save_stage 4_cts
