source flow/settings.tcl
source flow/open.tcl
open_stage 2_2_scan_swap 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
define_pdn_grid -name core_grid -voltage_domains Core -pins M9 -starts_with GROUND
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# m8 straps run midway between the rails, because the grid builder drops a rail's stack to m9 wherever
# an m8 strap of either net lies over it
add_pdn_stripe -grid core_grid -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch + $m8_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch 0.114 -max_columns $stack_columns
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# macro grid over the m4 supply pins
define_pdn_grid -name macro_grid -macro -cells $macro_cell -voltage_domains Core -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M8} -cut_pitch 0.078

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -error_file $build_dir/pdn_$net_name.rpt
}

# feed points of the bump array, one bump a net every 50 um with the two nets offset by half a pitch.
# a bump's pad joins every m9 strap of its net that it covers, so each bump feeds points along those straps
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set m9 [[ord::get_db_tech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} { continue }
      dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  dict set straps $net_name [lsort -real -unique [dict get $straps $net_name]]
}
set source_file [open $build_dir/power_sources.toml w]
puts $source_file "\[power\]"
foreach net_name {VDD VSS} shift {0 0.5} {
  set points {}
  set bumps 0
  set vsrc [open $build_dir/power_sources_$net_name.csv w]
  set first_x [expr {$die_width / 2 + ($shift - floor($die_width / 2 / $bump_pitch + $shift)) * $bump_pitch}]
  set first_y [expr {$die_height / 2 + ($shift - floor($die_height / 2 / $bump_pitch + $shift)) * $bump_pitch}]
  for {set x $first_x} {$x < $core_right} {set x [expr {$x + $bump_pitch}]} {
    if {$x < $core_left} { continue }
    for {set y $first_y} {$y < $core_top} {set y [expr {$y + $bump_pitch}]} {
      if {$y < $core_bottom} { continue }
      incr bumps
      foreach strap [dict get $straps $net_name] {
        if {abs($strap - $x) > $bump_pad / 2} { continue }
        foreach step {-1 0 1} {
          set point_y [expr {$y + $step * $bump_pad / 3}]
          lappend points [format {["M9", %.3f, %.3f]} $strap $point_y]
          puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" $strap $point_y $m9_width [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
        }
      }
    }
  }
  close $vsrc
  puts $source_file "sources.$net_name = \[[join $points {, }]\]"
  puts "pdn: $bumps bumps on $net_name, [llength $points] feed points"
}
close $source_file

save_stage 2_floorplan
