set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/pin_order.tcl

set def_file $build_dir/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {![file exists $def_file]} {
  puts "check floorplan: FAIL, no layout at $def_file"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "check $name: pass, $detail"
  } else {
    puts "check $name: FAIL, $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set logic_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set logic_area [expr {$logic_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_buffers
    }
  }
}

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result outline_aspect [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] \
  [format "core %.2f x %.2f um, aspect %.3f, wanted %.1f" $core_width $core_height $aspect $core_aspect]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core frozen_width frozen_height
  result outline_frozen [expr {abs($core_width - $frozen_width) < 1.0 && abs($core_height - $frozen_height) < 4.0}] \
    [format "core %.2f x %.2f um, frozen %.2f x %.2f" $core_width $core_height $frozen_width $frozen_height]
}

# before the clock tree, the growth that the outline allows for is still to come
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set growth [expr {$clock_buffers == 0 ? $tree_repair_growth * $logic_area : 0.0}]
set projected [expr {($cell_area + $growth + $macro_area) / $core_area}]
result utilization [expr {abs($projected - $core_utilization) <= 0.03}] \
  [format "%.1f%% now with spares (%.0f um2 of cells, %.0f of spares, %.0f of macros), %.1f%% projected, target %.0f%%" \
    [expr {100 * $utilization}] $cell_area $spare_area $macro_area [expr {100 * $projected}] [expr {100 * $core_utilization}]]
result spare_share [expr {$spare_area > 0.5 * $spare_share * $logic_area && $spare_area < 2.0 * $spare_share * $logic_area}] \
  [format "spares are %.2f%% of cell area, target about %.0f%%" [expr {100 * $spare_area / $logic_area}] [expr {100 * $spare_share}]]

# macros: count, orientation, keep-outs and channels
set expected 0
foreach {members side} $macro_columns {
  incr expected [llength $members]
}
result macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, the floorplan has $expected"

set edge_space [expr {round($macro_edge_space * $dbu) - 1}]
set bad_orient {}
set bad_edge {}
set bad_channel {}
set bad_gap {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R90 R270}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  if {[$box xMin] - [$core xMin] < $edge_space || [$core xMax] - [$box xMax] < $edge_space
      || [$box yMin] - [$core yMin] < $edge_space || [$core yMax] - [$box yMax] < $edge_space} {
    lappend bad_edge [$inst getName]
  }

  # the side that the signal pins face must open on a channel
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
      incr pins
    }
  }
  set facing [expr {$pins > 0 && $pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    if {$overlap_y > 0 && $overlap_x > -$edge_space} {
      if {$overlap_x > 0} {
        lappend bad_gap "[$inst getName] overlaps [$other getName]"
      } else {
        lappend bad_gap "[$inst getName] [format %.1f [um [expr {-$overlap_x}]]] um from [$other getName]"
      }
    }
    if {$overlap_x > 0 && $overlap_y <= 0 && -$overlap_y < $edge_space} {
      lappend bad_gap "[$inst getName] [format %.1f [um [expr {-$overlap_y}]]] um above or below [$other getName]"
    }
    set gap [expr {$facing eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$overlap_y > 0 && $gap >= 0 && $gap < round($macro_channel * $dbu) - 1} {
      lappend bad_channel "[$inst getName] faces $facing onto [$other getName] at [format %.1f [um $gap]] um"
    }
  }
}
result macro_orientation [expr {$bad_orient eq {}}] \
  [expr {$bad_orient eq {} ? "every macro turned R90 or R270" : [join $bad_orient {; }]}]
result macro_keepout [expr {$bad_edge eq {} && [lsort -unique $bad_gap] eq {}}] \
  [expr {$bad_edge eq {} && $bad_gap eq {} ? "every macro at least $macro_edge_space um from the core edge and from each other" \
    : [join [concat $bad_edge [lsort -unique $bad_gap]] {; }]}]
result macro_channels [expr {$bad_channel eq {}}] \
  [expr {$bad_channel eq {} ? "every pin side opens on a channel of $macro_channel um or more" : [join $bad_channel {; }]}]

set crowded 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
        && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr crowded
      break
    }
  }
}
result macro_halo [expr {$crowded == 0}] "$crowded cells within $macro_halo um of a macro"

# pin sides and order
proc ordered_pins {groups} {
  set block [ord::get_db_block]
  set pins {}
  foreach {group names} $groups {
    foreach base $names {
      set bits {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
          lappend bits [list -1 $bterm]
        } elseif {[string first "$base\[" $name] == 0} {
          lappend bits [list [string trim [string range $name [string length $base] end] {[]}] $bterm]
        }
      }
      foreach bit [lsort -integer -index 0 $bits] {
        lappend pins [lindex $bit 1]
      }
    }
  }
  return $pins
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set listed {}
foreach edge {south west} {
  set misplaced {}
  set out_of_order 0
  set previous -1
  set pins [ordered_pins $pin_order($edge)]
  foreach bterm $pins {
    lappend listed [$bterm getName]
    set box [$bterm getBBox]
    lassign [pin_centre $bterm] x y
    if {$edge eq "south"} {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
      set position $x
    } else {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      set position $y
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} || !$on_edge} {
      lappend misplaced [$bterm getName]
    }
    if {$position <= $previous} {
      incr out_of_order
    }
    set previous $position
  }
  result pins_$edge [expr {[llength $pins] > 0 && $misplaced eq {} && $out_of_order == 0}] \
    [format "%d pins, %d off the %s edge%s, %d out of order" [llength $pins] [llength $misplaced] $edge \
      [expr {$misplaced eq {} ? "" : " ([join [lrange $misplaced 0 4] {, }])"}] $out_of_order]
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed [$bterm getName]] < 0} {
    lappend unlisted [$bterm getName]
  }
}
result pins_listed [expr {$unlisted eq {}}] "[llength $unlisted] ports outside the pin order [lrange $unlisted 0 4]"

# scan chains
proc loads_through_buffers {net pin depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend found $iterm
    } elseif {$depth > 0 && [llength [$inst getITerms]] <= 4 && [[$inst getMaster] getType] eq "CORE"
              && [regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet] $pin [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc ports_through_buffers {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend ports {*}[ports_through_buffers [$output getNet] [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return $ports
}

proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [$inst findITerm $pin]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set chain_count 0
foreach {clock count} $scan_chains {
  incr chain_count $count
}
set stitched 0
set chain 0
foreach {clock count} $scan_chains {
  for {set k 0} {$k < $count} {incr k} {
    set problems {}
    set length 0
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out "scan_out\[$chain\]"
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      result scan_chain_$chain 0 "no scan_in\[$chain\] net"
      incr chain
      continue
    }
    set net [$scan_in getNet]
    set last {}
    set ended 0
    while {$length <= $scan_flops} {
      set loads [loads_through_buffers $net SCD 32]
      if {$loads eq {}} {
        if {[lsearch -exact [ports_through_buffers $net 32] $scan_out] >= 0} {
          set ended 1
        }
        break
      }
      if {[llength $loads] > 1} {
        lappend problems "branches into [llength $loads] scan inputs after [llength $length] flops"
        break
      }
      set inst [[lindex $loads 0] getInst]
      set port [source_port [$inst findITerm CLK]]
      if {$port ne $clock} {
        lappend problems "[$inst getName] clocked from '$port'"
      }
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName] has no Q net"
        break
      }
    }
    if {!$ended} {
      lappend problems "does not reach $scan_out"
    }
    if {$last ne {} && [$last findITerm D] ne "NULL" && [[$last findITerm D] getNet] ne "NULL"
        && [source_port [$last findITerm D]] in $synchronizer_inputs} {
      lappend problems "ends on [$last getName], a synchronizer's first stage"
    }
    incr stitched $length
    result scan_chain_$chain [expr {$problems eq {} && $length > 0}] \
      "$length flops on $clock[expr {$problems eq {} ? "" : ", [join [lrange [lsort -unique $problems] 0 3] {; }]"}]"
    incr chain
  }
}
result scan_coverage [expr {$stitched == $scan_flops && $scan_flops > 0}] \
  "$stitched of $scan_flops scan flops on the $chain_count chains"
set unswapped 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    incr unswapped
  }
}
result scan_swap [expr {$unswapped == 0}] "$unswapped flops without scan"

# layers
set wrong_signal {}
set wrong_supply {}
set allowed_signal {}
set allowed_supply {Metal1 Metal5 TopMetal1 TopMetal2}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $min_routing_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend allowed_signal [$layer getName]
  }
  if {[$layer getName] eq $max_routing_layer} {
    set inside 0
  }
}
result routing_settings [expr {$min_routing_layer eq "Metal1" && $max_routing_layer eq "Metal5"}] \
  "signals on $min_routing_layer to $max_routing_layer"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [lsearch -exact $allowed_supply [[$box getTechLayer] getName]] < 0} {
          lappend wrong_supply "[$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch -exact $allowed_signal [[$box getTechLayer] getName]] < 0} {
          lappend wrong_signal "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# routed signal wires, read from the DEF's nets section
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) +(\S+)} $line] {
      if {[lsearch -exact $allowed_signal $layer] < 0} {
        lappend wrong_signal "wire on $layer"
      }
    }
  }
}
close $def
set wrong_signal [lsort -unique $wrong_signal]
result signal_layers [expr {$wrong_signal eq {}}] \
  "[llength $wrong_signal] signal shapes outside $allowed_signal [lrange $wrong_signal 0 4]"
result supply_layers [expr {[lsort -unique $wrong_supply] eq {}}] \
  "supply straps outside $allowed_supply: [lrange [lsort -unique $wrong_supply] 0 4]"

if {$failures > 0} {
  puts "check floorplan: FAIL, $failures checks failed on $def_file"
  exit 1
}
puts "check floorplan: pass on $def_file"
