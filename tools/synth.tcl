set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries
# the slow standard cells come first because they set the units
foreach liberty $::env(SLOW_LIBERTY) {
  read_liberty $liberty
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# register handling
# sign-off pairs every register of the netlist with one of the RTL by name, so
# none is merged, dropped as constant or stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# unpacked arrays are named by bit over the whole array, as the rtl check's
# reading names them (list_busy[1] for element 0 of two), because named by
# element the allocator's free-list registers pair with the wrong element
read_rtl -arrays bits -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# outputs that a reference for the equivalence check leaves out, as the
# layout's scan outputs
if {[info exists ::env(SYNTH_REMOVE_PORTS)] && $::env(SYNTH_REMOVE_PORTS) ne ""} {
  remove_ports {*}$::env(SYNTH_REMOVE_PORTS)
}

# the design as read, in words under the netlist's register names, for a
# check that pairs registers one by one against other sources' netlist
set words {}
if {[info exists ::env(SYNTH_WORDS)]} {
  set words [list -words $::env(SYNTH_WORDS)]
}
synthesize -stages $out/stages {*}$words

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_worst_slack -max > $out/slack.rpt
report_worst_slack -min >> $out/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_netlist $out/synth.v
write_register_record $out/registers.tsv
