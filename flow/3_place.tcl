set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/2_floorplan.odb
set_timing_context

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

proc bterm_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc tie_net {cell_and_pin name} {
  lassign $cell_and_pin cell pin
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch 1
  return [list $inst $net]
}

# scan flops
# scan_replace crashes once the power grid is built, so the flops are swapped here by hand
set scan_enable [bterm_net $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] $name]
  if {$status eq "FIRM"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
puts "scan: $swapped flops swapped"

# global placement
global_placement -timing_driven -routability_driven -density $place_density
join_channel_groups
estimate_parasitics -placement

# spare clusters on a square grid
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set cluster_area 0.0
foreach {cell count} $spare_cluster {
  set master [$db findMaster $cell]
  set cluster_area [expr {$cluster_area + $count * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc inside {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

proc grid_sites {core pitch blocked} {
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
      set free 1
      foreach box $blocked {
        if {[inside $box $x $y]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

# the pitch starts where every point of a grid square lies within 0.95 of the
# reach of its centre (reach times 1.34), and narrows until the clusters take
# their share of the cell area
set share_clusters [expr {$spare_share * $logic_area * (1.0 + $tree_repair_growth) / $cluster_area}]
set pitch [expr {round($spare_reach * 1.34 * $dbu)}]
set sites [grid_sites $core $pitch $blocked]
while {[llength $sites] < $share_clusters && $pitch > 50 * $dbu} {
  set pitch [expr {$pitch - 5 * $dbu}]
  set sites [grid_sites $core $pitch $blocked]
}

set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list $box [lindex [$region getGroups] 0]]
  }
}

# cells that no grid site reaches get a cluster of their own, in bins of 20 um
set bin [expr {20 * $dbu}]
set reach [expr {$spare_reach * 0.95 * $dbu}]
# every point where the flow may still put a cell counts, the channels and the
# strips beside the macros too, since the tree and repair fill them later
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
for {set x [expr {[$core xMin] + $bin / 2}]} {$x < [$core xMax]} {incr x $bin} {
  for {set y [expr {[$core yMin] + $bin / 2}]} {$y < [$core yMax]} {incr y $bin} {
    set free 1
    foreach box $macro_boxes {
      if {[inside $box $x $y]} {
        set free 0
        break
      }
    }
    if {$free} {
      set occupied([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y]
    }
  }
}
foreach key [lsort [array names occupied]] {
  lassign $occupied($key) x y
  set covered 0
  foreach site $sites {
    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend sites [list $x $y]
  }
}

set spare_count 0
set spare_area 0.0
set spare_flops {}
set clock_net [bterm_net clk]
foreach site $sites {
  lassign $site x y
  set cluster spare_[incr cluster_index]
  lassign [tie_net $tie_low_cell ${cluster}_tie_low] tie_low low_net
  lassign [tie_net $tie_high_cell ${cluster}_tie_high] tie_high high_net
  set group NULL
  foreach entry $region_boxes {
    if {[inside [lindex $entry 0] $x $y]} {
      set group [lindex $entry 1]
    }
  }
  set members [list $tie_low $tie_high]
  foreach {cell count} $spare_cluster {
    set master [$db findMaster $cell]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${cluster}_[string map {sg13g2_ {}} $cell]_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock_net}
          RESET_B {$iterm connect $high_net}
          SCE {$iterm connect $scan_enable}
          SCD {}
          default {$iterm connect $low_net}
        }
      }
      # the tree builder stops on a flop that is dont_touch, so only logic spares get it
      if {[$master isSequential]} {
        lappend spare_flops $inst
      } else {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr spare_count
  }
}
puts [format "spares: %d clusters, %d cells, %.0f um2, pitch %.0f um" \
  [llength $sites] $spare_count $spare_area [expr {$pitch / double($dbu)}]]

# clock domain of each scan flop, traced back through clock gates and buffers to a port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

proc first_sync_stage {inst} {
  expr {[clock_port [$inst findITerm D]] in $::synchronizer_inputs}
}

set scan_masters [dict values $scan_flop_map]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  lappend domain_flops($port) $inst
}

# chains by location: each takes a band of rows, east along its lower half and back west along its upper half
set chain 0
foreach {port count} $scan_chains {
  set flops {}
  foreach inst $domain_flops($port) {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    set order [lmap entry $order {lindex $entry 0}]

    # no chain may end on a synchronizer's first stage
    set last [lindex $order end]
    if {[first_sync_stage $last]} {
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }

    set previous [bterm_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_chain${chain}_[incr link_index]"]
      }
      set previous [$q getNet]
    }

    # the scan output leaves its tie cell for the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[llength [$old getITerms]] == 1 && [$iterm isOutputSignal]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    puts [format "scan: chain %d on %s, %d flops, from %s to %s" $chain $port [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}

# port buffers
# every port that switches gets a buffer beside its pin, and no repair may
# remove or resize it, because the port budgets count with it in place
# (buffer_ports passes over an input whose loads include a synchronizer, so
# such a port gets its buffer by insert_buffer)
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set clocked 0
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      set clocked 1
    }
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
      set buffer [$iterm getInst]
    }
  }
  if {$clocked} {
    continue
  }
  if {$buffer eq "NULL" || [llength [$net getITerms]] > 1} {
    set name [$bterm getName]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name ${name}_port -net_name ${name}_buffered
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
    }
  }
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "ports: $port_buffers buffers beside the pins"

# buffer trees, scan_en's among them, timing repair on ideal clocks, and legal places
# spare flops keep their size through repair, and are freed again for the tree builder
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_timing -setup -setup_margin $place_setup_margin
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

# macro pins held constant get tie cells of their own, one to every few pins
# beside them, since one tie cell along a macro's edge left its pins slow edges
set tie_masters [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]
set tie_count 0
foreach net [$block getNets] {
  set driver NULL
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend pins [list $y $x $iterm [[$iterm getInst] getName]]
    }
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters || [llength $pins] == 0} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  set group_pins {}
  set pins [lsort -index 3 [lsort -real -index 0 $pins]]
  for {set first 0} {$first < [llength $pins]} {incr first $tie_pins_per_cell} {
    set members [lrange $pins $first [expr {$first + $tie_pins_per_cell - 1}]]
    lassign [lindex $members 0] y x
    set name tie_macro_[incr tie_count]
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block $name]
    [$tie findITerm $output] connect $tie_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $tie_net
    }
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    foreach entry $region_boxes {
      set box [lindex $entry 0]
      if {$x >= [$box xMin] - 5 * $dbu && $x <= [$box xMax] + 5 * $dbu && $y >= [$box yMin] && $y <= [$box yMax]} {
        [lindex $entry 1] addInst $tie
        break
      }
    }
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "ties: $tie_count tie cells beside macro pins"
join_channel_groups
detailed_placement
optimize_mirroring
check_placement -verbose

# timing and congestion
estimate_parasitics -placement
report_corner_timing $report_dir/3_place
set_route_settings
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt

# supplies of the cells added in this stage
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/3_place.odb
