set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file build/hexham_hae/final.def
if {[info exists ::env(PICTURE_DEF)]} { set def_file $::env(PICTURE_DEF) }
set png_file doc/layout.png
if {[info exists ::env(PICTURE_PNG)]} { set png_file $::env(PICTURE_PNG) }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $def_file

# the supply grid and the upper wiring cover the core, so the picture shows cells, macros, the keep-out
# and wiring up to m3
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
foreach layer {M4 M5 M6 M7 M8 M9} { lappend hidden -display_option [list Layers/$layer false] }
save_image -width 640 {*}$hidden $png_file
