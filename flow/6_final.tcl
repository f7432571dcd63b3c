set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/5_eco.odb
set_timing_context 1
set report_dir $build_dir/reports
set final_dir $build_dir/final
file mkdir $final_dir

global_connect
check_placement -verbose

# a netlist reader refuses a net that shares its name with an instance
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $final_dir/final.def
set fillers {}
foreach pattern $fill_cells {
  lappend fillers $pattern
}
write_verilog -remove_cells $fillers $final_dir/final.v

# stream out with the cells' own drawings
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend cell_gds $sram_dir/gds/$master.gds
}
exec klayout -zz -r $flow_dir/gds_merge.py \
  -rd def_file=$final_dir/final.def \
  -rd lefs=[join $lef_files " "] \
  -rd cells=[join $cell_gds " "] \
  -rd layer_map=$platform_dir/sg13g2.map \
  -rd out=$final_dir/final.gds >@ stdout 2>@ stderr

# timing on extracted wires
extract_corners $final_dir/spef
report_corner_timing $report_dir/6_final
report_clock_skew > $report_dir/6_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
