set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set_thread_count $threads

set db_file $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
set report_dir $build_dir/reports
file mkdir $report_dir
set report_file $report_dir/a1_reserve.rpt
set report [open $report_file w]

read_libraries
read_db $db_file
set_timing_context 1
extract_corners $build_dir/spef_a1_reserve

# the paths that A1 lengthens, by the nets and registers that A0 keeps for it
set reserve 0.5
set groups {
  {AD decision} 1 {
    through u_queue_manager.u_admission.ad_was_empty
    to {u_queue_manager.u_admission.enqueue_admit$*/D}
    to {u_queue_manager.u_admission.enqueue_was_empty$*/D}
  }
  {DQ head select} 1 {
    via u_queue_manager.u_dequeue.handoff_match
    to {u_queue_manager.u_dequeue.stage2_slot*/D u_queue_manager.u_dequeue.descriptor_read_slot*/D}
    to {u_queue_manager.u_dequeue.stage2_popped$*/D u_queue_manager.u_dequeue.descriptor_read_valid$*/D}
  }
  {underflow flag} 0 {
    through u_queue_manager.u_copy_count.count_read_zero
    through u_queue_manager.u_copy_count.departure_in_record
    to {u_queue_manager.u_copy_count.count_valid$*/D}
  }
}

proc worst_through {kind name} {
  if {$kind eq "via"} {
    # the A1 select joins stage2_slot's input, which A0's net does not reach
    return [slack_of_unread $name {u_queue_manager.u_dequeue.stage2_slot*/D u_queue_manager.u_dequeue.descriptor_read_slot*/D}]
  }
  if {$kind eq "through"} {
    set objects [get_nets -quiet $name]
    set option -through
  } else {
    set objects [get_pins -quiet $name]
    set option -to
  }
  if {[llength $objects] == 0} {
    error "a1 reserve: no $kind object matches $name"
  }
  with_output_to_variable text [list report_checks -corner slow -path_delay max $option $objects -format end -digits 3]
  if {[regexp {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  if {$kind eq "through"} {
    # a net that A0 keeps for A1 alone ends nowhere, so its slack is taken
    # against the copy-count register beside it, as A1's first underflow
    # register is
    return [slack_of_unread $name {u_queue_manager.u_copy_count.count_valid$*/D}]
  }
  error "a1 reserve: no path found $kind $name"
}

# the latest arrival at a net's driver against the earliest required time at
# the registers that A1 connects it to, an estimate without A1's own gates
proc slack_of_unread {name required_pins} {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    error "a1 reserve: no net $name"
  }
  set drivers [get_pins -quiet -of_objects $nets -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "a1 reserve: $name has [llength $drivers] drivers"
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [lindex $drivers 0]]
  set arrival ""
  foreach {match early late} [regexp -all -inline {\(clk [\^v]\) [rf] ([-0-9.e]+):([-0-9.e]+)} $text] {
    if {$arrival eq "" || $late > $arrival} {
      set arrival $late
    }
  }
  if {$arrival eq ""} {
    error "a1 reserve: no arrival at the driver of $name"
  }
  set pins [get_pins -quiet $required_pins]
  if {[llength $pins] == 0} {
    error "a1 reserve: no pin matches $required_pins"
  }
  with_output_to_variable text [list report_checks -corner slow -path_delay max -to $pins -format end -digits 6]
  if {![regexp {\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text -> required]} {
    error "a1 reserve: no required time at $required_pins"
  }
  puts $::report [format "estimate: %s arrives at %.3f ns, %s requires %.3f ns" $name $arrival $required_pins $required]
  return [expr {$required - $arrival}]
}

set short 0
foreach {group reserved items} $groups {
  set worst ""
  foreach {kind name} $items {
    set slack [worst_through $kind $name]
    puts $report [format "%-16s %-8s %-62s %7.3f ns" $group $kind $name $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$reserved} {
    set verdict [expr {$worst >= $reserve ? "holds the $reserve ns reserve" : "SHORT of the $reserve ns reserve"}]
    if {$worst < $reserve} {
      incr short
    }
  } else {
    set verdict "no reserve planned"
  }
  set line [format "a1 reserve: %s worst %.3f ns at slow, %s" $group $worst $verdict]
  puts $line
  puts $report $line
}
close $report
if {$short > 0} {
  puts "a1 reserve: $short path groups short, see $report_file"
  exit 1
}
