source [file dirname [file normalize [info script]]]/a1_spares.tcl

# flag flop
# a spare flop keeps its clock leaf and its link in the scan chain; it sits by
# the count read, whose path starts at a copy-count macro, and takes the reset
# of the copy-count unit, which is the register file's too
set underflow [kept_net u_queue_manager.u_copy_count.count_read_zero]
set clear [kept_net u_register_file.error_write]
set clear_bit [pin_net [register "u_register_file.operation_data\[2\]"] Q]

set flag [take_spare sg13g2_sdfrbpq_1 [list $underflow]]
attach $flag RESET_B [pin_net [register u_queue_manager.u_copy_count.count_valid] RESET_B]
set flag_net [pin_net $flag Q]
$flag_net rename u_register_file.underflow_flag

# set by a zero count read, cleared by writing 1 to bit 2; a set wins
# the register file lies at the far side of the die from the copy counts, and
# operation_data[2] reaches every queue's profile through a tree of inverters,
# so the clear takes its copy nearest the flag and only error_write crosses
set clear_bit [nearest_copy $clear_bit [list $flag]]
set keep [take_spare sg13g2_nand2_1 [list $clear_bit $flag]]
set next_n [take_spare sg13g2_a21oi_1 [list $flag]]
set invert [take_spare sg13g2_inv_1 [list $flag]]
attach $keep A $clear
attach $keep B $clear_bit
set kept [output_net $keep a1_underflow_kept]
attach $next_n A1 $flag_net
attach $next_n A2 $kept
attach $next_n B1 $underflow
attach $invert A [output_net $next_n a1_underflow_next_n]
attach $flag D [output_net $invert a1_underflow_next]
end_pin $flag D

# read term
# a read of ERROR (address 3) in the EXECUTE state (state 1) loads bit 2 of
# the read data, which A0 loads with 0 there
set read_data [register "u_register_file.read_data\[2\]"]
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
