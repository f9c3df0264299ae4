set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $scan_chains} { error "only [llength $flops] scan flops" }

# groups of equal size by bisection, alternately across x and y
proc bisect {group depth} {
  if {$depth == 0} { return [list $group] }
  set axis [expr {$depth % 2 == 0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
                 [bisect [lrange $sorted $half end] [expr {$depth - 1}]]]
}
set levels [expr {int(round(log($scan_chains) / log(2)))}]
if {1 << $levels != $scan_chains} { error "chain count $scan_chains is no power of two" }
set groups [bisect $flops $levels]

# each chain runs through its group in a serpentine over bands of eight rows, and the chains are
# numbered from west to east
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach group $groups {
  set rows [dict create]
  foreach flop $group { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} { set line [lreverse $line] }
    lappend order {*}$line
    set forward [expr {!$forward}]
  }
  set sum_x 0
  foreach flop $order { incr sum_x [lindex $flop 1] }
  lappend chains [list [expr {$sum_x / [llength $order]}] [lmap flop $order { lindex $flop 0 }]]
}
set chains [lsort -integer -index 0 $chains]

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set scan_enable [port_net $block scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set report [open $build_dir/scan_chains.rpt w]
puts $report "chain length inverts first_flop last_flop"
set list_file [open $build_dir/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain 1]
  # the scan flops have only an inverting output, so every stage inverts
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${chain}_[llength $lengths]_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    puts $list_file "$chain [$inst getName]"
  }

  # the chain leaves through an and with scan_en, so that scan_out is 0 in functional mode
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set still_used 1 }
      }
      if {!$still_used} { odb::dbInst_destroy $driver }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $gate setLocation [$pin_box xMin] [expr {[$core yMin] + round(1.08 * $dbu)}]
  $gate setPlacementStatus PLACED

  set length [llength $members]
  lappend lengths $length
  puts $report [format "%5d %6d %10s %s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $list_file

# tie cells left without loads once the old scan_out drivers are gone
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^TIE(LO|HI)x} $name]} { continue }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report "total [tcl::mathop::+ {*}$lengths] shortest $shortest longest $longest"
close $report
puts "scan stitch: $scan_chains chains, [tcl::mathop::+ {*}$lengths] flops, lengths $shortest to $longest"
if {$longest - $shortest > 1} { error "scan chains differ by [expr {$longest - $shortest}] flops" }
