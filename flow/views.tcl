source flow/settings.tcl
source flow/open.tcl

# one corner a session, because with several loaded the fast view takes the slow clock-to-output
if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ni {ss tt ff}} {
  error "views: FLOW_CORNER must be ss, tt or ff"
}
set corner $::env(FLOW_CORNER)
dict set corner_tag tt TT
set corners [list $corner]
# the thread count of the command line stands
set thread_count [ord::thread_count]
set view_dir $build_dir/views
set written [list $view_dir/${design}_$corner.spef $view_dir/${design}_$corner.lib]
if {$corner eq "ss"} {
  lappend written $view_dir/$design.lef $view_dir/$design.v $view_dir/${design}_func.sdc $view_dir/${design}_1200_func.sdc \
    $view_dir/${design}_shift.sdc
}
file mkdir $view_dir
file delete -force {*}$written

read_libraries
read_db $build_dir/final.odb

# parasitics, which agree between the corners to rounding, because the kit has one set of extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# functional constraints without the neighbours' driving cells, which write_timing_model would
# otherwise count into every arc of the view
set source [open $sdc_file]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc $build_dir/${design}_view_$corner.sdc
set target [open $view_sdc w]
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $target
puts "views: $dropped set_driving_cell lines left out of $view_sdc"

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# a load set by the constraints is timed right only once the parasitics are read again
read_spef $view_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# abstract, netlist and constraints, once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # the monitor keep-out is left open on the device layers and M1 to M3, on which the chip places the monitor,
  # because the block has no cell there and no wire below M4
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box getDX] / double($dbu) - $keepout_size) < 0.01 && abs([$box getDY] / double($dbu) - $keepout_size) < 0.01} {
      set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
  }
  if {$keepout eq ""} { error "views: no keep-out blockage of $keepout_size um found" }
  lassign $keepout left bottom right top
  set rects [list [list 0 0 $die_width $bottom] [list 0 $top $die_width $die_height] \
    [list 0 $bottom $left $top] [list $right $bottom $die_width $top]]
  set around ""
  foreach rect $rects {
    append around [format "     RECT  %.4f %.4f %.4f %.4f ;\n" {*}$rect]
  }
  set source [open $view_dir/$design.lef]
  set lef [read $source]
  close $source
  set opened 0
  foreach layer [concat {LVTN LVTP RVTN RVTP SLVTN SLVTP} $keepout_layers] {
    incr opened [regsub "(\n    LAYER $layer ;\n)\\s*RECT\[^;\]*;\n" $lef "\\1$around" lef]
  }
  if {$opened != 6 + [llength $keepout_layers]} { error "views: the keep-out was opened on $opened layers of the abstract" }
  set target [open $view_dir/$design.lef w]
  puts -nonewline $target $lef
  close $target

  # fill, decap and tap cells have no signal pin and are left out of the netlist, because a simulator or
  # timer would need a model for each. the layout check compares the GDS with the database itself
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
  }
  if {![llength $physical]} { error "views: no fill, decap or tap master found" }
  write_verilog -remove_cells $physical $view_dir/$design.v

  # the functional constraints once for each level, with its core clock period set ahead of them
  set source [open constraints/${design}_func.sdc]
  set text [read $source]
  close $source
  foreach {name period} {func 952 1200_func 833} {
    set target [open $view_dir/${design}_$name.sdc w]
    puts $target "set CORE_PERIOD_PS $period"
    puts -nonewline $target $text
    close $target
  }
  file copy -force constraints/${design}_shift.sdc $view_dir/${design}_shift.sdc
}

foreach file $written {
  if {![file exists $file] || [file size $file] == 0} { error "views: $file was not written" }
}
puts "views: $corner written to $view_dir"
