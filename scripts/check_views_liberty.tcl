source flow/settings.tcl
source flow/open.tcl

if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ni {ss tt ff}} {
  error "check_views: FLOW_CORNER must be ss, tt or ff"
}
set corner $::env(FLOW_CORNER)
# the thread count of the command line stands
set thread_count [ord::thread_count]
set view_dir $build_dir/views
set work_dir $build_dir/check_views
set library_file $view_dir/${design}_$corner.lib

proc fail {message} { error "check_views: $message" }

proc name_sample {names} {
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  join $shown ", "
}

# ports of the netlist, as the abstract's check found them
if {![file exists $work_dir/ports.txt]} { fail "no $work_dir/ports.txt: read the abstract back first" }
set ports [dict create]
set source [open $work_dir/ports.txt]
while {[gets $source line] >= 0} {
  lassign $line name direction connections
  dict set ports $name [list $direction $connections]
}
close $source

# the timing view alone
set_thread_count $thread_count
read_liberty $library_file
set libraries [get_libs *]
if {[llength $libraries] != 1 || [get_name [lindex $libraries 0]] ne "${design}_$corner"} {
  fail "$library_file holds the libraries {[lmap library $libraries { get_name $library }]}, not ${design}_$corner"
}
set cells [get_lib_cells */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
  fail "$library_file holds [llength $cells] cells, not $design alone"
}
set cell [lindex $cells 0]

set library_pins [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  dict set library_pins [get_name $pin] [get_property $pin direction]
}
set missing [lmap name [dict keys $ports] { if {[dict exists $library_pins $name]} continue; set name }]
set extra [lmap name [dict keys $library_pins] { if {[dict exists $ports $name]} continue; set name }]
if {[llength $missing]} { fail "[llength $missing] ports of the netlist are no pins of $design: [name_sample $missing]" }
if {[llength $extra]} { fail "[llength $extra] pins of $design are no ports of the netlist: [name_sample $extra]" }
set turned [lmap name [dict keys $ports] {
  if {[dict get $library_pins $name] eq [lindex [dict get $ports $name] 0]} continue
  set name
}]
if {[llength $turned]} { fail "[llength $turned] pins of $design have another direction than their port: [name_sample $turned]" }

# one instance of the block, linked on its abstract, with each pin on a port of the same name
set buses [dict create]
set bus_direction [dict create]
dict for {name entry} $ports {
  set direction [lindex $entry 0]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper_file $work_dir/${design}_$corner.wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_view ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $wrapper "  [dict get $bus_direction $base] $range$base;"
}
puts $wrapper "  $design u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_lef $tech_lef
read_lef -library $view_dir/$design.lef
read_verilog $wrapper_file
if {![link_design ${design}_view -no_black_boxes]} { fail "the block does not link on its abstract and $library_file" }

# arcs: each input with a load is checked against clk, and each driven output has an arc from clk
set roles [dict create]
set strangers {}
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
  if {![regexp {^u_block/(\S+) -> u_block/(\S+) (.+)$} [get_full_name $edge] -> from to role]} {
    fail "unparsed arc '[get_full_name $edge]'"
  }
  if {$from ne "clk"} { lappend strangers "$from -> $to" }
  dict lappend roles $to $role
}
if {[llength $strangers]} { fail "[llength $strangers] arcs start elsewhere than at clk: [name_sample $strangers]" }

set unchecked {}
set untimed {}
set checked 0
set timed 0
dict for {name entry} $ports {
  lassign $entry direction connections
  if {$name eq "clk" || [string match scan_* $name] || !$connections} { continue }
  set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
  if {$direction eq "input"} {
    if {"setup" ni $found || "hold" ni $found} { lappend unchecked $name } else { incr checked }
  } else {
    if {![llength [lmap role $found { if {$role in {setup hold}} continue; set role }]]} { lappend untimed $name } else { incr timed }
  }
}
if {[llength $unchecked]} { fail "[llength $unchecked] inputs with a load have no setup and hold check at clk: [name_sample $unchecked]" }
if {[llength $untimed]} { fail "[llength $untimed] driven outputs have no arc from clk: [name_sample $untimed]" }

puts "check_views: liberty $corner one cell $design of [dict size $library_pins] pins as the ports, linked on the abstract,\
  setup and hold at $checked inputs, an arc from clk to $timed outputs"
puts "check_views: liberty read"
