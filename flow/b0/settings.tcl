# revision B0: A0's settings with these changes

# A1's logic is in B0's sources, so the nets that A0 kept for A1's metal-only
# changes are ordinary nets, and no path keeps A1's reserve
set a1_kept_nets {}
set a1_reserve 0.0

# channel spines
set spine_leaf_cell sg13g2_buf_4
set spine_tap_cell sg13g2_buf_8
set spine_root_cell sg13g2_buf_16
set spine_leaf_fanout 8
set spine_leaf_span 120.0
set spine_balance_margin 0.02

# a clock net fed from its port through buffers alone, with no clock gate
proc free_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# the clock sinks of one channel on free branches: register clock pins of the
# channel's group and the clock pins of the macros that face it
proc channel_clock_sinks {group macros} {
  set insts {}
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend insts $inst
    }
  }
  set sinks {}
  foreach inst [concat $insts $macros] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" && [free_clock_net $net]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_y {iterm} {
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc new_clock_buffer {master name x y group} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# buffers that the tree builder left with no load, back to the first one that
# still drives something
proc remove_empty_buffers {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# the tree builder leaves each channel's registers and macro clock pins on
# single-load leaves at the channel's mouth, wired up the channel one by one.
# Each channel gets a spine in their place: a root at the mouth, taps up the
# channel and leaves among the sinks, all in the channel's group.
proc build_channel_spines {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round(($::macro_halo + 1.0) * $dbu)}]
  set span [expr {round($::spine_leaf_span * $dbu)}]
  set report {}

  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq {}} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set macros {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox yMax] > [$box yMin] && ([$bbox xMax] >= [$box xMin] - $halo && [$bbox xMax] <= [$box xMin]
          || [$bbox xMin] <= [$box xMax] + $halo && [$bbox xMin] >= [$box xMax])} {
        lappend macros $inst
      }
    }
    set sinks [channel_clock_sinks $group $macros]
    if {$sinks eq {}} {
      continue
    }

    # the old leaves' input nets, and the one nearest the mouth as the root's
    set old_nets {}
    foreach sink $sinks {
      set net [$sink getNet]
      if {[lsearch -exact $old_nets $net] < 0} {
        lappend old_nets $net
      }
    }
    set mouth_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set mouth_y [$box yMin]
    set feed NULL
    set best {}
    foreach net $old_nets {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set feed $input
      }
    }
    if {$feed eq "NULL"} {
      error "spines: no buffer feeds the sinks of [$group getName]"
    }

    # the root holds the feed before the old leaves go, so that it stays
    set name [$group getName]
    set root [new_clock_buffer $::spine_root_cell ${name}_spine_root $mouth_x $mouth_y $group]
    [$root findITerm A] connect $feed
    foreach sink $sinks {
      $sink disconnect
    }
    foreach net $old_nets {
      remove_empty_buffers $net
    }

    # leaves: sinks in order up the channel, up to the fanout limit within a span
    set ordered [lsort -integer -command {apply {{a b} {expr {[iterm_y $a] - [iterm_y $b]}}}} $sinks]
    set clusters {}
    set cluster {}
    foreach sink $ordered {
      if {$cluster ne {} && ([llength $cluster] >= $::spine_leaf_fanout
          || [iterm_y $sink] - [iterm_y [lindex $cluster 0]] > $span)} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $sink
    }
    lappend clusters $cluster

    set leaves {}
    set index 0
    foreach cluster $clusters {
      set sum 0
      foreach sink $cluster {
        incr sum [iterm_y $sink]
      }
      set leaf [new_clock_buffer $::spine_leaf_cell ${name}_spine_leaf_$index $mouth_x [expr {$sum / [llength $cluster]}] $group]
      foreach sink $cluster {
        $sink connect [[$leaf findITerm X] getNet]
      }
      lappend leaves $leaf
      incr index
    }

    # taps between the root and the leaves where the leaves exceed the fanout
    set taps 0
    if {[llength $leaves] <= $::spine_leaf_fanout} {
      foreach leaf $leaves {
        [$leaf findITerm A] connect [[$root findITerm X] getNet]
      }
    } else {
      set per_tap [expr {int(ceil(double([llength $leaves]) / ceil(double([llength $leaves]) / $::spine_leaf_fanout)))}]
      for {set first 0} {$first < [llength $leaves]} {incr first $per_tap} {
        set share [lrange $leaves $first [expr {$first + $per_tap - 1}]]
        set sum 0
        foreach leaf $share {
          incr sum [lindex [$leaf getLocation] 1]
        }
        set tap [new_clock_buffer $::spine_tap_cell ${name}_spine_tap_$taps $mouth_x [expr {$sum / [llength $share]}] $group]
        [$tap findITerm A] connect [[$root findITerm X] getNet]
        foreach leaf $share {
          [$leaf findITerm A] connect [[$tap findITerm X] getNet]
        }
        incr taps
      }
    }
    lappend report [format "%s: %d sinks, %d leaves, %d taps, %d old leaf nets" $name [llength $sinks] [llength $leaves] \
      $taps [llength $old_nets]]
  }
  foreach line $report {
    puts "spines: $line"
  }
}

# each spine's root moves up the tree while its sinks arrive late, and gets
# delay cells while they arrive early, against the mean of clk's registers
proc channel_sink_arrival {root} {
  set times {}
  set queue [list [[$root findITerm X] getNet]]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *_spine_* [$inst getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
          lappend times [expr {($early + $late) / 2.0}]
        }
      }
    }
  }
  if {$times eq {}} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc balance_channel_spines {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [mean_clock_arrival clk slow]
  foreach inst [$block getInsts] {
    if {![string match *_spine_root [$inst getName]]} {
      continue
    }
    set moves 0
    while {[channel_sink_arrival $inst] > $target + $::spine_balance_margin && $moves < 8} {
      set feed [[$inst findITerm A] getNet]
      set driver [driver_of $feed]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      if {[llength [$upper getITerms]] > $::spine_leaf_fanout} {
        break
      }
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $upper
      remove_empty_buffers $feed
      estimate_parasitics -placement
      incr moves
    }
    set delays 0
    lassign [$inst getLocation] x y
    while {[channel_sink_arrival $inst] < $target - $::spine_balance_margin && $delays < 16} {
      set gap [expr {$target - [channel_sink_arrival $inst]}]
      set master [expr {$gap > $::tree_delay_step ? $::tree_delay_cell : $::tree_trim_cell}]
      set input [$inst findITerm A]
      set feed [$input getNet]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$inst getName]_delay_$delays]
      set net [odb::dbNet_create $block [$inst getName]_delayed_$delays]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$cell findITerm A] connect $feed
      [$cell findITerm X] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$inst getGroup] addInst $cell
      estimate_parasitics -placement
      incr delays
    }
    puts [format "spines: %s at %.3f ns against %.3f ns, moved up %d, %d delay cells" [$inst getName] \
      [channel_sink_arrival $inst] $target $moves $delays]
  }
}
