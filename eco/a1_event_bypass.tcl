source [file dirname [file normalize [info script]]]/a1_spares.tcl

# event register from the AD decision
set admit [pin_net [register u_queue_manager.u_admission.enqueue_admit] D]
set was_empty [kept_net u_queue_manager.u_admission.ad_was_empty]

# admit is decided at the west end of the admission logic and reaches the
# enqueue_admit register through two _1 inverters, 1.2 mm east; its earliest
# true copy is driven strong, so two spare inverters take it there and drive
# the event register's new muxes, which see admit inverted, beside them
set source {}
foreach {net inverted} [source_chain $admit] {
  if {!$inverted && [fanout_of $net] <= $fanout_limit - 2} {
    set source $net
  }
}
if {$source eq {}} {
  error "eco: admit has no true copy with room for two loads"
}
set event_valid [register u_queue_manager.u_admission.event_valid]
set event_queue {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend event_queue [register "u_queue_manager.u_admission.event_queue\[$bit\]"]
}
set gate [take_spare sg13g2_inv_1 [list $was_empty $event_valid]]
attach $gate A $source
set admit_valid_n [output_net $gate a1_admit_valid_n]
set gate [take_spare sg13g2_inv_1 $event_queue]
attach $gate A $source
set admit_queue_n [output_net $gate a1_admit_queue_n]

# a spare mux whose A1 stays on its tie gives the and of ~S and A0
attach $event_valid D [spare_gate sg13g2_mux2_1 [list S $admit_valid_n A0 $was_empty] a1_event_valid_next \
  [$event_valid findITerm D]]
end_pin $event_valid D
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $event_queue $bit]
  set queue [roomy_copy [pin_net [register "u_queue_manager.u_admission.ad_queue\[$bit\]"] Q] [list [$flop findITerm D]]]
  attach $flop D [spare_gate sg13g2_mux2_1 [list S $admit_queue_n A0 $queue] a1_event_queue_next_$bit [$flop findITerm D]]
  end_pin $flop D
}

# dequeue of a queue that the hand-off register has just filled
set match [kept_net u_queue_manager.u_dequeue.handoff_match]
set filled [pin_net [register u_queue_manager.u_admission.handoff_was_empty] Q]

# A0 answers such a request empty where was_empty meets the compare or one of
# its inner gates, which repair may have moved off handoff_match; each such
# gate has its was_empty input tied low, so the request pops
set compare {}
set front [list $match]
for {set depth 0} {$depth < 6 && $front ne {}} {incr depth} {
  set next {}
  foreach net $front {
    set driver [driver_of $net]
    if {[lsearch -exact $compare $net] >= 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    lappend compare $net
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set front $next
}
set blocking {}
foreach net [copies $filled] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]
        || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [lsearch -exact $compare [$other getNet]] >= 0 && [lsearch -exact $blocking $iterm] < 0} {
        lappend blocking $iterm
      }
    }
  }
}
if {$blocking eq {}} {
  error "eco: no gate joins handoff_was_empty with the hand-off compare"
}
foreach iterm $blocking {
  set gate [$iterm getInst]
  attach $gate [[$iterm getMTerm] getName] [tie_low_near [list $gate]]
  lappend eco_rewired $gate
}

# the popped slot comes from the hand-off register, and B8 keeps its rank
# over the hand-off head write in the queue file; handoff_match lies on the
# DQ head path, so its new loads go right beside its driver, two and gates
# that share the eleven selects within the fanout limit
set bypass {}
foreach half {0 1} {
  set gate [take_spare sg13g2_and2_1 [list [driver_of $match]]]
  attach $gate A $match
  attach $gate B [roomy_copy $filled [list $gate]]
  lappend bypass [output_net $gate a1_bypass_head_$half]
}

# each mux goes midway between the head read's last gate and the slot
# register, since the head read is the late input and the select and the
# hand-off slot have time to spare; bit 0, the tightest at run r12's
# sign-off, takes the first pick
for {set bit 0} {$bit < 11} {incr bit} {
  set flop [register "u_queue_manager.u_dequeue.stage2_slot\[$bit\]"]
  set head [pin_net $flop D]
  set gate [take_spare sg13g2_mux2_1 [list [driver_of $head] [$flop findITerm D]]]
  attach $gate S [lindex $bypass [expr {$bit < 6 ? 0 : 1}]]
  attach $gate A0 $head
  attach $gate A1 [roomy_copy [pin_net [register "u_queue_manager.u_admission.handoff_slot\[$bit\]"] Q] [list $gate]]
  attach $flop D [output_net $gate a1_stage2_slot_next_$bit]
  end_pin $flop D
}

finish_eco a1_event_bypass 30
