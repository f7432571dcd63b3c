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
set path_count 100
if {[info exists ::env(PATH_COUNT)]} {
  set path_count $::env(PATH_COUNT)
}
if {![file exists $db_file]} {
  error "path skew: no database at $db_file"
}
file mkdir $analysis_dir

# the layout as sign-off extracts it, at slow
read_libraries
read_db $db_file
set_timing_context 1
extract_corners $analysis_dir/spef_paths

# early and late clock arrival at a register's clock pin; a path's skew is
# the capture's early arrival less the launch's late one, as the timer takes
# them, and the mean skew compares the means of both
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\((clk|axi_clk) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} {
    return [list $early $late]
  }
  return {}
}

# the clock pin of a pin's instance; of a two-port macro, the port's own
proc clock_pin_of {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq {}} {
    return {}
  }
  set pins [get_pins -of_objects $inst -filter "is_clock == 1"]
  if {[llength $pins] > 1} {
    set port [string range [get_property $pin lib_pin_name] 0 1]
    set pins [lsearch -all -inline -glob [lmap item $pins {get_full_name $item}] "*/$port*"]
    if {[llength $pins] > 1} {
      set pins [lsearch -all -inline -not -glob $pins "*BIST*"]
    }
    if {[llength $pins] == 1} {
      return [get_pins [lindex $pins 0]]
    }
  }
  if {[llength $pins] != 1} {
    return {}
  }
  return [lindex $pins 0]
}

# the worst endpoint paths, one a endpoint
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -corner slow]
if {[llength $paths] == 0} {
  error "path skew: no setup path found"
}

set file [open $analysis_dir/worst_path_skew.tsv w]
puts $file [join {rank slack_ns startpoint endpoint launch_ns capture_ns skew_ns skew_mean_ns} \t]
set rank 0
set counted 0
foreach path $paths {
  incr rank
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set launch -
  set capture -
  set skew -
  set skew_mean -
  set launch_mean {}
  set capture_mean {}
  set clock_pin [clock_pin_of $start]
  if {$clock_pin ne {}} {
    set arrival [clock_arrival [get_full_name $clock_pin]]
    if {$arrival ne {}} {
      set launch [lindex $arrival 1]
      set launch_mean [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    }
  }
  set clock_pin [clock_pin_of $end]
  if {$clock_pin ne {}} {
    set arrival [clock_arrival [get_full_name $clock_pin]]
    if {$arrival ne {}} {
      set capture [lindex $arrival 0]
      set capture_mean [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    }
  }
  if {$launch ne "-" && $capture ne "-"} {
    set skew [format %.4f [expr {$capture - $launch}]]
    set skew_mean [format %.4f [expr {$capture_mean - $launch_mean}]]
    incr counted
  }
  puts $file [join [list $rank [format %.4f $slack] $start_name $end_name $launch $capture $skew $skew_mean] \t]
}
close $file
puts "path skew: $rank paths, $counted between registers, written to $analysis_dir/worst_path_skew.tsv"
