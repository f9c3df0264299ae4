# failing setup paths of one corner on the routed layout, one row an endpoint, for the path-class tables of the
# run records: startpoint, endpoint, slack, logic depth, cell and wire delay, and the distance the path crosses.
# reads the sign-off's parasitics of that corner; the core period comes from CORE_PERIOD_PS like the constraints'
source flow/settings.tcl
source flow/open.tcl

foreach name {CLASS_CORNER CLASS_SPEF CLASS_OUT CLASS_DEF} {
  if {![info exists ::env($name)]} { error "path classes: $name is not set" }
}
set corner [string tolower $::env(CLASS_CORNER)]
set corners [list $corner]
set path_delay [expr {$corner eq "ff" ? "min" : "max"}]
set thread_count [ord::thread_count]

read_libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(CLASS_DEF)
# before routing, CLASS_SPEF = placement estimates the wires from the placement, with the clocks ideal
# until the tree is built (CLASS_TREE = 1)
proc read_wires {} {
  if {$::env(CLASS_SPEF) eq "placement"} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(CLASS_SPEF)
  }
}
read_wires
set ::clock_tree_built [expr {$::env(CLASS_SPEF) ne "placement" || ([info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE))}]
read_sdc $sdc_file
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
# a load set by the constraints is timed right only once the parasitics are read again
read_wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# times are in the constraints' unit, ps
set limit [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 0.0}]
set out [open $::env(CLASS_OUT) w]
puts $out [join {start end end_pin slack_ps depth cell_ps wire_ps distance_um span_um} \t]
set count 0
foreach path_end [sta::find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set points [get_property $path_end points]
  set cell 0.0
  set wire 0.0
  set depth 0
  set previous ""
  set xs {}
  set ys {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      set from_pin [lindex $previous 0]
      if {![$from_pin is_top_level_port] && [sta::pin_direction $from_pin] eq "output"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr depth
      }
    }
    set previous [list $pin $arrival]
  }
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  lassign [pin_xy $start_pin] x0 y0
  lassign [pin_xy $end_pin] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $out [join [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_full_name $end_pin] [format %.1f [get_property $path_end slack]] $depth \
    [format %.1f $cell] [format %.1f $wire] [format %.1f $distance] [format %.1f $span]] \t]
  incr count
}
close $out
puts "path classes: $count endpoints at $corner written to $::env(CLASS_OUT)"
