proc read_libraries {} {
  set_thread_count $::thread_count
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
  }
}

proc open_stage {database {with_sdc 1}} {
  read_libraries
  read_db $::build_dir/$database.odb
  if {$with_sdc} { read_constraints }
  source $::platform_dir/setRC.tcl

  # m8 and m9 have no resistance in the kit's technology lef. the sign-off figure of 0.401 ohm per square
  # (that of m7) is set as an estimate, so that the flow's own drop analysis can run
  foreach layer_name {M8 M9} {
    set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set_layer_rc -layer $layer_name -resistance [expr {$::m8m9_sheet_resistance / $width / 1000.0}] -capacitance 1.47e-01
  }
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc read_constraints {} {
  read_sdc $::sdc_file

  # the functional constraints hold scan_en at 0. the flow leaves it free, so that the chains' shift paths
  # are timed on the core clock and get their hold repair here
  unset_case_analysis [get_ports scan_en]

  # scan_in is held at 0 there too. freed here and timed against the core clock with no outside delay, the
  # chain heads get the hold repair that shift mode needs; their setup is judged in shift mode at 10 ns
  set scan_inputs [get_ports scan_in*]
  unset_case_analysis $scan_inputs
  set_input_delay -clock core_clk -min 0 $scan_inputs
  set_input_delay -clock core_clk -max 0 $scan_inputs
  set_false_path -setup -from $scan_inputs

  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}
