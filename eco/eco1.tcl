source flow/settings.tcl
source flow/open.tcl

# the released routed database, as make rebuilds it, is the start; every result goes to the change's folder
set ::clock_tree_built 1
set eco_dir $::env(ECO_BUILD_DIR)
set build_dir [file dirname $::env(ECO_START)]
open_stage [file rootname [file tail $::env(ECO_START)]]
set build_dir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# fill is taken out to free the sites, and put back later wherever no new cell stands
set fill_masters {}
foreach name $fill_cells { dict set fill_masters $name 1 }
proc take_out_fill {} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::fill_masters [[$inst getMaster] getName]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] { lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]] && ![dict exists $::fill_masters [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set removed_fill [take_out_fill]
puts "eco: [llength $removed_fill] fill cells taken out"

set start_nets [net_pins]
global_route -start_incremental

# the change's cells, nets and scan links
source $eco_dir/edits.tcl

# every start cell is locked while the new cells are legalized beside their first places
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
place_new_cells

# the change's long nets, such as the scan links between distant stages and the flags' joins across the core,
# get repeaters where their slew or load would come within 20% of the kit's limits. every start cell and net is
# kept as it is
proc keep_start {on} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch $on }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::start_nets [$net getName]]} { $net setDoNotTouch $on }
  }
}
set eco_slew_margin 20
keep_start 1
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
keep_start 0
set repeater 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match eco1_* [$inst getName]]} {
    $inst rename eco1_repeater_$repeater
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
    if {$output ne "" && $output ne "NULL"} { $output rename eco1_repeater_${repeater}_Y }
    incr repeater
  }
}
place_new_cells
set change_cells [new_cells]
puts "eco: [llength $change_cells] change cells placed"

# hold buffers of the change, each worth about this much delay at the fast corner
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 6.0

# spare cells for later metal-only changes: a kit of common gates and a flop in each share of the core
set spare_columns 4
set spare_rows 4
set spare_kits 24
set spare_tie TIELOx1_ASAP7_75t_R
set spare_kit {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}

# kits in a grid of regions over the core: kits in a grid of regions over the core, in proportion to each
# region's cells, with inputs tied low by the kit's own tie cell and outputs open. the flop's clock is tied
# too, so that it is no sink of the tree
set core [$block getCoreArea]
set columns $spare_columns
set rows $spare_rows
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $fill_masters [$master getName]]} { continue }
  if {[$master getName] eq $tap_cell} { continue }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $region_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $region_height))}]
  dict incr counts "$column $row"
  incr total
}
set spare_report [open $eco_dir/spares.txt w]
puts $spare_report "region cells kits"
set spare_cells {}
foreach region [lsort [dict keys $counts]] {
  lassign $region column row
  set kits [expr {int(round($spare_kits * double([dict get $counts $region]) / $total))}]
  puts $spare_report "c${column}r${row} [dict get $counts $region] $kits"
  for {set kit 0} {$kit < $kits} {incr kit} {
    set x [expr {round([$core xMin] + ($column + ($kit + 0.5) / $kits) * $region_width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $region_height)}]
    set prefix "spare_c${column}r${row}_k${kit}"
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    lappend spare_cells $tie
    foreach master_name $spare_kit {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name" }
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [regsub {_ASAP7.*} $master_name {}]]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $tie_net }
      }
      lappend spare_cells $inst
    }
    foreach inst [lrange $spare_cells end-[llength $spare_kit] end] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
close $spare_report
place_new_cells
set_dont_touch [lmap inst $spare_cells { $inst getName }]
puts "eco: [llength $spare_cells] spare cells placed"

# wires of every net that meets a new cell or a rewired pin are laid again
proc route_again {before report} {
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} { dict set touched $name $net }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets touched"
  global_route -end_incremental -congestion_report_file $report
  return [dict keys $touched]
}
set touched_nets [route_again $start_nets $eco_dir/eco_congestion.rpt]

# fill back in its old places, and new fill only in what is left
proc put_back_fill {removed new_cells prefix} {
  set block [ord::get_db_block]
  set new_boxes [dict create]
  foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set lost {}
  foreach item $removed {
    lassign $item name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $new_boxes $y]} {
      foreach span [dict get $new_boxes $y] {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} { set clear 0 }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      lappend lost $name
    }
  }
  filler_placement -prefix $prefix $::fill_cells
  global_connect
  check_placement -verbose
  puts "eco: [expr {[llength $removed] - [llength $lost]}] fill cells back in place, [llength $lost] gave room to new cells"
  return $lost
}
set lost_fill [put_back_fill $removed_fill [new_cells] eco1_fill_]
detailed_route -output_drc $eco_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
read_spef $eco_dir/eco.spef

# the new scan links and cones get hold buffers where the fast corner misses by the routed repair's margin, and
# setup repair where the slow corner misses; every start cell is kept as it is, and the changed nets are routed
# again. the pins are the change cells' data and scan inputs, and the scan inputs that a new flop drives
proc hold_pins {} {
  set pins {}
  foreach inst [new_cells] {
    if {[string match spare_* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} { lappend pins $iterm }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SI"} { lappend pins $load }
        }
      }
    }
  }
  set short {}
  foreach iterm [lsort -unique $pins] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins [string map {\[ \\[ \] \\]} $name]] slack_min]
    if {$slack < $::eco_hold_margin} { lappend short [list $name $slack] }
  }
  return $short
}
set short_hold [hold_pins]
set setup_before [sta::worst_slack_cmd max]
puts "eco: routed change, setup worst slack [sta::format_time $setup_before 1] ps, [llength $short_hold] new pins under the hold margin"
if {[llength $short_hold] > 0 || $setup_before < 0} {
  set removed_fill [take_out_fill]
  set before [net_pins]
  global_route -start_incremental
  set hold_number 0
  foreach item $short_hold {
    lassign $item name slack
    set count [expr {int(ceil(($eco_hold_margin - $slack) / $eco_hold_step))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins [string map {\[ \\[ \] \\]} $name]] \
        -buffer_name eco1_hold_$hold_number -net_name eco1_hold_$hold_number
      incr hold_number
    }
    puts "eco: $name hold slack [format %.1f $slack] ps, $count hold buffers"
  }
  if {$setup_before < 0} {
    set kept {}
    foreach inst [$block getInsts] {
      if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
    repair_timing -setup
    foreach inst $kept { $inst setDoNotTouch 0 }
  }
  place_new_cells
  lappend touched_nets {*}[route_again $before $eco_dir/eco_congestion_repair.rpt]
  lappend lost_fill {*}[put_back_fill $removed_fill [new_cells] eco1_fill_repair_]
  detailed_route -output_drc $eco_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/eco.spef
  read_spef $eco_dir/eco.spef
  puts "eco: repaired change, [llength [hold_pins]] new pins under the hold margin"
}
set fill_report [open $eco_dir/fill_removed.txt w]
foreach name [lsort -unique $lost_fill] {
  if {[dict exists $start_cells $name]} { puts $fill_report $name }
}
close $fill_report
set touched_report [open $eco_dir/nets_touched.txt w]
foreach name [lsort -unique $touched_nets] { puts $touched_report $name }
close $touched_report

# timing on the extracted wires of the changed layout
set change_cells [lsearch -all -inline -not -glob [lmap inst [new_cells] { $inst getName }] spare_*]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $eco_dir/eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $eco_dir/eco_hold.rpt
report_checks -path_delay max -corner ss -through [get_nets -of_objects [get_cells $change_cells]] \
  -group_path_count 5 -format full_clock_expanded > $eco_dir/eco_new_setup.rpt
report_checks -path_delay min -corner ff -through [get_nets -of_objects [get_cells $change_cells]] \
  -group_path_count 5 -format full_clock_expanded > $eco_dir/eco_new_hold.rpt
puts "eco: setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "eco: hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_design_area
report_cell_usage

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
