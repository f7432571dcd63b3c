set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/4_cts.odb
set_timing_context 1
set report_dir $build_dir/reports

# global route
set_route_settings
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/5_route_global

# repair on global routes
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_channel_groups
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin

# fillers go in before the detailed route, and without decaps, which break Metal1 spacing
filler_placement $fill_cells
global_connect

# detailed route
finish_route $report_dir/5_route_drc.rpt
check_antennas -report_file $report_dir/5_route_antenna.rpt

estimate_parasitics -global_routing
report_corner_timing $report_dir/5_route

write_db $build_dir/5_route.odb
