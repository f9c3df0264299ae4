source flow/settings.tcl
source flow/open.tcl

# one corner a session, in the order ss, tt, ff. the slow one starts the report and the fast one closes it
set corner_names {ss SS tt TT ff FF}
if {![info exists ::env(FLOW_CORNER)] || ![dict exists $corner_names $::env(FLOW_CORNER)]} {
  error "clock report: FLOW_CORNER must be ss, tt or ff"
}
set corner $::env(FLOW_CORNER)
dict set corner_tag tt TT
set corners [list $corner]
# the thread count of the command line stands
set thread_count [ord::thread_count]
set report_file $build_dir/clock_report.txt
set spef_file $build_dir/views/${design}_$corner.spef
if {$corner eq "ss"} { file delete -force $report_file }

read_libraries
read_db $build_dir/final.odb
if {![file exists $spef_file]} { error "clock report: no parasitics $spef_file" }
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# ports by interface, named by their prefix. clock ports have no data path, and the scan ports are timed
# in shift mode alone, so both are left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set interfaces [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} { continue }
  if {![regexp {^([sm]_[a-z]+|scan)_} $name -> interface]} { set interface $name }
  if {$interface eq "scan"} { continue }
  dict lappend interfaces $interface $port
}

# the port registers: flip-flops that end a path from an input of the interface, and those that start a path
# to an output of it, grouped by clock
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] { dict set flops [get_full_name $cell] 1 }

proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  }
  set found [dict create]
  foreach path $paths {
    if {$direction eq "in"} {
      set pin [get_property $path endpoint]
      set clock [get_property $path endpoint_clock]
    } else {
      set pin [get_property $path startpoint]
      set clock [get_property $path startpoint_clock]
    }
    if {$clock eq "" || [get_property $pin is_port]} { continue }
    set cell [get_cells -of_objects $pin]
    if {![dict exists $::flops [get_full_name $cell]] || [get_property $cell is_macro]} { continue }
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} { error "clock report: [get_full_name $cell] has [llength $clock_pin] clock pins" }
    dict set found [get_full_name $clock] [get_full_name $clock_pin] $clock_pin
  }
  return $found
}

# insertion delay at a clock pin is the rising-edge arrival midway between early and late, as the port
# budgets count it, so that the derates cancel
proc insertion {pin} {
  if {[llength [get_property $pin clocks]] != 1} { error "clock report: [get_full_name $pin] has [llength [get_property $pin clocks]] clocks" }
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set lines {}
dict for {interface ports} $interfaces {
  foreach direction {in out} {
    set members {}
    foreach port $ports {
      if {[get_property $port direction] eq ($direction eq "in" ? "input" : "output")} { lappend members $port }
    }
    if {![llength $members]} { continue }
    set by_clock [port_registers $members $direction]
    if {![dict size $by_clock]} { error "clock report: no register on a path [expr {$direction eq "in" ? "from" : "to"}] the $interface ports" }
    dict for {clock pins} $by_clock {
      set times [lmap pin [dict values $pins] { insertion $pin }]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "%-11s %-4s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $interface $direction $clock \
        [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
}

# the slow corner starts a new report, and each later corner checks that the ones before it are there
if {$corner eq "ss"} {
  set report [open $report_file w]
  puts $report "Clock report of $design at its port registers"
  puts $report ""
  puts $report "Read from $build_dir/final.odb with the parasitics of the hand-off views and the functional"
  puts $report "constraints ($sdc_file), one corner a session. A port register ends a path from an input"
  puts $report "of the interface or starts a path to an output of it. Insertion delay is the rising-edge arrival"
  puts $report "at its clock pin from the clk port, midway between early and late; skew is its spread. The scan"
  puts $report "ports are timed in shift mode alone and are not reported."
} else {
  set previous [open $report_file]
  set text [read $previous]
  close $previous
  if {[string match "*\nInsertion delay at [dict get $corner_names $corner], ps\n*" $text]} {
    error "clock report: $report_file has a section for [dict get $corner_names $corner] already"
  }
  foreach {earlier name} $corner_names {
    if {$earlier eq $corner} { break }
    if {![string match "*\nInsertion delay at $name, ps\n*" $text]} {
      error "clock report: $report_file has no section for $name; run the corners in the order ss, tt, ff"
    }
  }
  set report [open $report_file a]
}
puts $report ""
puts $report "Insertion delay at [dict get $corner_names $corner], ps"
puts $report ""
puts $report [format "%-11s %-4s %-9s %9s %9s %9s %9s %9s" "interface" "dir" "clock" "registers" "least" "mean" "most" "skew"]
foreach line $lines { puts $report $line }
if {$corner eq "ff"} {
  puts $report ""
  puts $report "clock_report pass: [llength $lines] groups of port registers at SS, TT and FF"
}
close $report
puts "clock report: $corner written to $report_file"
