source flow/settings.tcl
source flow/open.tcl

if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ni {ss tt ff}} {
  error "check_views: FLOW_CORNER must be ss, tt or ff"
}
set corner $::env(FLOW_CORNER)
dict set corner_tag tt TT
set corners [list $corner]
# the thread count of the command line stands
set thread_count [ord::thread_count]
set view_dir $build_dir/views
set spef_file $view_dir/${design}_$corner.spef

proc fail {message} { error "check_views: $message" }

set source [open $spef_file]
set spef_design ""
for {set count 0} {$count < 40 && [gets $source line] >= 0} {incr count} {
  if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> spef_design]} { break }
}
close $source
if {$spef_design ne $design} { fail "$spef_file names the design '$spef_design', not $design" }

# netlist, then its parasitics
read_lef $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
read_lef -library $macro_lef
read_libraries
read_verilog $view_dir/$design.v
if {![link_design $design -no_black_boxes]} { fail "$view_dir/$design.v does not link" }
read_spef $spef_file

# a driver without parasitics is allowed only where its net has no load, because such a net has no wire
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated ""
set partial ""
set pins {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $partial eq ""} {
    lappend pins $pin
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the annotation report: '$line'"
  }
}
if {$unannotated eq "" || $partial eq ""} { fail "no counts in the annotation report" }
if {$partial} { fail "$partial drivers are annotated in part" }
if {[llength $pins] != $unannotated} { fail "$unannotated unannotated drivers counted, [llength $pins] listed" }
set loaded {}
# an output pin on no net, such as an unused carry of a full adder, has no load either
foreach name $pins {
  set net [get_nets -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} { continue }
  if {[llength [get_pins -of_objects $net]] != 1 || [llength [get_ports -of_objects $net]]} { lappend loaded $name }
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with a load have no parasitics: [join [lrange [lsort $loaded] 0 4] {, }]"
}

set drivers 0
foreach net [get_nets *] {
  if {[llength [get_pins -of_objects $net -filter "direction == output"]] || [llength [get_ports -of_objects $net -filter "direction == input"]]} {
    incr drivers
  }
}
puts "check_views: parasitics $corner read onto the netlist, [expr {$drivers - $unannotated}] driven nets annotated,\
  $unannotated drivers without load left out"
puts "check_views: parasitics read"
