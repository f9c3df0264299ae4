source flow/settings.tcl
source flow/open.tcl

read_libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# area after the scan swap
proc twin_of {master_name} {
  foreach {pattern twin} $::flop_twins {
    if {[regexp $pattern $master_name]} { return [regsub $pattern $master_name $twin] }
  }
  return ""
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin_name [twin_of [$master getName]]
  if {$twin_name ne ""} {
    set twin [$db findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# core inside the frozen outline
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-3
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-3} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "floorplan: %d flops counted as scan flops, standard cells %.1f um2, macros %.1f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# banks by query
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  if {![regexp $bank_pattern $name match kind lane]} { error "macro $name matches no bank" }
  dict lappend banks "$kind $lane" $name
}
foreach kind {edge vertex} {
  foreach lane {0 1 2 3} {
    if {![dict exists $banks "$kind $lane"] || [llength [dict get $banks "$kind $lane"]] != 2} {
      error "bank $kind $lane does not hold two macros"
    }
  }
}
set macro_master [$db findMaster $macro_cell]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set bank_channel [expr {floor(($core_width - 8 * $macro_width - 2 * $macro_gap - $control_channel) / 4 / $site_width) * $site_width}]
set centre_gap [expr {$core_width - 8 * $macro_width - 2 * $macro_gap - 4 * $bank_channel}]
puts [format "floorplan: bank channel (%.3f - 8 x %.2f - 2 x %.3f - %.1f) / 4 = %.3f um, centre channel %.3f um" \
  $core_width $macro_width $macro_gap $control_channel $bank_channel $centre_gap]

# macro rows
set m4_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set south_y $core_bottom

# the north macros stand on the m4 track grid so that their pins meet tracks, which leaves less than
# one track and no row above them
set north_y [expr {floor(($core_top - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set core_right [expr {$core_left + $core_width}]
proc site_up {x} { return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}] }
proc site_down {x} { return [expr {floor($x / $::site_width + 1e-6) * $::site_width}] }

# the west banks are laid from the west core edge and the east banks from the east one; neighbouring banks
# stand back to back with a gap that keeps the macros' m1 to m3 obstructions apart
set west_left_0 $core_left
set west_right_0 [site_up [expr {$west_left_0 + $macro_width + $bank_channel}]]
set west_left_1 [site_up [expr {$west_right_0 + $macro_width + $macro_gap}]]
set west_right_1 [site_up [expr {$west_left_1 + $macro_width + $bank_channel}]]
set east_right_1 [site_down [expr {$core_right - $macro_width}]]
set east_left_1 [site_down [expr {$east_right_1 - $bank_channel - $macro_width}]]
set east_right_0 [site_down [expr {$east_left_1 - $macro_gap - $macro_width}]]
set east_left_0 [site_down [expr {$east_right_0 - $bank_channel - $macro_width}]]
set slots [list $west_left_0 $west_right_0 $west_left_1 $west_right_1 $east_left_0 $east_right_0 $east_left_1 $east_right_1]
set row_order {north {edge 0 edge 1 vertex 0 vertex 1} south {edge 2 edge 3 vertex 2 vertex 3}}
foreach {row bank_list} $row_order {
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  set slot 0
  foreach {kind lane} $bank_list {
    set pair [lsort [dict get $banks "$kind $lane"]]
    place_macro -macro_name [lindex $pair 0] -location [list [lindex $slots $slot] $y] -orientation MY
    place_macro -macro_name [lindex $pair 1] -location [list [lindex $slots [expr {$slot + 1}]] $y] -orientation R0
    incr slot 2
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-50s %s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# m5 is kept clear over the macros' pin edges. the router then leaves each m4 pin sideways and climbs
# outside the macro, where the long m4 end of a via cannot touch the macro's own supply pins
set m5 [[$db getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set reach [expr {round($pin_edge_keepout * $dbu)}]
  odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# monitor keep-out
set keepout_x [expr {[lindex $keepout_center 0] * $die_width}]
set keepout_y [expr {[lindex $keepout_center 1] * $die_height}]
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer_name $keepout_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < $keepout_x2 && [$box xMax] > $keepout_x1 && [$box yMin] < $keepout_y2 && [$box yMax] > $keepout_y1} {
    error "macro [$inst getName] lies in the keep-out"
  }
}

# rows are cut at the keep-out so that taps and endcaps close them
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} { continue }
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set name [$row getName]
  set sites_left [expr {($keepout_x1 - $row_x) / $pitch}]
  set right_x [expr {$row_x + int(ceil(double($keepout_x2 - $row_x) / $pitch)) * $pitch}]
  set sites_right [expr {([$box xMax] - $right_x) / $pitch}]
  odb::dbRow_destroy $row
  if {$sites_left > 0} { odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $sites_left $pitch }
  if {$sites_right > 0} { odb::dbRow_create $block ${name}_east $row_site $right_x $row_y $orient HORIZONTAL $sites_right $pitch }
}

# taps, with halos around the macros
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by interface
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap term [get_ports $pattern] { get_full_name $term }]]
    if {$found eq ""} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}
proc place_edge_pins {names edge layers low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
set band_low [expr {$core_bottom + $macro_height + $pin_band_margin}]
set band_high [expr {$north_y - $pin_band_margin}]
set west_pins [port_names {s_vrow_tvalid s_vrow_tready s_vrow_tlast s_vrow_tdata*
  s_vinc_tvalid s_vinc_tready s_vinc_tlast s_vinc_tkeep* s_vinc_tdata*
  s_hlist_tvalid s_hlist_tready s_hlist_tlast s_hlist_tkeep* s_hlist_tdata*}]
place_edge_pins [lreverse $west_pins] west {M4 M6} $band_low $band_high
set east_pins [port_names {m_vout_tvalid m_vout_tready m_vout_tlast m_vout_tdata*}]
place_edge_pins [lreverse $east_pins] east {M4 M6} $band_low $band_high
set control_left [expr {$west_right_1 + $macro_width}]
set south_pins [port_names {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_aresetn
  rst_n clk lite_phase scan_en scan_in* scan_out*}]
place_edge_pins $south_pins south {M5 M7} [expr {$control_left + $pin_band_margin}] \
  [expr {$east_left_0 - $pin_band_margin}]

set placed 0
foreach term [$block getBTerms] {
  if {[[lindex [$term getBPins] 0] getPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} { error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin" }

# pin order for hand-off, north to south on the sides and west to east on the south edge
set rows {}
foreach term [$block getBTerms] {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $core_left} {
    set edge west
    set along [expr {-$y}]
  } elseif {$x > $core_right} {
    set edge east
    set along [expr {-$y}]
  } else {
    set edge south
    set along $x
  }
  lappend rows [list $edge $along [format "%s,%s,%s,%.3f,%.3f" [$term getName] $edge [[$box getTechLayer] getName] $x $y]]
}
set pin_file [open $build_dir/$design.pins.csv w]
puts $pin_file "port,edge,layer,x_um,y_um"
foreach edge {west east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] { puts $pin_file [lindex $row 2] }
}
close $pin_file

# signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
