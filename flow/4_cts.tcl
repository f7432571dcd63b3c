set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/3_place.odb
set_timing_context
set report_dir $build_dir/reports

# the library's fanout limit of 8 binds the tree's leaves too
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
report_clock_skew > $report_dir/4_cts.skew.rpt

# constraints again, now against the built tree
set_timing_context 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_channel_groups
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_timing $report_dir/4_cts

write_db $build_dir/4_cts.odb
