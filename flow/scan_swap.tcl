source flow/settings.tcl
source flow/open.tcl
open_stage 2_1_floorplan 0

set block [ord::get_db_block]
set db [ord::get_db]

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
set scan_enable [port_net $block scan_en]

# every flop becomes its scan twin, by hand because scan_replace fails on this kit
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name ""
  foreach {pattern twin} $flop_twins {
    if {[regexp $pattern $master_name]} { set twin_name [regsub $pattern $master_name $twin]; break }
  }
  if {$twin_name eq ""} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "register [$inst getName] of $master_name has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $twin_name
}
set total 0
dict for {twin count} $swapped {
  puts [format "scan swap: %6d %s" $count $twin]
  incr total $count
}
puts "scan swap: $total flops swapped"
if {$total == 0} { error "no flop was swapped" }

report_design_area
write_db $build_dir/2_2_scan_swap.odb
