source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set_thread_count $threads

set step $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
set revision_dir $::env(REVISION_DIR)

array set corner_libraries [list \
  slow $::env(SLOW_LIBERTY) typical $::env(TYPICAL_LIBERTY) fast $::env(FAST_LIBERTY)]

foreach lef $lef_files {
  read_lef $lef
}
if {$step ni {layout parasitics}} {
  if {![info exists corner_libraries($step)]} {
    error "views: unknown step $step"
  }
  foreach lib $corner_libraries($step) {
    read_liberty $lib
  }
}
if {$step ne "parasitics"} {
  read_db $revision_dir/6_final.odb
}

# corner-free views
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/${design}_power.v

  # pin order, south edge west to east, then west edge south to north
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list \
      south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}] \
      north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set offset [expr {$edge in {south north} ? $x - [$die xMin] : $y - [$die yMin]}]
    lappend rows [list $edge $offset [$bterm getName] [[$box getTechLayer] getName] $x $y]
  }
  set file [open $view_dir/$design.pins w]
  puts $file "pin edge layer offset_um x_um y_um"
  foreach edge {south west north east} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge offset name layer x y
      puts $file [format "%s %s %s %.3f %.3f %.3f" $name $edge $layer \
        [expr {$offset / $unit}] [expr {$x / $unit}] [expr {$y / $unit}]]
    }
  }
  close $file
  exit
}

# parasitics in OpenROAD from the DEF, as sign-off extracts them, with the
# kit's via resistance; the layout tool's own extraction read 1.8% more
# capacitance on the same layout
if {$step eq "parasitics"} {
  read_def $revision_dir/final/final.def
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $view_dir/${design}_typical.spef
  exit
}

# Sign-off extracts once with the kit's nominal rules and scales every
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, the spread
# of the kit's other rule sets ('signoff help timing', corners; the C_UNIT of
# sign-off's parasitics/CORNER.spef). The factors are corner_cap_scale of the
# settings, and the views carry them in C_UNIT as sign-off does.
set corner $step
set scale [dict get $corner_cap_scale $corner]
set spef $view_dir/${design}_$corner.spef
if {$scale != 1} {
  set source [open $view_dir/${design}_typical.spef r]
  set target [open $spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  if {!$scaled} {
    error "views: no *C_UNIT 1 PF line in the nominal SPEF"
  }
  fcopy $source $target
  close $source
  close $target
}
read_spef $spef

# timing with the built tree, one corner a session: with several corners
# loaded the fast model would take the slow corner's clock-to-output
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
puts [format "views: %s setup %.3f ns, hold %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# mean arrival at the registers, which the port budgets count from
set file [open $view_dir/${design}_$corner.clocks w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $file [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $file
