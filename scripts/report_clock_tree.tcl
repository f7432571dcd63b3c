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
set report_file $report_dir/[file rootname [file tail $db_file]].clock_tree.rpt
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
    puts "clock tree: FAIL, [llength $::failed] checks failed on $::db_file, see $::report_file"
    exit 1
  }
  puts "clock tree: pass on $::db_file, see $::report_file"
  exit 0
}

if {![file exists $db_file]} {
  result database 0 "no database at $db_file"
  finish
}

# typical corner beside the flow's two
set wanted_corners {slow typical fast}
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typical_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set absent_libs {}
foreach lib $typical_libs {
  if {![file exists $lib]} {
    lappend absent_libs $lib
  }
}
if {$absent_libs eq {}} {
  lappend corners typical
  set lib_files(typical) $typical_libs
}

read_libraries
read_db $db_file
set_timing_context 1
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_corners $build_dir/spef_clock_tree
  set wires "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set scenes [lmap scene [sta::scenes] {$scene name}]
set timed_corners {}
set missing_corners {}
foreach corner $wanted_corners {
  if {$corner in $scenes} {
    lappend timed_corners $corner
  } else {
    lappend missing_corners $corner
  }
}
result corners [expr {$missing_corners eq {}}] \
  "timed at [join $timed_corners {, }] with wires $wires[expr {$absent_libs eq {} ? "" : ", typical views missing: [join $absent_libs {, }]"}]"

# the arrival midway between the early and late derated times, which is the
# arrival without derates, so that the derates do not widen the skew
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# register sinks by clock
set clocks {clk axi_clk}
foreach clock $clocks {
  set sinks($clock) {}
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq {}} {
    continue
  }
  foreach pin [all_registers -clock_pins -rise_clock $clock_object -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $sram_masters} {
      lappend sinks($clock) $pin
    }
  }
}

set table {}
foreach corner $timed_corners {
  foreach clock $clocks {
    set times {}
    set untimed 0
    foreach pin $sinks($clock) {
      set time [arrival $pin $corner $clock]
      if {$time eq {}} {
        incr untimed
      } else {
        lappend times $time
      }
    }
    set ok [expr {[llength $times] > 0 && $untimed == 0}]
    result ${clock}_$corner $ok "[llength $times] registers with an arrival, $untimed without"
    if {[llength $times] == 0} {
      continue
    }
    set arrivals($clock,$corner) $times
    lassign [spread $times] low mean high
    lappend table [format "%-8s %-9s %7d %8.3f %8.3f %8.3f %8.3f" $corner $clock [llength $times] $low $mean $high \
      [expr {$high - $low}]]
  }
}

# clock gates
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1"] -filter "is_clock == 1"]
foreach corner $timed_corners {
  set times {}
  foreach pin $gate_pins {
    set time [arrival $pin $corner clk]
    if {$time ne {}} {
      lappend times $time
    }
  }
  if {$times ne {}} {
    lassign [spread $times] low mean high
    lappend table [format "%-8s %-9s %7d %8.3f %8.3f %8.3f %8.3f" $corner "clk gates" [llength $times] $low $mean $high \
      [expr {$high - $low}]]
  }
}

# clk registers behind a clock gate and on free branches, at slow
proc behind_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [string match *gcp* [$master getName]]} {
      return 1
    }
    set iterm {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set iterm $input
      }
    }
    if {$iterm eq {}} {
      return 0
    }
  }
  return 0
}

set branch_table {}
if {"slow" in $timed_corners} {
  set gated {}
  set free {}
  foreach pin $sinks(clk) {
    set time [arrival $pin slow clk]
    if {$time eq {}} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [behind_gate $iterm]} {
      lappend gated $time
    } else {
      lappend free $time
    }
  }
  foreach {label times} [list "behind a gate" $gated "free branch" $free] {
    if {$times ne {}} {
      lassign [spread $times] low mean high
      lappend branch_table [format "%-16s %7d %8.3f %8.3f %8.3f %8.3f" $label [llength $times] $low $mean $high \
        [expr {$high - $low}]]
    }
  }
}

# clock skew between launch and capture on the worst setup paths at slow
set path_table {}
if {"slow" in $timed_corners} {
  set skews {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
      -path_group clk -corner slow] {
    lappend skews [expr {[$path_end clk_skew] * 1e9}]
  }
  if {$skews ne {}} {
    lassign [spread $skews] low mean high
    lappend path_table [format "%5d %8.3f %8.3f %8.3f" [llength $skews] $low $mean $high]
  }
}

# axi_clk against clk
set pair_table {}
foreach corner $timed_corners {
  if {![info exists arrivals(clk,$corner)] || ![info exists arrivals(axi_clk,$corner)]} {
    continue
  }
  lassign [spread $arrivals(clk,$corner)] core_low core_mean core_high
  lassign [spread $arrivals(axi_clk,$corner)] register_low register_mean register_high
  lappend pair_table [format "%-8s %+8.3f %8.3f %8.3f" $corner [expr {$register_mean - $core_mean}] \
    [expr {$register_high - $core_low}] [expr {$core_high - $register_low}]]
}

# macro clock pins
proc capture_registers {inst port} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match ${port}_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend found $cell
        } elseif {[regexp {_(buf|inv|dlygate)} [$master getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc tree_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "no net"
  }
  if {[llength [$net getBTerms]] > 0} {
    return "the port net [$net getName], off the tree"
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "no driver on [[$iterm getNet] getName]"
    }
    set input NULL
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[[$driver getInst] getName], which has no clock input"
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
  }
  return "a chain of more than 64 cells"
}

set expected 0
foreach {members side} $macro_columns {
  incr expected [llength $members]
}
set labels {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set kind macro
  foreach {candidate kind_master pattern} $macro_kinds {
    if {$master eq $kind_master && [regexp -nocase $pattern [$inst getName]]} {
      set kind $candidate
      break
    }
  }
  set bank [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
  set label ${kind}_$bank
  if {$bank eq {} || [info exists macro_of($label)]} {
    set label [$inst getName]
  }
  lappend labels $label
  set macro_of($label) $inst
}
set labels [lsort $labels]
result macro_count [expr {[llength $labels] == $expected}] "[llength $labels] macros, the floorplan has $expected"

# the read window left after the derated clock-to-output at the slow corner
# (7.58 - 7.04 ns) is all that wire, setup and a late macro edge can share
set read_window 0.54
set macro_table {}
foreach label $labels {
  set inst $macro_of($label)
  set problems {}
  set figures {}
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    # functional clocks only, the BIST clocks are tied
    if {[regexp {^([A-Z])_CLK$} [[$iterm getMTerm] getName] -> port]} {
      lappend clock_pins $port
    }
  }
  foreach port $clock_pins {
    set source [tree_source [$inst findITerm ${port}_CLK]]
    if {$source ne "clk"} {
      lappend problems "${port}_CLK is fed from $source"
    }
  }
  set captures {}
  foreach port $clock_pins {
    set port_captures($port) [capture_registers $inst $port]
    lappend captures {*}$port_captures($port)
  }
  if {$captures eq {}} {
    lappend problems "no capture register on its read data"
  }
  foreach corner $timed_corners {
    set times {}
    foreach cell $captures {
      set time [arrival [get_pins [$cell getName]/CLK] $corner clk]
      if {$time ne {}} {
        lappend times $time
      }
    }
    if {[llength $times] < [llength $captures]} {
      lappend problems "[expr {[llength $captures] - [llength $times]}] capture registers untimed at $corner"
    }
    if {$times eq {}} {
      continue
    }
    lassign [spread $times] capture_low capture_mean capture_high
    foreach port $clock_pins {
      set pin [get_pins [$inst getName]/${port}_CLK]
      set time [arrival $pin $corner clk]
      if {$time eq {}} {
        lappend problems "${port}_CLK has no clk arrival at $corner"
        continue
      }
      set late [expr {$time - $capture_mean}]
      set reads [expr {[llength $port_captures($port)] > 0}]
      lappend macro_table [format "%-8s %-18s %-6s %-5s %8.3f %5d %8.3f %8.3f %+8.3f" $corner $label ${port}_CLK \
        [expr {$reads ? "read" : "write"}] $time [llength $times] $capture_low $capture_mean $late]
      if {$corner eq "slow" && $reads} {
        lappend figures [format "%s_CLK %+.3f ns" $port $late]
        if {$late > $read_window} {
          lappend problems [format "%s_CLK %.3f ns after its capture registers' mean at slow, over the %.2f ns read window" \
            $port $late $read_window]
        }
      }
    }
  }
  if {$clock_pins eq {}} {
    lappend problems "no functional clock pin"
  }
  if {"slow" ni $timed_corners} {
    lappend problems "the slow corner is not timed"
  }
  result macro_$label [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "[join $figures {, }] against [llength $captures] capture registers' mean at slow, limit +$read_window ns" \
      : [join [lsort -unique $problems] {; }]}]
}

# summary
say ""
say "Register clock arrivals in ns without derates (the mean of the early and late times), wires $wires."
say "The specification sets no limit on insertion delay, skew or the offset between the two clocks, so these are reported only."
say "The flow builds the tree with a skew bound of $tree_max_skew ns and delays axi_clk until its mean is at most $tree_balance_margin ns ahead of clk at slow."
say ""
say [format "%-8s %-9s %7s %8s %8s %8s %8s" corner clock sinks min mean max skew]
foreach line $table {
  say $line
}
say ""
say "clk registers at slow, by branch."
say [format "%-16s %7s %8s %8s %8s %8s" branch sinks min mean max skew]
foreach line $branch_table {
  say $line
}
say ""
say "Clock skew (capture minus launch latency, derates included) on the 100 worst clk setup paths at slow, in ns."
say [format "%5s %8s %8s %8s" paths min mean max]
foreach line $path_table {
  say $line
}
say ""
say "axi_clk against clk: offset of the means, and the worst pair in each direction."
say [format "%-8s %8s %8s %8s" corner offset axi-clk clk-axi]
foreach line $pair_table {
  say $line
}
say ""
say "Macro clock pins against their capture registers (late is the pin's arrival minus the capture mean)."
say [format "%-8s %-18s %-6s %-5s %8s %5s %8s %8s %8s" corner macro pin port arrival regs earliest mean late]
foreach line $macro_table {
  say $line
}
finish
