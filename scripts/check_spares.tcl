set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set db_file $build_dir/4_cts.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
set report_dir $build_dir/reports
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir
set report_file $report_dir/[file rootname [file tail $db_file]].spares.rpt
set report [open $report_file w]
set failed {}

proc say {line} {
  puts $line
  puts $::report $line
}

proc result {name ok detail} {
  if {$ok} {
    say "check $name: pass, $detail"
  } else {
    say "check $name: FAIL, $detail"
    lappend ::failed "$name: $detail"
  }
}

proc finish {} {
  close $::report
  if {$::failed ne {}} {
    puts "failed:"
    foreach line $::failed {
      puts "  $line"
    }
    puts "check spares: FAIL, [llength $::failed] checks failed on $::db_file, see $::report_file"
    exit 1
  }
  puts "check spares: pass on $::db_file, see $::report_file"
  exit 0
}

if {![file exists $db_file]} {
  result database 0 "no database at $db_file"
  finish
}
read_db $db_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cells by role
# fillers, decaps and antenna diodes hold no logic, and tie cells only give
# constants, which a change takes from its cluster's own ties
set tie_masters [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]
set left_out_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells {}
set unplaced {}
set spare_flops {}
set spare_logic {}
set spare_area 0.0
set logic_area 0.0
array set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
    set spare_area [expr {$spare_area + $area}]
    if {[$master getName] in $tie_masters} {
      continue
    }
    lappend members($cluster) $inst
    if {![$inst isPlaced]} {
      lappend unplaced $name
    }
    if {[$master isSequential]} {
      lappend spare_flops $inst
    } else {
      lappend spare_logic $inst
    }
    continue
  }
  if {[$master isFiller] || $type in $left_out_types} {
    incr left_out($type)
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[$master getName] in $tie_masters} {
    incr left_out(tie)
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  lappend cells $inst
}
set clusters [lsort -integer [array names members]]
result spare_clusters [expr {[llength $clusters] > 0}] \
  "[llength $clusters] clusters of spare cells named spare_N_*"
if {$clusters eq {}} {
  finish
}

# reach
# clusters go into square buckets one reach plus the widest cluster wide, so
# every spare within reach of a cell lies in the 3 x 3 buckets around it
set reach [expr {round($spare_reach * $dbu)}]
set widest 0
foreach cluster $clusters {
  set points {}
  set sum_x 0
  set sum_y 0
  foreach inst $members($cluster) {
    lassign [centre $inst] x y
    lappend points $x $y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members($cluster)]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set radius 0
  foreach {x y} $points {
    set radius [expr {max($radius, hypot($x - $centre_x, $y - $centre_y))}]
  }
  set spots($cluster) [list $centre_x $centre_y $radius $points]
  set widest [expr {max($widest, $radius)}]
}
set bucket [expr {$reach + int(ceil($widest)) + 1}]
foreach cluster $clusters {
  lassign $spots($cluster) x y
  lappend buckets([expr {$x / $bucket}],[expr {$y / $bucket}]) $cluster
}

proc nearest_in {x y candidates} {
  upvar #0 spots spots
  set bound Inf
  set close {}
  foreach cluster $candidates {
    lassign $spots($cluster) centre_x centre_y radius
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    lappend close [list $cluster [expr {$distance - $radius}]]
    set bound [expr {min($bound, $distance + $radius)}]
  }
  set best Inf
  set best_spot {}
  foreach entry $close {
    lassign $entry cluster low
    if {$low > $bound} {
      continue
    }
    foreach {spare_x spare_y} [lindex $spots($cluster) 3] {
      set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
      if {$distance < $best} {
        set best $distance
        set best_spot [list $cluster $spare_x $spare_y]
      }
    }
  }
  list $best {*}$best_spot
}

proc nearest {x y} {
  upvar #0 buckets buckets bucket bucket
  set column [expr {$x / $bucket}]
  set row [expr {$y / $bucket}]
  set candidates {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[info exists buckets($key)]} {
        lappend candidates {*}$buckets($key)
      }
    }
  }
  nearest_in $x $y $candidates
}

set bands {50 100 150 200}
array set band_count {}
set far {}
set worst 0.0
set worst_entry {}
foreach inst $cells {
  lassign [centre $inst] x y
  lassign [nearest $x $y] distance cluster spare_x spare_y
  if {$distance > $reach} {
    lassign [nearest_in $x $y $clusters] distance cluster spare_x spare_y
    lappend far [list [um $distance] [$inst getName] [um $x] [um $y] $cluster]
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_entry [list [$inst getName] $x $y $cluster $spare_x $spare_y]
  }
  set band over
  foreach limit $bands {
    if {$distance <= $limit * $dbu} {
      set band $limit
      break
    }
  }
  incr band_count($band)
}
set far [lsort -real -decreasing -index 0 $far]
if {$cells eq {}} {
  result spare_reach 0 "no placed cell to measure"
  finish
}
lassign $worst_entry worst_name worst_x worst_y worst_cluster spare_x spare_y
set detail [format "%d cells checked, the farthest %.1f um from spare_%s (%s at %.1f, %.1f um), %.1f um along the axes, limit %.0f um between centres" \
  [llength $cells] [um $worst] $worst_cluster $worst_name [um $worst_x] [um $worst_y] \
  [um [expr {abs($worst_x - $spare_x) + abs($worst_y - $spare_y)}]] $spare_reach]
if {$far ne {}} {
  set detail "[llength $far] cells beyond reach, such as [join [lmap entry [lrange $far 0 2] {format {%s %.1f um away at (%.1f, %.1f)} [lindex $entry 1] [lindex $entry 0] [lindex $entry 2] [lindex $entry 3]}] {; }]; $detail"
}
if {$unplaced ne {}} {
  set detail "[llength $unplaced] cells unplaced, such as [lrange $unplaced 0 2]; $detail"
}
result spare_reach [expr {$far eq {} && $unplaced eq {}}] $detail

# share of cell area
set share [expr {$spare_area / $logic_area}]
result spare_share [expr {$share > 0.5 * $spare_share && $share < 2.0 * $spare_share}] \
  [format "spares with their ties are %.2f%% of the other cells' %.0f um2, target about %.0f%%, accepted %.0f%% to %.0f%%" \
    [expr {100 * $share}] $logic_area [expr {100 * $spare_share}] [expr {50 * $spare_share}] [expr {200 * $spare_share}]]

# mix
set wrong_mix {}
foreach cluster $clusters {
  array unset held
  foreach inst $members($cluster) {
    incr held([[$inst getMaster] getName])
  }
  set differences {}
  foreach {cell count} $spare_cluster {
    set found [expr {[info exists held($cell)] ? $held($cell) : 0}]
    if {$found != $count} {
      lappend differences "$found $cell of $count"
    }
    unset -nocomplain held($cell)
  }
  foreach cell [array names held] {
    lappend differences "$held($cell) $cell not in the mix"
  }
  if {$differences ne {}} {
    lappend wrong_mix "spare_$cluster: [join $differences {, }]"
  }
}
set mix_size 0
foreach {cell count} $spare_cluster {
  incr mix_size $count
}
result spare_mix [expr {$wrong_mix eq {}}] \
  [expr {$wrong_mix eq {} ? "every cluster holds the $mix_size cells of the mix" : [join [lrange $wrong_mix 0 4] {; }]}]

# connections
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# repair may put buffers, delay cells or inverter pairs into a chain link
proc is_buffer {inst} {
  regexp {_(buf|dlygate|inv)[_0-9]} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# source of a net, through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "[[$driver getMTerm] getName] of [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "nothing"
}

# scan loads of a net, through buffers
proc scan_loads_of {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found "SCD of [$inst getName]"
    } elseif {$depth < 32 && [is_buffer $inst]} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads_of [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# clock port behind a net, through the tree
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set next NULL
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if {$next ne "NULL"} {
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

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::tie_masters}
}

set untied {}
foreach inst $spare_logic {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# spare flops keep their clock, scan enable and scan data, and tie the rest
set clock_ports [dict keys $scan_chains]
set off_leaf {}
set off_chain {}
set roots {}
foreach inst $spare_flops {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    switch $pin {
      CLK {
        set root [expr {$net eq "NULL" ? {} : [clock_root $net]}]
        dict incr roots [expr {$root eq {} ? "none" : $root}]
        if {$root ni $clock_ports} {
          lappend off_leaf "$name/CLK reaches no clock port"
        } elseif {[llength [$net getBTerms]] > 0} {
          lappend off_leaf "$name/CLK is on the $root port net, not a leaf of its tree"
        }
      }
      SCE {
        set source [expr {$net eq "NULL" ? "nothing" : [source_of $net]}]
        if {$source ne "port $scan_enable_port"} {
          lappend off_chain "$name/SCE from $source"
        }
      }
      SCD {
        set source [expr {$net eq "NULL" ? "nothing" : [source_of $net]}]
        if {![regexp {^(port scan_in|Q of )} $source]} {
          lappend off_chain "$name/SCD from $source"
        }
      }
      default {
        if {![tied $iterm]} {
          lappend untied "$name/$pin"
        }
      }
    }
  }
  set output [$inst findITerm Q]
  set loads [expr {[$output getNet] eq "NULL" ? {} : [scan_loads_of [$output getNet]]}]
  if {[llength $loads] != 1 || ![regexp {^(port scan_out|SCD of )} [lindex $loads 0]]} {
    lappend off_chain "$name/Q reaches [expr {$loads eq {} ? "nothing" : [join $loads {, }]}]"
  }
}
result spare_flop_clock [expr {$off_leaf eq {}}] \
  [expr {$off_leaf eq {} ? "[llength $spare_flops] spare flops on tree leaves ([join [lmap {root count} $roots {string cat "$count of $root"}] {, }])" \
    : "[llength $off_leaf] of [llength $spare_flops]: [join [lrange $off_leaf 0 4] {; }]"}]
result spare_flop_chain [expr {$off_chain eq {}}] \
  [expr {$off_chain eq {} ? "[llength $spare_flops] spare flops, each between two links of a chain with scan enable from $scan_enable_port" \
    : "[llength $off_chain] problems: [join [lrange $off_chain 0 4] {; }]"}]
result spare_inputs_tied [expr {$untied eq {}}] \
  [expr {$untied eq {} ? "every input of [llength $spare_logic] logic spares and the data and reset of the spare flops tied" \
    : "[llength $untied] inputs untied: [join [lrange $untied 0 4] {; }]"}]

# summary
say ""
say "Spare cells by kind"
say [format "%-18s %7s %10s" cell count "area um2"]
set by_master {}
foreach cluster $clusters {
  foreach inst $members($cluster) {
    dict incr by_master [[$inst getMaster] getName]
  }
}
foreach cell [lsort [dict keys $by_master]] {
  set master [[ord::get_db] findMaster $cell]
  say [format "%-18s %7d %10.0f" $cell [dict get $by_master $cell] \
    [expr {[dict get $by_master $cell] * [um [$master getWidth]] * [um [$master getHeight]]}]]
}
say [format "%-18s %7s %10.0f" "all, with ties" "" $spare_area]
say ""
say "Cells by distance to the nearest spare cell, between centres"
say [format "%-12s %7s" "up to um" cells]
foreach band [concat $bands over] {
  say [format "%-12s %7d" [expr {$band eq "over" ? "beyond $spare_reach" : $band}] \
    [expr {[info exists band_count($band)] ? $band_count($band) : 0}]]
}
say ""
say "Left out of the reach rule: fillers and decaps (CORE_SPACER), antenna diodes, well taps and end caps"
say "hold no logic, and tie cells give constants only."
foreach kind [lsort [array names left_out]] {
  say [format "%-18s %7d" $kind $left_out($kind)]
}
if {$far ne {}} {
  say ""
  say "Cells beyond reach, farthest first"
  foreach entry [lrange $far 0 49] {
    say [format "%8.1f um  %s at (%.1f, %.1f), nearest spare_%s" {*}$entry]
  }
}
finish
