set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_TOP)

# one corner a session, so that each timing view holds only its own corner
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS)] {
  read_lef $lef
}
switch $corner {
  slow { set libraries $::env(SLOW_LIBERTY) }
  typical { set libraries $::env(TYPICAL_LIBERTY) }
  fast { set libraries $::env(FAST_LIBERTY) }
  default { error "views: unknown corner $corner" }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb

# timing with the built tree, and without the driving cells that would put
# the slow library's port drive into every arc of the model
set ::clock_tree_built 1
read_sdc $view_dir/model.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# the kit's via resistance per cut, as the flow and sign-off extract with
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# corner-free views, once
if {$corner eq "typical"} {
  write_spef $view_dir/$design.spef
  write_abstract_lef $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
