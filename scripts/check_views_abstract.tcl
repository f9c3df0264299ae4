source flow/settings.tcl
source flow/open.tcl

# the thread count of the command line stands
set thread_count [ord::thread_count]
set corners ss
set view_dir $build_dir/views
set work_dir $build_dir/check_views
file mkdir $work_dir

proc fail {message} { error "check_views: $message" }

proc name_sample {names} {
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  join $shown ", "
}

# die of the routed layout
set def_units ""
set die ""
set def [open $build_dir/final.def]
while {[gets $def line] >= 0} {
  regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[regexp {^\s*COMPONENTS } $line]} { break }
}
close $def
if {$def_units eq "" || $die eq ""} { fail "no UNITS or DIEAREA in $build_dir/final.def" }
lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# netlist, linked on the kit's and the macro's abstracts
read_lef $tech_lef
foreach lef $cell_lefs { read_lef -library $lef }
read_lef -library $macro_lef
read_libraries
read_verilog $view_dir/$design.v
if {![link_design $design -no_black_boxes]} { fail "$view_dir/$design.v does not link" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set masters [dict create]
set floating {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $floating]} { fail "[llength $floating] cell inputs on no net: [name_sample $floating]" }
set master_file [open $work_dir/masters.txt w]
dict for {name count} $masters { puts $master_file "$name $count" }
close $master_file

# ports, each with the cell pins on its net
set ports [dict create]
set undriven {}
set unloaded {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  set net [$term getNet]
  set inputs 0
  set outputs 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr outputs } elseif {[$iterm isInputSignal]} { incr inputs }
    }
  }
  if {$direction eq "output" && !$outputs} { lappend undriven $name }
  if {$direction eq "input" && !$inputs} { lappend unloaded $name }
  dict set ports $name [list $direction [expr {$direction eq "input" ? $inputs : $outputs}]]
}
if {[llength $undriven]} { fail "[llength $undriven] outputs driven by no cell: [name_sample $undriven]" }
set port_file [open $work_dir/ports.txt w]
dict for {name entry} $ports { puts $port_file "$name $entry" }
close $port_file

# pin order
set pin_rows [dict create]
set source [open $build_dir/$design.pins.csv]
set header [gets $source]
if {$header ne "port,edge,layer,x_um,y_um"} { fail "$build_dir/$design.pins.csv starts with '$header'" }
while {[gets $source line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
    fail "unparsed pin order row '$line'"
  }
  set name [lindex $fields 0]
  if {[dict exists $pin_rows $name]} { fail "port $name twice in the pin order" }
  dict set pin_rows $name [lrange $fields 1 end]
}
close $source

# abstract of the block
read_lef -library $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "$view_dir/$design.lef has no macro $design" }
if {[$master getType] ne "BLOCK"} { fail "macro $design is of class [$master getType], not BLOCK" }
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - $die_width) > 0.5 / $dbu || abs($height - $die_height) > 0.5 / $dbu} {
  fail "macro $design is $width by $height um, the die $die_width by $die_height um"
}

set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  if {[llength $boxes] != 1} { fail "pin $name of the abstract has [llength $boxes] shapes, not one" }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == [$master getWidth]} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == [$master getHeight]} { lappend edges north }
  if {[llength $edges] != 1} { fail "pin $name of the abstract touches the edges {$edges}" }
  dict set lef_pins $name [list [string tolower [$mterm getIoType]] [lindex $edges 0] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[lsort $supplies] ne {VDD VSS}} { fail "the abstract's supply pins are {$supplies}, not VDD and VSS" }

# ports of the netlist = pins of the abstract = rows of the pin order
set port_names [lsort [dict keys $ports]]
foreach {other names} [list "pins of $view_dir/$design.lef" [lsort [dict keys $lef_pins]] \
    "rows of $build_dir/$design.pins.csv" [lsort [dict keys $pin_rows]]] {
  set missing [lmap name $port_names { if {$name in $names} continue; set name }]
  set extra [lmap name $names { if {$name in $port_names} continue; set name }]
  if {[llength $missing]} { fail "[llength $missing] ports of the netlist are no $other: [name_sample $missing]" }
  if {[llength $extra]} { fail "[llength $extra] $other are no ports of the netlist: [name_sample $extra]" }
}

set mismatched {}
foreach name $port_names {
  lassign [dict get $lef_pins $name] direction edge layer x y
  lassign [dict get $pin_rows $name] row_edge row_layer row_x row_y
  if {$direction ne [lindex [dict get $ports $name] 0]} {
    lappend mismatched "$name ($direction in the abstract)"
  } elseif {$edge ne $row_edge || $layer ne $row_layer} {
    lappend mismatched "$name ($edge $layer in the abstract, $row_edge $row_layer in the pin order)"
  } elseif {abs($x - $row_x) > 0.001 || abs($y - $row_y) > 0.001} {
    lappend mismatched "$name (at $x $y in the abstract, $row_x $row_y in the pin order)"
  }
}
if {[llength $mismatched]} { fail "[llength $mismatched] pins differ: [name_sample $mismatched]" }

# routing layers that the abstract blocks over the whole block, and the monitor keep-out left open below M4
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set keepout_x [expr {[lindex $keepout_center 0] * $die_width - $keepout_size / 2}]
set keepout_y [expr {[lindex $keepout_center 1] * $die_height - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set blocked {}
set over_keepout {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} { continue }
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
  if {[lindex $corners 0] < [lindex $keepout 2] - 0.01 && [lindex $corners 2] > [lindex $keepout 0] + 0.01
      && [lindex $corners 1] < [lindex $keepout 3] - 0.01 && [lindex $corners 3] > [lindex $keepout 1] + 0.01} {
    lappend over_keepout [$layer getName]
  }
  if {[$layer getType] ne "ROUTING"} { continue }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked [$layer getName]
  }
}
set open_layers [lsearch -all -inline -regexp [lsort -unique $over_keepout] {^(M[1-3]|[A-Z]*VT[NP])$}]
if {[llength $open_layers]} { fail "the abstract blocks the monitor keep-out on [join $open_layers { }]" }
set expected_blocked {M4 M5 M6 M7 M8 M9}
if {[lsort -dictionary -unique $blocked] ne $expected_blocked} {
  fail "the abstract blocks [join [lsort -dictionary -unique $blocked] { }] over the whole block, not $expected_blocked"
}

set sides [dict create]
dict for {name entry} $lef_pins { dict incr sides [lindex $entry 1] }
puts "check_views: netlist [llength [$block getInsts]] cells of [dict size $masters] masters linked, no input on no net,\
  [llength $unloaded] inputs without load"
puts "check_views: abstract $width by $height um as the die, [dict size $lef_pins] pins ([join [lmap {side count} $sides { list $side $count }] {, }])\
  as the ports and the pin order, [llength [lsort -unique $blocked]] routing layers blocked over the whole block\
  ([join [lsort -dictionary -unique $blocked] { }]), keep-out open below M4"
puts "check_views: abstract read"
