source flow/settings.tcl
source flow/open.tcl

# the change's paths, one corner a session: setup at the slow corner, hold at the fast one, on the parasitics of
# the hand-off views. the flow's constraints leave scan_en free, so the new scan links are timed on the core clock
if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ni {ss ff}} {
  error "new paths: FLOW_CORNER must be ss or ff"
}
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set thread_count [ord::thread_count]
set ::clock_tree_built 1
read_libraries
read_db $build_dir/final.odb
read_constraints
source $platform_dir/setRC.tcl
read_spef $build_dir/views/${design}_$corner.spef

set change [get_cells eco1_*]
if {[llength $change] == 0} { error "new paths: no cell named eco1_*" }
set nets [get_nets -of_objects $change]
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set report_file $build_dir/new_paths_${corner}_$::env(CORE_PERIOD_PS).rpt
report_checks -path_delay $delay -through $nets -group_path_count 5 -format full_clock_expanded > $report_file
puts "new paths: period $::env(CORE_PERIOD_PS) ps, corner $corner, [llength $change] change cells"
set text [read [open $report_file]]
if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "new paths: no slack in $report_file" }
puts "new paths: worst [expr {$delay eq "max" ? "setup" : "hold"}] slack through the change's nets $slack ps"
