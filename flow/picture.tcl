set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set def_file $::env(PICTURE_DEF)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir
set name [file rootname [file tail $def_file]]

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# layout without the top straps
set layout_options {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 Nets/Power Nets/Ground} {
  lappend layout_options -display_option [list $control false]
}
save_image -width 2400 {*}$layout_options $picture_dir/$name.png

# congestion after a global route of its own
set_route_settings
global_route -allow_congestion -congestion_report_file $picture_dir/${name}_congestion.rpt
save_image -width 2400 -display_option {Layers false} -display_option {{Heat Maps/Routing Congestion} true} \
  $picture_dir/${name}_congestion.png
