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

# the nets that A1 connects to keep their names and drivers
foreach name $a1_kept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "place: the netlist has no net $name, which A1 connects to"
  }
  $net setDoNotTouch 1
}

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

# spare clusters
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set region_boxes {}
set region_bounds {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list $box [lindex [$region getGroups] 0]]
    lappend region_bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_at {x y} {
  for {set k 0} {$k < [llength $::region_bounds]} {incr k} {
    lassign [lindex $::region_bounds $k] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $k
    }
  }
  return -1
}

# cluster count from the share
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set cluster_area 0.0
foreach {cell count} [list {*}$spare_cluster [lindex $tie_low_cell 0] 1 [lindex $tie_high_cell 0] 1] {
  set master [$db findMaster $cell]
  set cluster_area [expr {$cluster_area + $count * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set share_clusters [expr {round($spare_share * $logic_area * (1.0 + $tree_repair_growth) / $cluster_area)}]

# free points on a 10 um grid
# a bin counts as reached when its centre lies within the reach less the
# margin, which takes up the bin's half diagonal and the legaliser's spread
set bin [expr {10 * $dbu}]
set reach [expr {($spare_reach - $spare_margin) * $dbu}]
set bucket [expr {int(ceil($reach))}]
set free_points {}
for {set x [expr {$core_x0 + $bin / 2}]} {$x < $core_x1} {incr x $bin} {
  set spans {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      lappend spans $y0 $y1
    }
  }
  for {set y [expr {$core_y0 + $bin / 2}]} {$y < $core_y1} {incr y $bin} {
    set free 1
    foreach {y0 y1} $spans {
      if {$y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend free_points $x $y
      set region_of([expr {$x / $bin}],[expr {$y / $bin}]) [region_at $x $y]
    }
  }
}

# room for a cluster
# a cluster goes only where the bins 20 um round it are free and of its own
# region, because the legaliser pushed a cluster set against a blockage edge
# about 40 um aside
set room 2
foreach {x y} $free_points {
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set roomy 1
  for {set dx -$room} {$dx <= $room && $roomy} {incr dx} {
    for {set dy -$room} {$dy <= $room} {incr dy} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists region_of($key)] || $region_of($key) != $region_of($column,$row)} {
        set roomy 0
        break
      }
    }
  }
  if {$roomy} {
    set room_at($column,$row) 1
  }
}

proc neighbours {x y span} {
  set column [expr {$x / $::bucket}]
  set row [expr {$y / $::bucket}]
  set keys {}
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      lappend keys [expr {$column + $dx}],[expr {$row + $dy}]
    }
  }
  return $keys
}

# lattice points without room move to the nearest point with room in their
# own cell, which puts them into the channels and strips beside the macros
proc lattice {columns rows} {
  global core_x0 core_y0 core_x1 core_y1 bin room_at
  set pitch_x [expr {double($core_x1 - $core_x0) / $columns}]
  set pitch_y [expr {double($core_y1 - $core_y0) / $rows}]
  set spacing [expr {min($pitch_x, $pitch_y) / 2}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + round(($column + 0.5) * $pitch_x)}]
      set y [expr {$core_y0 + round(($row + 0.5) * $pitch_y)}]
      if {[info exists room_at([expr {$x / $bin}],[expr {$y / $bin}])]} {
        lappend sites [list $x $y]
        continue
      }
      set first_x [expr {int(ceil(($x - $pitch_x / 2 - $core_x0 - $bin / 2) / $bin))}]
      set last_x [expr {int(floor(($x + $pitch_x / 2 - $core_x0 - $bin / 2) / $bin))}]
      set first_y [expr {int(ceil(($y - $pitch_y / 2 - $core_y0 - $bin / 2) / $bin))}]
      set last_y [expr {int(floor(($y + $pitch_y / 2 - $core_y0 - $bin / 2) / $bin))}]
      set nearest {}
      set nearest_distance Inf
      for {set i $first_x} {$i <= $last_x} {incr i} {
        set bin_x [expr {$core_x0 + $bin / 2 + $i * $bin}]
        for {set j $first_y} {$j <= $last_y} {incr j} {
          set bin_y [expr {$core_y0 + $bin / 2 + $j * $bin}]
          if {[info exists room_at([expr {$bin_x / $bin}],[expr {$bin_y / $bin}])]} {
            set distance [expr {hypot($bin_x - $x, $bin_y - $y)}]
            if {$distance < $nearest_distance} {
              set nearest [list $bin_x $bin_y]
              set nearest_distance $distance
            }
          }
        }
      }
      if {$nearest eq {}} {
        continue
      }
      # two moved points may meet at the edge of their cells, and then one is enough
      set crowded 0
      foreach site $sites {
        if {hypot([lindex $site 0] - [lindex $nearest 0], [lindex $site 1] - [lindex $nearest 1]) < $spacing} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend sites $nearest
      }
    }
  }
  return $sites
}

proc nearest_distances {sites} {
  foreach site $sites {
    lassign $site x y
    lappend near([expr {$x / $::bucket}],[expr {$y / $::bucket}]) $x $y
  }
  set distances {}
  foreach {x y} $::free_points {
    set nearest Inf
    foreach key [neighbours $x $y 1] {
      if {[info exists near($key)]} {
        foreach {site_x site_y} $near($key) {
          set nearest [expr {min($nearest, hypot($site_x - $x, $site_y - $y))}]
        }
      }
    }
    lappend distances $nearest
  }
  return $distances
}

proc reached {x y} {
  upvar 1 open open open_at open_at
  set found {}
  foreach key [neighbours $x $y 1] {
    if {![info exists open_at($key)]} {
      continue
    }
    foreach index $open_at($key) {
      if {[info exists open($index)]} {
        lassign $open($index) open_x open_y
        if {hypot($open_x - $x, $open_y - $y) <= $::reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# greedy cover of the free points out of reach
proc cover {sites} {
  set index 0
  foreach {x y} $::free_points distance [nearest_distances $sites] {
    if {$distance > $::reach} {
      set open($index) [list $x $y]
      lappend open_at([expr {$x / $::bucket}],[expr {$y / $::bucket}]) $index
      incr index
    }
  }
  set candidates {}
  foreach {x y} $::free_points {
    if {![info exists ::room_at([expr {$x / $::bin}],[expr {$y / $::bin}])]} {
      continue
    }
    foreach key [neighbours $x $y 1] {
      if {[info exists open_at($key)]} {
        lappend candidates_at([expr {$x / $::bucket}],[expr {$y / $::bucket}]) [llength $candidates]
        lappend candidates [list $x $y]
        break
      }
    }
  }
  set gain {}
  foreach candidate $candidates {
    lappend gain [llength [reached {*}$candidate]]
  }
  set added {}
  while {[array size open] > 0} {
    set best 0
    for {set k 1} {$k < [llength $gain]} {incr k} {
      if {[lindex $gain $k] > [lindex $gain $best]} {
        set best $k
      }
    }
    if {[llength $gain] == 0 || [lindex $gain $best] == 0} {
      error "spares: [array size open] free points lie out of reach of every place with room for a cluster"
    }
    lassign [lindex $candidates $best] x y
    lappend added [list $x $y]
    foreach index [reached $x $y] {
      unset open($index)
    }
    foreach key [neighbours $x $y 2] {
      if {[info exists candidates_at($key)]} {
        foreach k $candidates_at($key) {
          lset gain $k [llength [reached {*}[lindex $candidates $k]]]
        }
      }
    }
  }
  return $added
}

# lattice and cover
# each lattice cell lies within the reach of its centre and within 1.25 of
# square; the lattice whose count with its cover comes nearest the share from
# below is taken, the tightest on a tie, because the floorplan keeps room for
# the share alone, and one over the share only when none fits
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set cover_count 0
set tried {}
set chosen {}
for {set round 0} {$round < 4} {incr round} {
  set best {}
  for {set columns 1} {$columns <= $width / (50 * $dbu)} {incr columns} {
    set pitch_x [expr {double($width) / $columns}]
    set rows_low [expr {max(1, int(ceil($height / (1.25 * $pitch_x))))}]
    set rows_high [expr {max(1, int(floor($height / (0.8 * $pitch_x))))}]
    if {$columns * $rows_low > 3 * $share_clusters} {
      break
    }
    for {set rows $rows_low} {$rows <= $rows_high} {incr rows} {
      set diagonal [expr {hypot($pitch_x, double($height) / $rows)}]
      if {$diagonal > 2 * $reach} {
        continue
      }
      set total [expr {[llength [lattice $columns $rows]] + $cover_count}]
      set miss [expr {$total <= $share_clusters ? $share_clusters - $total : $total}]
      if {$best eq {} || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $diagonal < [lindex $best 1])} {
        set best [list $miss $diagonal $columns $rows]
      }
    }
  }
  set layout [lrange $best 2 3]
  if {[dict exists $tried $layout]} {
    break
  }
  set grid [lattice {*}$layout]
  set added [cover $grid]
  set cover_count [llength $added]
  set total [expr {[llength $grid] + $cover_count}]
  dict set tried $layout [list [expr {$total <= $share_clusters ? $share_clusters - $total : $total}] $grid $added]
}
# the rounds can swing between two lattices, and the one nearer the share is kept
set miss Inf
dict for {layout result} $tried {
  if {[lindex $result 0] < $miss} {
    lassign $result miss grid added
    set chosen $layout
  }
}
set sites [concat $grid $added]
set pitch_x [expr {$width / double([lindex $chosen 0] * $dbu)}]
set pitch_y [expr {$height / double([lindex $chosen 1] * $dbu)}]
set farthest [tcl::mathfunc::max {*}[nearest_distances $sites]]

set spare_count 0
set spare_area 0.0
set spare_flops {}
set clock_net [bterm_net clk]
foreach site $sites {
  lassign $site x y
  set cluster spare_[incr cluster_index]
  lassign [tie_net $tie_low_cell ${cluster}_tie_low] tie_low low_net
  lassign [tie_net $tie_high_cell ${cluster}_tie_high] tie_high high_net
  set region [region_at $x $y]
  set group [expr {$region < 0 ? "NULL" : [lindex $region_boxes $region 1]}]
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
puts [format "spares: %d clusters for a share of %d, %d on a %.0f x %.0f um lattice and %d to reach the rest, %d cells, %.0f um2, farthest free point %.1f um" \
  [llength $sites] $share_clusters [llength $grid] $pitch_x $pitch_y [llength $added] \
  $spare_count $spare_area [expr {$farthest / double($dbu)}]]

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
repair_setup $place_setup_margin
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

# the spares stay where the lattice put them, since later legalization moved
# clusters up to 190 um along the channels
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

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
