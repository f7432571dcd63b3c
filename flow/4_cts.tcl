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
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -max_sink_slew $tree_sink_slew -max_skew $tree_max_skew
report_clock_skew > $report_dir/4_cts.skew.rpt

# a revision's own channel branches, in place of the builder's
if {[info procs build_channel_spines] ne ""} {
  build_channel_spines
}

# a leaf buffer whose registers all lie in one channel joins that channel's
# group, or legalization leaves it outside the channel, hundreds of um away
join_channel_groups

# spare flops keep their size from here on
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# constraints again, now against the built tree
set_timing_context 1
estimate_parasitics -placement
if {[info procs balance_channel_spines] ne ""} {
  balance_channel_spines
}

# axi_clk is clk divided outside the block with aligned edges, so its small
# tree waits at its root for the core tree's mean latency
set target [expr {[mean_clock_arrival clk slow] - $tree_balance_margin}]
set port_net [[$block findBTerm axi_clk] getNet]
set root [lindex [$port_net getITerms] 0]
lassign [[$root getInst] getLocation] x y
# delay cells while the gap is wider than one, then buffers to trim
set delays 0
while {[mean_clock_arrival axi_clk slow] < $target && $delays < 64} {
  set gap [expr {$target - [mean_clock_arrival axi_clk slow]}]
  set master [expr {$gap > $tree_delay_step ? $tree_delay_cell : $tree_trim_cell}]
  set net [odb::dbNet_create $block axi_clk_delayed_$delays]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] axi_clk_delay_$delays]
  [$cell findITerm A] connect $port_net
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
  incr delays
}
puts [format "tree: %d delay cells put axi_clk at %.3f ns against %.3f ns for clk" $delays \
  [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]

# in shift mode the tester drives the resets in step with the delayed trees,
# so each reset pin gets delay cells for hold at its synchronizer, behind its
# port buffer, and no repair may take them out
foreach pin {rst_n axi_rst_n} {
  set port_net [[$block findBTerm $pin] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    error "tree: $pin has [llength $loads] loads, where its port buffer should be the only one"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set net_name [[[$port_buffer findITerm X] getNet] getName]
  $port_buffer setDoNotTouch 0
  for {set k 0} {$k < $reset_delay_cells} {incr k} {
    insert_buffer -buffer_cell $reset_delay_cell -net $net_name -buffer_name ${pin}_delay_$k -net_name ${pin}_delayed_$k
  }
  $port_buffer setDoNotTouch 1
  set cell $port_buffer
  set kept 0
  while {1} {
    set loads [[[$cell findITerm X] getNet] getITerms]
    set next {}
    foreach iterm $loads {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $reset_delay_cell} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {} || [llength $loads] != 2} {
      break
    }
    $next setDoNotTouch 1
    incr kept
    set cell $next
  }
  if {$kept != $reset_delay_cells} {
    error "tree: $kept delay cells found behind the port buffer of $pin"
  }
}
detailed_placement
set_timing_context 1
estimate_parasitics -placement
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_channel_groups
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_timing $report_dir/4_cts

# supplies of the cells added in this stage
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/4_cts.odb
