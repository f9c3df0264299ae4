source flow/settings.tcl
source flow/open.tcl

# one corner a session, the slow one first. it writes the report with the net figures, and the fast one adds
# its slack and closes the report
set corner_names {ss SS ff FF}
if {![info exists ::env(FLOW_CORNER)] || ![dict exists $corner_names $::env(FLOW_CORNER)]} {
  error "handoff report: FLOW_CORNER must be ss or ff"
}
set corner $::env(FLOW_CORNER)
set corners [list $corner]
# the thread count of the command line stands
set thread_count [ord::thread_count]
# one report a period, named by FLOW_REPORT_NAME, because one layout is handed off at two core clock periods
set report_name handoff_report
if {[info exists ::env(FLOW_REPORT_NAME)]} { set report_name $::env(FLOW_REPORT_NAME) }
set report_file $build_dir/$report_name.txt
if {$corner eq "ss"} { file delete -force $report_file }
set spef_file $build_dir/views/${design}_$corner.spef

read_libraries
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the registers that drive the stall enables and the broadcasts
set groups {s1_stall s2_stall s1_bcast_row s2_bcast_row}
set registers [dict create]
foreach group $groups { dict set registers $group {} }
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  foreach group $groups {
    if {[regexp "(^|\\.)$group\[^.\]*$" $name]} { dict lappend registers $group $cell }
  }
}
dict for {group cells} $registers {
  if {![llength $cells]} { error "handoff report: no register is named $group*" }
}

# timing on the extracted parasitics of the hand-off views, in the functional mode
if {![file exists $spef_file]} { error "handoff report: no parasitics $spef_file" }
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# a buffer or inverter on the way from a register to its loads is a repeater. scan inputs and the scan_out
# gates are left out, with the repeaters that lead only to them, because the chains are timed in shift mode
set repeater_masters [dict create]
proc repeater {master} {
  if {![dict exists $::repeater_masters $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    dict set ::repeater_masters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::repeater_masters $master
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc scan_load {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} { return 1 }
  # the scan_out gate can reach its port through a port buffer
  if {[string match scan_out_gate* [$inst getName]]} { return 1 }
  foreach net [output_nets $inst] {
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { return 1 }
    }
  }
  return 0
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "handoff report: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  list $x $y
}

# {repeaters {distance load} ...} of the functional loads that a net reaches
proc loads_of {net driver_x driver_y} {
  set repeaters 0
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    if {[repeater [[$inst getMaster] getName]]} {
      set below {}
      foreach output [output_nets $inst] {
        lassign [loads_of $output $driver_x $driver_y] count found
        incr repeaters $count
        lappend below {*}$found
      }
      if {[llength $below]} {
        incr repeaters
        lappend loads {*}$below
      }
      continue
    }
    if {[scan_load $load]} { continue }
    lassign [pin_location $load] x y
    lappend loads [list [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $::dbu}] \
      "[$inst getName]/[[$load getMTerm] getName]"]
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { continue }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $::dbu}] [$port getName]]
  }
  list $repeaters $loads
}

# worst slack of the paths through the pins that end at a functional load, and the farthest endpoint that
# such a path reaches from its register. every endpoint is taken, because at hold the scan inputs behind the
# broadcast registers come first by the thousand
proc path_figures {pins min_max} {
  set paths [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set reach 0
  set reach_endpoint ""
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] eq "SI"} { continue }
    if {$worst eq ""} { set worst [list [get_property $path slack] [get_full_name $endpoint]] }
    lassign [pin_location [sta::sta_to_db_pin [get_property $path startpoint]]] start_x start_y
    lassign [pin_location [sta::sta_to_db_pin $endpoint]] end_x end_y
    set distance [expr {double(abs($end_x - $start_x) + abs($end_y - $start_y)) / $::dbu}]
    if {$distance > $reach} {
      set reach $distance
      set reach_endpoint [get_full_name $endpoint]
    }
  }
  if {$worst eq ""} { error "handoff report: no timed path through the pins ends at a functional load" }
  list {*}$worst $reach $reach_endpoint
}

# a group's register names, with the bit indices of each bus joined into ranges
proc compact_names {names} {
  set buses [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]([^][]*)$} $name -> head bit tail]} {
      dict lappend buses [list $head $tail] $bit
    } else {
      dict set buses [list $name ""] {}
    }
  }
  set parts {}
  dict for {key bits} $buses {
    lassign $key head tail
    if {![llength $bits]} {
      lappend parts $head
      continue
    }
    set ranges {}
    set bits [lsort -integer -unique $bits]
    set first [lindex $bits 0]
    set last $first
    foreach bit [concat [lrange $bits 1 end] none] {
      if {$bit ne "none" && $bit == $last + 1} {
        set last $bit
        continue
      }
      lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
      set first $bit
      set last $bit
    }
    lappend parts "$head\[[join $ranges ,]\]$tail"
  }
  join [lsort $parts] " "
}

set lines {}
dict for {group cells} $registers {
  set driver_pins [get_pins -of_objects $cells -filter "direction == output"]
  lassign [path_figures $driver_pins max] setup_slack setup_end reach reach_endpoint
  lassign [path_figures $driver_pins min] hold_slack hold_end
  set row [format "%-13s %9.1f %9.1f   %s / %s" $group $setup_slack $hold_slack $setup_end $hold_end]

  # repeaters and the farthest load, only once, as they are the same at every corner
  if {$corner eq "ss"} {
    set repeaters 0
    set loads {}
    foreach cell $cells {
      set inst [$block findInst [get_full_name $cell]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        lassign [pin_location $iterm] driver_x driver_y
        lassign [loads_of [$iterm getNet] $driver_x $driver_y] count found
        incr repeaters $count
        lappend loads {*}$found
      }
    }
    if {![llength $loads]} { error "handoff report: the $group registers drive no functional load" }
    lassign [lindex [lsort -real -decreasing -index 0 $loads] 0] farthest farthest_load
    lappend name_lines [format "%-13s %9d   %s" $group [llength $cells] [compact_names [lmap cell $cells { get_full_name $cell }]]]
    lappend net_lines [format "%-13s %9d %9d %9d %9.1f %9.1f   %s / %s" $group [llength $cells] $repeaters [llength $loads] \
      $farthest $reach $farthest_load $reach_endpoint]
  }
  lappend lines $row
}

# a new report at the slow corner, the fast corner's slack after the slow one's
if {$corner eq "ss"} {
  set report [open $report_file w]
  puts $report "Hand-off report of $design"
  puts $report ""
  puts $report "Read from $build_dir/final.odb with the parasitics of the hand-off views and the functional"
  puts $report "constraints ($sdc_file) at a core clock period of [format %.0f [get_property [get_clocks core_clk] period]] ps,"
  puts $report "one corner a session. Distances are Manhattan, from the register's"
  puts $report "output pin to each load pin of its net, through the repeaters (load), and from the register to the"
  puts $report "farthest endpoint of a path through the net (end). Scan inputs and scan_out gates are left out of the"
  puts $report "loads and of the slack, because the chains are timed in shift mode."
  puts $report ""
  puts $report "Nets"
  puts $report ""
  puts $report [format "%-13s %9s %9s %9s %9s %9s   %s" "registers" "count" "repeaters" "loads" "load (um)" "end (um)" \
    "farthest load / farthest endpoint"]
  foreach line $net_lines { puts $report $line }
  puts $report ""
  puts $report "Registers"
  puts $report ""
  puts $report [format "%-13s %9s   %s" "registers" "count" "names, bits joined into ranges"]
  foreach line $name_lines { puts $report $line }
} else {
  set previous [open $report_file]
  set text [read $previous]
  close $previous
  if {![string match "*\nSlack at SS, ps\n*" $text] || [string match "*\n$report_name *" $text]} {
    error "handoff report: $report_file holds no slow-corner section to add to; run FLOW_CORNER=ss first"
  }
  set report [open $report_file a]
}
puts $report ""
puts $report "Slack at [dict get $corner_names $corner], ps"
puts $report ""
puts $report [format "%-13s %9s %9s   %s" "registers" "setup" "hold" "worst setup endpoint / worst hold endpoint"]
foreach line $lines { puts $report $line }
if {$corner eq "ff"} {
  puts $report ""
  puts $report "$report_name pass: [llength $groups] groups of registers at SS and FF"
}
close $report
puts "handoff report: $corner written to $report_file"
