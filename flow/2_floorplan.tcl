set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/pin_order.tcl
set_thread_count $threads

read_libraries
read_verilog $synth_netlist
link_design $design
set_timing_context

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# measured area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$master getName]
  if {[dict exists $scan_flop_map $name]} {
    set scan_master [$db findMaster [dict get $scan_flop_map $name]]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}

# macros by kind and bank
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind {}
  foreach {candidate kind_master pattern} $macro_kinds {
    if {$master eq $kind_master && [regexp -nocase $pattern $name]} {
      set kind $candidate
      break
    }
  }
  if {$kind eq {}} {
    error "macro $name ($master) matches no kind"
  }
  set bank [lindex [regexp -all -inline {[0-9]+} $name] end]
  lappend banks($kind) [list $bank $name]
}
foreach kind [array names banks] {
  set order [lsort -integer -index 0 $banks($kind)]
  set index 0
  foreach entry $order {
    set macro_of($kind:$index) [$block findInst [lindex $entry 1]]
    incr index
  }
}

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site [$lib findSite $site]
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# width of the macro row
set row_width $macro_edge_space
set previous_side {}
foreach {members side} $macro_columns {
  if {$previous_side eq "east" || ($previous_side ne {} && $side eq "west")} {
    set row_width [expr {$row_width + $macro_channel}]
  } elseif {$previous_side ne {}} {
    set row_width [expr {$row_width + $macro_pair_space}]
  }
  set row_width [expr {ceil($row_width / $site_width) * $site_width}]
  set column_width 0.0
  foreach member $members {
    set column_width [expr {max($column_width, [[$macro_of($member) getMaster] getHeight] / double($dbu))}]
  }
  set row_width [expr {$row_width + $column_width}]
  set previous_side $side
}
set row_width [expr {$row_width + $macro_edge_space}]

# outline at the target utilization, spares counted
set expected_cells [expr {($cell_area + $scan_growth) * (1.0 + $tree_repair_growth)}]
set spare_area [expr {$spare_share * $expected_cells}]
set core_area [expr {($expected_cells + $spare_area + $macro_area) / $core_utilization}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
} else {
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  # a small netlist would give a core narrower than the macro row: the row then sets the width
  if {$core_width < $row_width} {
    puts [format "outline: the area gives %.1f um, the macro row needs %.1f" $core_width $row_width]
    set core_width $row_width
  }
  set core_height [expr {$core_width / $core_aspect}]
}

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_space / $site_width) * $site_width}]
set margin_y [expr {ceil($core_space / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells %.0f um2 (%d flops, scan %+.0f), expected %.0f, spares %.0f, macros %.0f" \
  $cell_area $flop_count $scan_growth $expected_cells $spare_area $macro_area]
puts [format "outline: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# columns along the north edge
set x $core_x0
set previous_side {}
set column_index 0
foreach {members side} $macro_columns {
  if {$previous_side eq {}} {
    set x [expr {$x + $macro_edge_space}]
  } elseif {$previous_side eq "east" || $side eq "west"} {
    set x [expr {$x + $macro_channel}]
  } else {
    set x [expr {$x + $macro_pair_space}]
  }
  set x [expr {ceil($x / $site_width) * $site_width}]

  set column_width 0.0
  foreach member $members {
    set master [$macro_of($member) getMaster]
    set column_width [expr {max($column_width, [$master getHeight] / double($dbu))}]
  }

  set y [expr {$core_y1 - $macro_edge_space}]
  foreach member $members {
    set inst $macro_of($member)
    set master [$inst getMaster]
    set length [expr {[$master getWidth] / double($dbu)}]
    set width [expr {[$master getHeight] / double($dbu)}]
    set y [expr {floor(($y - $length - $core_y0) / $row_height) * $row_height + $core_y0}]
    # the pins lie along the master's south edge: R90 turns them east, R270 west
    set orient [expr {$side eq "east" ? "R90" : "R270"}]
    set left [expr {$side eq "east" ? $x + $column_width - $width : $x}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set column_of([$inst getName]) $column_index
    set y [expr {$y - $macro_stack_space}]
  }

  lappend column_boxes [list $x [expr {$y + $macro_stack_space}] [expr {$x + $column_width}] [expr {$core_y1 - $macro_edge_space}] $side $members]
  set x [expr {$x + $column_width}]
  set previous_side $side
  incr column_index
}
if {$x + $macro_edge_space > $core_x1} {
  error [format "macro columns need %.1f um of core width, the core has %.1f" [expr {$x + $macro_edge_space - $core_x0}] [expr {$core_x1 - $core_x0}]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels: regions for each macro's own registers, blockages elsewhere along the row
proc wrapper_prefix {name} {
  regsub {[./][^./]*$} $name {} prefix
  return $prefix
}

set channel_index 0
for {set i 0} {$i < [llength $column_boxes] - 1} {incr i} {
  lassign [lindex $column_boxes $i] west_x0 west_y0 west_x1 west_y1 west_side west_members
  lassign [lindex $column_boxes [expr {$i + 1}]] east_x0 east_y0 east_x1 east_y1 east_side east_members
  set gap_y0 [expr {min($west_y0, $east_y0)}]
  set box [list [expr {round(($west_x1 + $macro_halo) * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
    [expr {round(($east_x0 - $macro_halo) * $dbu)}] [expr {round($core_y1 * $dbu)}]]

  if {$west_side ne "east" && $east_side ne "west"} {
    odb::dbBlockage_create $block {*}$box
    continue
  }

  set region [odb::dbRegion_create $block channel_$channel_index]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region channel_$channel_index]

  set macros {}
  if {$west_side eq "east"} {
    foreach member $west_members {
      lappend macros $macro_of($member)
    }
  }
  if {$east_side eq "west"} {
    foreach member $east_members {
      lappend macros $macro_of($member)
    }
  }

  set members 0
  foreach macro $macros {
    set prefix [wrapper_prefix [$macro getName]]
    foreach inst [$block getInsts] {
      if {$inst ne $macro && [string first "$prefix." [$inst getName]] == 0 && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr members
      }
    }
  }

  # synthesis renames the wrappers' gates, so the cells that serve only this
  # channel (the capture registers' enable muxes, the address and data
  # registers and their drivers) are found by their loads, a few levels back
  for {set level 0} {$level < $channel_depth} {incr level} {
    set inside $macros
    foreach inst [$group getInsts] {
      lappend inside $inst
    }
    foreach inst $inside {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver NULL
        set local 1
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          } elseif {[lsearch -exact $inside [$other getInst]] < 0} {
            set local 0
            break
          }
        }
        if {$local && $driver ne "NULL" && ![[$driver getMaster] isBlock] && [$driver getGroup] eq "NULL"
            && [llength [$net getBTerms]] == 0} {
          $group addInst $driver
          incr members
        }
      }
    }
  }
  puts "channel_$channel_index: [llength $macros] macros, $members cells"
  incr channel_index
}

# capture registers beside their read data pins
# the read path leaves under half a nanosecond after the macro's clock-to-output,
# so each capture register is fixed in the row of its pin, next to the macro
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  lappend rows_at([[$row getBBox] yMin]) $row
}

proc capture_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[capture_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set captured 0
foreach {members side} $macro_columns {
  foreach member $members {
    set macro $macro_of($member)
    set bbox [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      foreach flop [lsort -unique [capture_registers [$iterm getNet] $channel_depth]] {
        if {[$flop getPlacementStatus] eq "FIRM"} {
          continue
        }
        set master [$flop getMaster]
        if {[dict exists $scan_flop_map [$master getName]]} {
          set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
        }
        set slot [expr {[$master getWidth] + 2 * $site_pitch}]
        set pin_row_y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_pitch * $row_pitch}]
        set placed 0
        for {set column 0} {$column < 4 && !$placed} {incr column} {
          if {$side eq "east"} {
            set slot_x [expr {[$bbox xMax] + round($macro_halo * $dbu) + $column * $slot}]
            set slot_x [expr {$slot_x + ($site_pitch - ($slot_x - [$core xMin]) % $site_pitch) % $site_pitch}]
          } else {
            set slot_x [expr {[$bbox xMin] - round($macro_halo * $dbu) - ($column + 1) * $slot}]
            set slot_x [expr {$slot_x - ($slot_x - [$core xMin]) % $site_pitch}]
          }
          foreach step {0 1 -1 2 -2 3 -3} {
            set row_y [expr {$pin_row_y + $step * $row_pitch}]
            if {$row_y < [$bbox yMin] || $row_y + $row_pitch > [$bbox yMax]
                || ![info exists rows_at($row_y)] || [info exists taken($row_y,$column,[$macro getName])]} {
              continue
            }
            set row {}
            foreach candidate $rows_at($row_y) {
              if {$slot_x >= [[$candidate getBBox] xMin] && $slot_x + [$master getWidth] <= [[$candidate getBBox] xMax]} {
                set row $candidate
              }
            }
            if {$row eq {}} {
              continue
            }
            set taken($row_y,$column,[$macro getName]) 1
            $flop setOrient [$row getOrient]
            $flop setLocation $slot_x [[$row getBBox] yMin]
            $flop setPlacementStatus FIRM
            incr captured
            set placed 1
            break
          }
        }
      }
    }
  }
}
puts "channels: $captured capture registers fixed beside their pins"

# the gaps between stacked macros hold no cells, since their wires could only leave sideways
foreach column $column_boxes {
  lassign $column column_x0 column_y0 column_x1
  odb::dbBlockage_create $block [expr {round(($column_x0 - $macro_halo) * $dbu)}] [expr {round(($column_y0 - $macro_halo) * $dbu)}] \
    [expr {round(($column_x1 + $macro_halo) * $dbu)}] [$core yMax]
}

# margins above the columns and west of the first
set top [expr {round(($core_y1 - $macro_edge_space + $macro_halo) * $dbu)}]
odb::dbBlockage_create $block [$core xMin] $top [expr {round(($x + $macro_edge_space) * $dbu)}] [$core yMax]
lassign [lindex $column_boxes 0] first_x0 first_y0
odb::dbBlockage_create $block [$core xMin] [expr {round($first_y0 * $dbu)}] \
  [expr {round(($first_x0 - $macro_halo) * $dbu)}] [$core yMax]

# pins
proc expand_pins {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach base $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[string first "$base\[" $name] == 0} {
        lappend bits [list [string trim [string range $name [string length $base] end] {[]}] $name]
      }
    }
    if {$bits eq {}} {
      error "pin order names $base, which is no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

set placed_pins {}
foreach edge {south west} {
  set slots {}
  foreach {group names} $pin_order($edge) {
    if {$slots ne {}} {
      lappend slots {*}[lrepeat $pin_group_gap {}]
    }
    lappend slots {*}[expand_pins $names]
  }
  if {$edge eq "south"} {
    lassign $pin_span(south) from to
    set start [expr {$core_x0 + $from * $core_width}]
    set end [expr {$core_x0 + $to * $core_width}]
  } else {
    set start [expr {$core_y0 + $macro_edge_space}]
    set end [expr {$first_y0 - $macro_edge_space}]
  }
  set pitch [expr {($end - $start) / ([llength $slots] - 1)}]
  puts [format "pins: %s edge, %d slots at %.2f um" $edge [llength $slots] $pitch]
  set position $start
  foreach pin $slots {
    if {$pin ne {}} {
      if {$edge eq "south"} {
        place_pin -pin_name $pin -layer $pin_layer(south) -location [list $position 0] -force_to_die_boundary
      } else {
        place_pin -pin_name $pin -layer $pin_layer(west) -location [list 0 $position] -force_to_die_boundary
      }
      lappend placed_pins $pin
    }
    set position [expr {$position + $pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the turned macros' supply pins run east to west on Metal4, so each gets a Metal5 strap on top of it
set macro_grid 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set grid macro_$macro_grid
  set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\.} $name]
  define_pdn_grid -name $grid -macro -instances [list "^$pattern\$"] -grid_over_boundary -halo 0
  set bbox [$inst getBBox]
  set transform [$inst getTransform]
  foreach pin $macro_supply_pins {
    set iterm [$inst findITerm $pin]
    set net [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [$shape getBox]
        $transform apply $rect
        set width [expr {([$rect yMax] - [$rect yMin]) / double($dbu)}]
        set offset [expr {(([$rect yMin] + [$rect yMax]) / 2.0 - [$bbox yMin]) / $dbu}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $width -offset $offset \
          -pitch [expr {([$bbox yMax] - [$bbox yMin]) / double($dbu)}] -number_of_straps 1 -nets $net
      }
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  incr macro_grid
}

pdngen

write_db $build_dir/2_floorplan.odb
