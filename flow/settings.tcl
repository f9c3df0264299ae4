set design hexham_hae
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set build_dir build/$design
if {[info exists ::env(FLOW_BUILD_DIR)]} { set build_dir $::env(FLOW_BUILD_DIR) }
set netlist $build_dir/synth.v
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
set sdc_file constraints/${design}_func.sdc
if {[info exists ::env(FLOW_SDC)]} { set sdc_file $::env(FLOW_SDC) }
set thread_count 8

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_cell fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_cell.lef
set macro_lib $platform_dir/lib/NLDM/$macro_cell.lib
set corners {ss ff}
set corner_tag {ss SS ff FF}
set vt_list {RVT LVT SLVT}
proc corner_libraries {corner} {
  set tag [dict get $::corner_tag $corner]
  set files {}
  foreach vt $::vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend files $::macro_lib
  return $files
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# floorplan
# outline frozen at RTL freeze, where it was sized for 63% starting utilization at 1.25:1
set die_width 210.276
set die_height 168.210
set aspect_ratio 1.25
set core_margin_y 2.16
set core_margin_x [expr {$core_margin_y * $aspect_ratio}]
set control_channel 20.0
set macro_halo 1.08
set macro_gap 0.036
set pin_edge_keepout 0.3
set bank_pattern {(edge|vertex)[^0-9]*([0-9]+)}
set keepout_center {0.40 0.35}
set keepout_size 25.0
set keepout_layers {M1 M2 M3}
set pin_band_margin 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set flop_twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx\\1_ASAP7_75t_\\2
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx\\1_ASAP7_75t_\\2
}

# power grid
set supply_voltage 0.7
set m8m9_sheet_resistance 0.401
set m9_width 1.6
set m9_pitch 5.44
set m9_offset 1.0
set m8_width 0.08
set m8_pitch 0.54
set stack_columns 2
set m5_width 0.216
set m5_pitch 1.944
set m5_offset 0.62
set bump_pitch 50.0
set bump_pad 16.0

# scan
set scan_chains 16

# placement
set place_density 0.70
set issue_cap_size 15.0
set issue_cap_density 60

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set hold_margin 10

# routed repair
set eco_hold_margin 5

# routing
set routing_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
