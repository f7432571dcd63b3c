set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/5_route.odb
set_timing_context 1
set report_dir $build_dir/reports
set block [ord::get_db_block]

# timing on the routed wires
extract_corners $build_dir/spef
report_corner_timing $report_dir/5_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_eco_before.electrical.rpt

# placement as routed, to find the cells that repair adds, moves or resizes
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# repair against the extracted wires
remove_fillers
global_route -start_incremental

# the address pins carry long Metal2 inside the macro, so each gets a diode
# beside it, which the router's own antenna check does not ask for
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match tie_* [$net getName]]} {
      continue
    }
    set listed 0
    foreach pattern $eco_diode_pins {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master macro_diode_[incr diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] - 5 * [[ord::get_db_tech] getDbUnitsPerMicron] && $x <= [$box xMax] + 5 * [[ord::get_db_tech] getDbUnitsPerMicron]
            && $y >= [$box yMin] && $y <= [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $diode
        }
      }
    }
  }
}
puts "eco: $diodes diodes beside macro address pins"
global_connect

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_setup $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
join_channel_groups
detailed_placement
check_placement -verbose

# the wires of every net on a changed cell are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![info exists before($name)] || $before($name) ne $now} {
    lappend changed $inst
  }
}
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: [llength $changed] cells added, moved or resized, $rerouted nets routed again"
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin

filler_placement $fill_cells
global_connect
finish_route $report_dir/5_eco_drc.rpt
check_antennas -report_file $report_dir/5_eco_antenna.rpt

extract_corners $build_dir/spef
report_corner_timing $report_dir/5_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_eco.electrical.rpt

write_db $build_dir/5_eco.odb
