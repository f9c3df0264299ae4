source flow/settings.tcl
source flow/open.tcl

if {![info exists ::env(FLOW_MODE)] || $::env(FLOW_MODE) ni {func shift}} {
  error "check_views: FLOW_MODE must be func or shift"
}
set mode $::env(FLOW_MODE)
set corners ss
# the thread count of the command line stands
set thread_count [ord::thread_count]
set view_dir $build_dir/views
set constraint_file $view_dir/${design}_$mode.sdc

proc fail {message} { error "check_views: $message" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
read_lef -library $macro_lef
read_libraries
read_verilog $view_dir/$design.v
if {![link_design $design -no_black_boxes]} { fail "$view_dir/$design.v does not link" }

# read as after the clock tree, so that the budgets find their reference registers
set ::clock_tree_built 1
read_sdc $constraint_file

set clocks [all_clocks]
if {![llength $clocks]} { fail "$constraint_file defines no clock" }
foreach clock $clocks {
  if {![llength [get_property $clock sources]]} { fail "clock [get_name $clock] has no source" }
}
puts "check_views: constraints $mode read on the netlist, clocks [join [lmap clock $clocks { get_name $clock }] {, }]"
puts "check_views: constraints read"
