source flow/settings.tcl
source flow/open.tcl

# the functional constraints come once for each level: func at 952 ps, 1200_func at 833 ps
set periods {func 952 1200_func 833 shift 10000}
if {![info exists ::env(FLOW_MODE)] || ![dict exists $periods $::env(FLOW_MODE)]} {
  error "check_views: FLOW_MODE must be func, 1200_func or shift"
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
set core_clock [get_clocks [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]]
set period [format %.0f [get_property $core_clock period]]
if {$period != [dict get $periods $mode]} { fail "$constraint_file gives [get_name $core_clock] $period ps, not [dict get $periods $mode]" }
puts "check_views: constraints $mode read on the netlist, clocks [join [lmap clock $clocks { get_name $clock }] {, }]"
puts "check_views: constraints read"
