set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set def_file $::env(PICTURE_DEF)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir
set name [file rootname [file tail $def_file]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# layout without the top straps
set layout_options {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 Nets/Power Nets/Ground} {
  lappend layout_options -display_option [list $control false]
}
save_image -width $width {*}$layout_options $picture_dir/$name.png

# congestion as estimated from the placed pins, since a global route of the
# whole block in this session takes over an hour
set congestion_options [list -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend congestion_options -display_option [list "Layers/[$layer getName]" false]
}
save_image -width $width {*}$congestion_options $picture_dir/${name}_congestion.png
