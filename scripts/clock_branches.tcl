set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set db_file $build_dir/6_final.odb
if {[info exists ::env(ANALYSIS_DB)]} {
  set db_file $::env(ANALYSIS_DB)
}
set analysis_dir $build_dir/analysis
if {[info exists ::env(ANALYSIS_DIR)]} {
  set analysis_dir $::env(ANALYSIS_DIR)
}
if {![file exists $db_file]} {
  error "clock branches: no database at $db_file"
}
file mkdir $analysis_dir

# arrivals at slow as the clock-tree report takes them, capacitance at
# typical as the power check sees it
set corners {slow typical}
set lib_files(typical) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set typical_library(default) sg13g2_stdcell_typ_1p20V_25C
foreach master $sram_masters {
  lappend lib_files(typical) $sram_dir/lib/${master}_typ_1p20V_25C.lib
  set typical_library($master) ${master}_typ_1p20V_25C
}

read_libraries
read_db $db_file
set_timing_context 1
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
extract_corners $analysis_dir/spef

# cell kinds by their Liberty function
proc kind_of {master} {
  if {[info exists ::master_kind($master)]} {
    return $::master_kind($master)
  }
  set cell [get_lib_cells -quiet */$master]
  set kind other
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master ne "NULL" && [$db_master isBlock]} {
    set kind sram
  } elseif {$cell ne {}} {
    set cell [lindex $cell 0]
    if {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    } elseif {$db_master ne "NULL" && [$db_master isSequential]} {
      set kind register
    }
  }
  set ::master_kind($master) $kind
  return $kind
}

proc pin_is_clock {master pin} {
  set port [get_lib_pins -quiet */$master/$pin]
  return [expr {$port ne {} && [get_property [lindex $port 0] is_clock]}]
}

proc load_capacitance {master pin} {
  set library $::typical_library(default)
  if {[info exists ::typical_library($master)]} {
    set library $::typical_library($master)
  }
  set port [get_lib_pins -quiet $library/$master/$pin]
  if {$port eq {}} {
    error "clock branches: no typical view of $master/$pin"
  }
  return [get_property $port capacitance]
}

# channel regions
set channels {}
foreach region [$block getRegions] {
  if {[string match channel_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend channels [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$channels eq {}} {
  error "clock branches: the database has no channel regions"
}

proc channel_at {x y} {
  foreach box $::channels {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return -
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [format %.4f [expr {($early + $late) / 2.0}]]
  }
  return -
}

# trace from the ports through buffers, inverters and clock gates
set typical [sta::find_scene typical]
set tree_rows {}
set sink_rows {}
set other_rows {}
set clock_nets {}
foreach clock {clk axi_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock branches: no port $clock"
  }
  set queue [list [list [$bterm getNet] $clock 0 -]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net parent level gate
    if {[info exists seen([$net getName])]} {
      error "clock branches: net [$net getName] reached twice"
    }
    set seen([$net getName]) 1
    lappend clock_nets [list $net $parent $clock]

    # load capacitance by kind at typical
    set sta_net [get_nets [$net getName]]
    set wire_pf [$sta_net wire_capacitance $typical max]
    set pin_pf [$sta_net pin_capacitance $typical max]
    array set load_pf {register 0.0 tree 0.0 sram 0.0 other 0.0}
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind [kind_of $master]
      set clock_pin [pin_is_clock $master $pin]
      lassign [centre $inst] x y
      set x_um [format %.2f [expr {$x / $unit}]]
      set y_um [format %.2f [expr {$y / $unit}]]
      set channel [channel_at $x $y]
      set cap [load_capacitance $master $pin]
      set full_name [$inst getName]/$pin
      if {$kind in {buffer inverter} || ($kind eq "gate" && $clock_pin)} {
        set load_pf(tree) [expr {$load_pf(tree) + $cap}]
        set output NULL
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output [$candidate getNet]
          }
        }
        set below_gate [expr {$kind eq "gate" ? [$inst getName] : $gate}]
        lappend tree_rows [list [$inst getName] $master $kind $clock [expr {$level + 1}] $parent $gate $channel \
          $x_um $y_um $full_name [expr {$output eq "NULL" ? "-" : [$output getName]}] [arrival $full_name $clock]]
        if {$output ne "NULL"} {
          lappend queue [list $output [$inst getName] [expr {$level + 1}] $below_gate]
        }
      } elseif {$kind eq "register" && $clock_pin} {
        set load_pf(register) [expr {$load_pf(register) + $cap}]
        lappend sink_rows [list $full_name $master register $clock [expr {$level + 1}] $parent $gate $channel \
          $x_um $y_um [arrival $full_name $clock]]
      } elseif {$kind eq "sram"} {
        set load_pf(sram) [expr {$load_pf(sram) + $cap}]
        lappend sink_rows [list $full_name $master sram $clock [expr {$level + 1}] $parent $gate $channel \
          $x_um $y_um [arrival $full_name $clock]]
      } else {
        set load_pf(other) [expr {$load_pf(other) + $cap}]
        lappend other_rows [list $full_name $master $kind $clock $parent]
      }
    }
    if {$level == 0} {
      lappend tree_rows [list $clock port port $clock 0 - - - - - - [$net getName] [arrival $clock $clock]]
    }
    set wire [$net getWire]
    set net_pf($parent) [list $fanout [expr {$wire eq "NULL" ? 0 : [$wire getLength] / $unit}] \
      [expr {$wire_pf * 1e12}] [expr {$pin_pf * 1e12}] $load_pf(register) $load_pf(tree) $load_pf(sram) $load_pf(other)]
  }
}

# the trace must reach the registers that the timer clocks from each port
foreach clock {clk axi_clk} {
  set timed 0
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $sram_masters} {
      incr timed
    }
  }
  set traced [llength [lsearch -all -index 3 [lsearch -all -inline -index 2 $sink_rows register] $clock]]
  if {$traced != $timed} {
    error "clock branches: $traced $clock registers traced, the timer clocks $timed"
  }
}

# tables
set file [open $analysis_dir/clock_tree.tsv w]
puts $file [join {instance master kind clock level parent gate channel x_um y_um input output arrival_ns fanout wire_um \
  wire_pf pin_pf register_pf tree_pf sram_pf other_pf} \t]
foreach row $tree_rows {
  set name [lindex $row 0]
  if {[info exists net_pf($name)]} {
    lassign $net_pf($name) fanout length wire_pf pin_pf register_pf tree_pf sram_pf other_pf
    lappend row $fanout [format %.2f $length] [format %.6f $wire_pf] [format %.6f $pin_pf] [format %.6f $register_pf] \
      [format %.6f $tree_pf] [format %.6f $sram_pf] [format %.6f $other_pf]
  } else {
    lappend row 0 0 0 0 0 0 0 0
  }
  puts $file [join $row \t]
}
close $file

set file [open $analysis_dir/clock_sinks.tsv w]
puts $file [join {pin master kind clock level leaf gate channel x_um y_um arrival_ns} \t]
foreach row $sink_rows {
  puts $file [join $row \t]
}
close $file

set file [open $analysis_dir/clock_other_loads.tsv w]
puts $file [join {pin master kind clock driver} \t]
foreach row $other_rows {
  puts $file [join $row \t]
}
close $file

# routed wires of the clock nets, for the picture
set file [open $analysis_dir/clock_wires.tsv w]
puts $file [join {net driver clock layer x0_um y0_um x1_um y1_um} \t]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach item $clock_nets {
  lassign $item net driver clock
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      continue
    }
    puts $file [join [list [$net getName] $driver $clock [[$shape getTechLayer] getName] \
      [expr {[$shape xMin] / $unit}] [expr {[$shape yMin] / $unit}] \
      [expr {[$shape xMax] / $unit}] [expr {[$shape yMax] / $unit}]] \t]
  }
}
close $file

# floorplan for the picture
set file [open $analysis_dir/floorplan.tsv w]
puts $file [join {kind name x0_um y0_um x1_um y1_um} \t]
set die [$block getDieArea]
puts $file [join [list die [$block getName] [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
  [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]] \t]
foreach box $channels {
  lassign $box name x0 y0 x1 y1
  puts $file [join [list channel $name [expr {$x0 / $unit}] [expr {$y0 / $unit}] [expr {$x1 / $unit}] [expr {$y1 / $unit}]] \t]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [join [list macro [$inst getName] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
      [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]] \t]
  }
}
close $file

puts [format "clock branches: %d tree cells, %d sinks, %d other loads, %d nets, in %s" [llength $tree_rows] \
  [llength $sink_rows] [llength $other_rows] [llength $clock_nets] $analysis_dir]
