source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set_thread_count $threads

# one corner and one set of constraints a session, as sign-off times them
set corner $::env(TIMING_CORNER)
set sdc_file $::env(TIMING_SDC)
set out_file $::env(TIMING_OUT)
set view_dir $::env(VIEW_DIR)
set revision_dir $::env(REVISION_DIR)

array set corner_libraries [list \
  slow $::env(SLOW_LIBERTY) typical $::env(TYPICAL_LIBERTY) fast $::env(FAST_LIBERTY)]
if {![info exists corner_libraries($corner)]} {
  error "view timing: unknown corner $corner"
}
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $corner_libraries($corner) {
  read_liberty $lib
}
read_verilog $revision_dir/final/final.v
link_design $design
read_spef $view_dir/${design}_$corner.spef

# the functional mode holds the test pins, as sign-off does
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc port_slacks {file label} {
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {[sta::is_clock_src [sta::get_port_pin_error port $object]]} {
      continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $object $property]
      lappend values [expr {[string is double -strict $value] ? [format %.6f $value] : "none"}]
    }
    puts $file "$label $port [get_property $object direction] [join $values { }]"
  }
}

set file [open $out_file w]
puts $file "corner $corner"
puts $file "sdc $sdc_file"
puts $file [format "worst setup %.6f hold %.6f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# reference pins that the constraints' port budgets count from
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    puts $file [format "reference %s %s %.6f" $clock $label [mean_clock_arrival $clock]]
  }
}
port_slacks $file derated

# the same timing without on-chip variation, which the models leave out
if {[info exists ::env(TIMING_NO_DERATE)]} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  puts $file [format "plain worst setup %.6f hold %.6f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  port_slacks $file plain
}
puts $file "end"
close $file
