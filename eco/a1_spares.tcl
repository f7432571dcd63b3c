set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/settings.tcl
set_thread_count $threads

read_libraries
read_db $::env(ECO_IN)
set_timing_context 1
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_gates {}
set eco_rewired {}
set eco_nets {}
set eco_ends {}

# placement at the start, to prove that the change moves nothing
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# routes of the changed nets are redone at the end of the session
global_route -start_incremental

# the database keeps the netlist's escaped brackets in names
proc kept_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco: the A0 layout has no net $name, which A1 connects to"
  }
  return $net
}

# a register by its RTL name, which the netlist extends with a cell suffix
# synthesis names a register that drives a module output straight after that
# output, so a register missing by its RTL name is looked up in the
# synthesis register record (RTL name, fate, instance)
proc recorded_instance {name} {
  if {![info exists ::env(REGISTER_RECORD)]} {
    return {}
  }
  set file [open $::env(REGISTER_RECORD) r]
  set instance {}
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq $name && [lindex $fields 1] eq "kept"} {
      set instance [lindex $fields 2]
    }
  }
  close $file
  return $instance
}

proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set full [string map {\\ {}} [$inst getName]]
    if {$full eq $name || [string equal -length [expr {[string length $name] + 1}] $full "$name\$"]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    set instance [recorded_instance $name]
    foreach inst [$::block getInsts] {
      if {$instance ne {} && [string map {\\ {}} [$inst getName]] eq $instance} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name in the A0 layout"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc point_of {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set object [$object getInst]
  }
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# the middle of the pins and cells that a new gate will join; a net counts
# by its pin nearest to them, where the new wire can branch off
proc centre_of {objects} {
  set fixed {}
  set nets {}
  foreach object $objects {
    if {[string match *dbNet* $object]} {
      lappend nets $object
    } else {
      lappend fixed [point_of $object]
    }
  }
  set points $fixed
  foreach net $nets {
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {$fixed eq {}} {
      set pins [list [driver_of $net]]
    }
    set best {}
    foreach pin $pins {
      if {$pin eq "NULL"} {
        continue
      }
      set point [point_of $pin]
      set total 0
      foreach other $fixed {
        set total [expr {$total + [distance $point $other]}]
      }
      if {$best eq {} || $total < $best_total} {
        set best $point
        set best_total $total
      }
    }
    lappend points $best
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# the final stage renames a tie net that shares its cell's name
proc tied {net} {
  expr {$net ne "NULL" && [regexp {^spare_[0-9]+_tie_(low|high)(_net)?$} [$net getName]]}
}

# a spare is free while every input sits on its cluster's ties and its
# output drives nothing; a spare flop's output is its link in the scan chain
proc free_spare {inst} {
  if {[lsearch -exact $::eco_gates $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} && ![tied $net]} {
      return 0
    }
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc take_spare {master objects} {
  take_spare_at $master [centre_of $objects]
}

# the free spare of a master nearest to a point
proc take_spare_at {master centre} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![regexp {^spare_[0-9]+_} [$inst getName]] || ![free_spare $inst]} {
      continue
    }
    set distance [distance [point_of $inst] $centre]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $master spare left"
  }
  lappend ::eco_gates $best
  puts [format "eco: %s for a %s, %.1f um from the middle of its pins" [$best getName] $master \
    [expr {$best_distance / double($::dbu)}]]
  return $best
}

# the tie-low net of the cluster nearest to a point
proc tie_low_near {objects} {
  set centre [centre_of $objects]
  set best NULL
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_[0-9]+_tie_low$} [$inst getName]]} {
      continue
    }
    set distance [distance [point_of $inst] $centre]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm L_LO] getNet]
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

# spares, their ties and the tie cells are dont_touch, which forbids any new
# connection, so that mark is lifted around each one and put back
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  touch $old
  touch $net
}

proc output_net {inst name} {
  set net [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $inst [[$iterm getMTerm] getName] $net
    }
  }
  return $net
}

# a spare gate wired to its inputs, placed by the middle of them and of the
# pins it will drive; returns its output net
proc spare_gate {master inputs name {loads {}}} {
  set gate [take_spare $master [concat [dict values $inputs] $loads]]
  dict for {pin net} $inputs {
    attach $gate $pin $net
  }
  return [output_net $gate $name]
}

# a net and its copies behind buffers and pairs of inverters
proc copies {net} {
  set found [list $net 0]
  for {set index 0} {$index < [llength $found]} {incr index 2} {
    lassign [lrange $found $index [expr {$index + 1}]] from inverted
    foreach iterm [$from getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $found [$output getNet]] < 0} {
          lappend found [$output getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
  set same {}
  foreach {copy inverted} $found {
    if {!$inverted} {
      lappend same $copy
    }
  }
  return $same
}

# loads on a net, against the library's fanout limit of 8
set fanout_limit 8
proc fanout_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

# the net that a chain of buffers starts from
proc buffer_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

# the copy of a net, before or behind its buffers, nearest to the given pins
# and cells among those that can take one more load
proc roomy_copy {net objects} {
  set centre [centre_of $objects]
  set best NULL
  foreach copy [copies [buffer_root $net]] {
    if {[fanout_of $copy] >= $::fanout_limit || [$copy isSpecial]} {
      continue
    }
    foreach iterm [$copy getITerms] {
      set distance [distance [point_of $iterm] $centre]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: every copy of [$net getName] is at its fanout limit"
  }
  return $best
}

# spare cells in a line from one point to another, down or up first and then
# across, spaced evenly along the way: "inv" takes an inverter, and any other
# stage a scan flop, whose Q net gets that stage's name and whose reset joins
# the nearest roomy copy of the given reset net; returns the far end's net and
# whether it is inverted
proc cross {net from to stages reset name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set total [expr {$rise + abs($x1 - $x0)}]
  set count [llength $stages]
  set inverted 0
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$total * $index / double($count + 1)}]
    if {$along <= $rise} {
      set point [list $x0 [expr {round($y0 + ($y1 > $y0 ? $along : -$along))}]]
    } else {
      set across [expr {$along - $rise}]
      set point [list [expr {round($x0 + ($x1 > $x0 ? $across : -$across))}] $y1]
    }
    set stage [lindex $stages [expr {$index - 1}]]
    if {$stage eq "inv"} {
      set gate [take_spare_at sg13g2_inv_1 $point]
      attach $gate A $net
      set net [output_net $gate ${name}_$index]
      set inverted [expr {!$inverted}]
    } else {
      if {$inverted} {
        error "eco: $stage would hold the inverse of its input and reset to the wrong value"
      }
      set flop [take_spare_at sg13g2_sdfrbpq_1 $point]
      attach $flop D $net
      attach $flop RESET_B [roomy_copy $reset [list $flop]]
      end_pin $flop D
      set net [pin_net $flop Q]
      $net rename $stage
    }
  }
  list $net $inverted
}

# the nets that a net is built from through buffers and inverters, itself
# first and the earliest last, each with whether it is the net's inverse
proc source_chain {net} {
  set chain [list $net 0]
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $chain
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return $chain
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    lappend chain $net $inverted
  }
}

# the copy of a net with a pin nearest to the given pins and cells
proc nearest_copy {net objects} {
  set centre [centre_of $objects]
  set best $net
  set best_distance {}
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      set distance [distance [point_of $iterm] $centre]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

proc end_pin {inst pin} {
  lappend ::eco_ends [$inst getName]/$pin
}

proc finish_eco {change limit} {
  set gates [concat $::eco_gates $::eco_rewired]
  puts "eco: $change changes [llength $gates] gates: [join [lmap inst $gates {$inst getName}] { }]"
  if {[llength $gates] > $limit} {
    error "eco: $change needs [llength $gates] gates, over its limit of $limit"
  }

  # wires of every touched net are routed again
  foreach net $::eco_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $change routes [llength $::eco_nets] nets again: [join [lmap net $::eco_nets {$net getName}] { }]"
  global_route -end_incremental

  # antennas are cured by bridges on other layers, since no diode may be
  # added; the router's own option for that comes with the tools
  set drc_report $::report_dir/$change.drc.rpt
  for {set call 0} {$call < 4} {incr call} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $::min_routing_layer \
      -top_routing_layer $::max_routing_layer -droute_end_iter 64 -verbose 1 \
      {*}$::env(ECO_ROUTE_OPTIONS)
    set file [open $drc_report r]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    set antennas [check_antennas -report_file $::report_dir/$change.antenna.rpt]
    if {$violations == 0 && $antennas == 0} {
      break
    }
    if {$antennas > 0} {
      repair_antennas sg13g2_antennanp -jumper_only -ratio_margin $::antenna_margin
    }
  }
  puts "eco: $change leaves $violations routing violations and $antennas antenna violations"

  # nothing may have moved, changed or come in, fill included
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {![info exists ::start_place($name)]} {
      lappend changed "$name added"
    } elseif {$::start_place($name) ne $now} {
      lappend changed "$name moved or changed"
    }
  }
  if {[llength [$::block getInsts]] != [array size ::start_place]} {
    lappend changed "[expr {[array size ::start_place] - [llength [$::block getInsts]]}] instances fewer"
  }
  if {$changed ne {}} {
    error "eco: $change changed the placement: [join [lrange $changed 0 9] {, }]"
  }
  puts "eco: $change leaves every instance where it was, [array size ::start_place] in all"

  # slack of the changed paths, setup at the slow corner and hold at the fast
  extract_corners $::build_dir/spef/$change
  set report [open $::report_dir/$change.slack.rpt w]
  foreach pin $::eco_ends {
    set setup [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow]
    set hold [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast]
    set line [format "eco: %s slack %.3f ns setup at slow, %.3f ns hold at fast, at %s" $change \
      [get_property $setup slack] [get_property $hold slack] $pin]
    puts $line
    puts $report $line
  }
  close $report
  report_checks -corner slow -path_delay max -to [get_pins $::eco_ends] -group_path_count [llength $::eco_ends] \
    -fields {fanout capacitance slew} > $::report_dir/$change.paths.rpt
  report_corner_timing $::report_dir/$change

  # the whole design, since a new load slows the A0 paths of the net it joins
  set setup {}
  set hold {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    lappend hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  set setup [tcl::mathfunc::min {*}$setup]
  set hold [tcl::mathfunc::min {*}$hold]
  puts [format "eco: %s leaves worst slack %.3f ns setup and %.3f ns hold over the whole design" $change $setup $hold]

  write_db $::env(ECO_OUT)
  if {$violations > 0 || $antennas > 0} {
    error "eco: $change is left with $violations routing and $antennas antenna violations"
  }
  if {$setup < 0 || $hold < 0} {
    error "eco: $change misses timing, [format %.3f $setup] ns setup and [format %.3f $hold] ns hold"
  }
}
