source [file dirname [file normalize [info script]]]/a1_spares.tcl

# underflow event
# the zero count is registered in a spare flop beside the copy-count
# columns at the east end of the core; a spare flop keeps its clock leaf and
# its link in the scan chain, and takes the copy-count unit's reset from a
# branch of its tree that has room for one more load
set zero [kept_net u_queue_manager.u_copy_count.count_read_zero]
set reset [pin_net [register u_queue_manager.u_copy_count.count_valid] RESET_B]
set event [take_spare sg13g2_sdfrbpq_1 [list $zero]]
attach $event D $zero
attach $event RESET_B [roomy_copy $reset [list $event]]
set event_net [pin_net $event Q]
$event_net rename u_queue_manager.u_copy_count.underflow_seen
end_pin $event D

# underflow flag
# the flag sits with the register file at the west end, beside the error
# write strobe and the read data register, so that its clear and its read
# stay local and only the registered event crosses the core
set clear [kept_net u_register_file.error_write]
set read_data [register "u_register_file.read_data\[2\]"]
set flag [take_spare sg13g2_sdfrbpq_1 [list $clear [$read_data findITerm D]]]
attach $flag RESET_B [roomy_copy [pin_net [register "u_register_file.error_flags\[0\]"] RESET_B] [list $flag]]
set flag_net [pin_net $flag Q]
$flag_net rename u_register_file.underflow_flag

# the event crosses about 4 mm of core in two cycles, down the east edge and
# then west along the row of clusters beside the register file: two spare
# inverters, the second event register, and three inverters, spaced evenly,
# so that the event arrives inverted; in a first try seven inverters 500 um
# apart took 0.7 to 1.0 ns each at the slow corner, and one cycle fell
# 0.2 ns short
lassign [cross $event_net [point_of $event] [point_of $flag] \
  {inv inv u_queue_manager.u_copy_count.underflow inv inv inv} $reset a1_underflow_cross] event_far inverted
if {!$inverted} {
  error "eco: the underflow event arrives true, and the flag's gates take it inverted"
}

# set by the event, cleared by writing 1 to bit 2; a set wins
# D = ~(event_n & ~(flag & ~(error_write & operation_data[2])))
# operation_data[2] reaches every queue's profile through a tree of
# inverters, so the clear takes its copy nearest the flag
set clear_bit [nearest_copy [pin_net [register "u_register_file.operation_data\[2\]"] Q] [list $flag]]
set kept [spare_gate sg13g2_nand2_1 [list A $clear B $clear_bit] a1_underflow_kept [list $flag]]
set hold_n [spare_gate sg13g2_nand2_1 [list A $flag_net B $kept] a1_underflow_hold_n [list $flag]]
attach $flag D [spare_gate sg13g2_nand2_1 [list A $event_far B $hold_n] a1_underflow_next [list $flag]]
end_pin $flag D

# read term
# a read of ERROR (address 3) in the EXECUTE state (state 1) loads bit 2 of
# the read data, which A0 loads with 0 there
set here [list [$read_data findITerm D]]
set address {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend address [pin_net [register "u_register_file.operation_address\[$bit\]"] Q]
}
set state_0 [pin_net [register "u_register_file.state\[0\]"] Q]
set state_1 [pin_net [register "u_register_file.state\[1\]"] Q]
set write [pin_net [register u_register_file.operation_write] Q]

# address bits 13 to 2, state bit 1 and the write flag all low
set low {}
foreach {first second} [concat [lrange $address 2 13] [list $state_1 $write]] {
  lappend low [spare_gate sg13g2_nor2_1 [list A $first B $second] a1_error_read_low_[llength $low] $here]
}

# and of the rest, a pair at a time
set pair_0 [spare_gate sg13g2_nand2_1 [list A [lindex $low 0] B [lindex $low 1]] a1_error_read_pair_0 $here]
set pair_1 [spare_gate sg13g2_nand2_1 [list A [lindex $low 2] B [lindex $low 3]] a1_error_read_pair_1 $here]
set pair_2 [spare_gate sg13g2_nand2_1 [list A [lindex $low 4] B [lindex $low 5]] a1_error_read_pair_2 $here]
set pair_3 [spare_gate sg13g2_nand2_1 [list A [lindex $low 6] B $state_0] a1_error_read_pair_3 $here]
set pair_4 [spare_gate sg13g2_nand2_1 [list A [lindex $address 0] B [lindex $address 1]] a1_error_read_pair_4 $here]
set quad_0 [spare_gate sg13g2_nor2_1 [list A $pair_0 B $pair_1] a1_error_read_quad_0 $here]
set quad_1 [spare_gate sg13g2_nor2_1 [list A $pair_2 B $pair_3] a1_error_read_quad_1 $here]
set most_n [spare_gate sg13g2_nand2_1 [list A $quad_0 B $quad_1] a1_error_read_most_n $here]
set select [spare_gate sg13g2_nor2_1 [list A $most_n B $pair_4] a1_error_read $here]
set term [spare_gate sg13g2_and2_1 [list A $select B $flag_net] a1_error_read_flag $here]
set loaded [pin_net $read_data D]
attach $read_data D [spare_gate sg13g2_or2_1 [list A $loaded B $term] a1_read_data_2_next $here]
end_pin $read_data D

finish_eco a1_underflow 30
