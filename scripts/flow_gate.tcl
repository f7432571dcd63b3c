# a miss passes only while signoff/pending lists its key (flow_STAGE_setup,
# flow_STAGE_hold or flow_STAGE_drc) with its figure and cause

set stage $::env(GATE_STAGE)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set clocked [expr {[string index $stage 0] >= 4}]
set routed [expr {[string index $stage 0] >= 5}]

# libraries and database
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
  read_liberty -corner fast $lib
}
read_db $build_dir/$stage.odb

# timing as sign-off's functional mode sees it
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$clocked} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# extraction as the flow and sign-off do it
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {$routed} {
  extract_corners $build_dir/spef_gate_$stage
} else {
  estimate_parasitics -placement
}

# figures
set block [ord::get_db_block]
set unplaced 0
set unsupplied 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]

set unrouted 0
set violations 0
if {$routed} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  # the route stage writes the router's own violation report here
  set drc_file $report_dir/[expr {$stage eq "5_eco" ? "5_eco" : "5_route"}]_drc.rpt
  if {![file exists $drc_file]} {
    puts "gate: $drc_file is missing, so router violations can't be counted"
    exit 1
  }
  set channel [open $drc_file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $channel
}

# verdict
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

set failures {}
if {$unplaced > 0} {
  lappend failures "$unplaced instances are not placed"
}
if {$setup < 0 && "flow_${stage}_setup" ni $pending} {
  lappend failures [format "setup slack %.3f ns at the slow corner" $setup]
}
if {$clocked && $hold < 0 && "flow_${stage}_hold" ni $pending} {
  lappend failures [format "hold slack %.3f ns at the fast corner" $hold]
}
if {$unsupplied > 0} {
  lappend failures "$unsupplied supply pins are on no net"
}
if {$unrouted > 0} {
  lappend failures "$unrouted signal nets are not routed"
}
if {$violations > 0 && "flow_${stage}_drc" ni $pending} {
  lappend failures "$violations router violations"
}

set channel [open $report_dir/$stage.gate w]
puts $channel [format "setup_slack_ns %.3f" $setup]
puts $channel [format "hold_slack_ns %.3f" $hold]
puts $channel "unplaced $unplaced"
puts $channel "unsupplied_pins $unsupplied"
puts $channel "unrouted $unrouted"
puts $channel "router_violations $violations"
close $channel

puts [format "gate %s: setup %.3f ns, hold %.3f ns, %d unplaced, %d supply pins on no net, %d unrouted, %d router violations" \
  $stage $setup $hold $unplaced $unsupplied $unrouted $violations]
foreach failure $failures {
  puts "gate $stage fails: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
