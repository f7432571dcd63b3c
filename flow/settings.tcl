# design and build
set design iowa_mqm
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_func $::env(SDC_FUNC)
set synth_netlist $build_dir/synth/synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
  set synth_netlist $::env(SYNTH_NETLIST)
}

# libraries
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {[info exists ::env(SRAM_DIR)]} {
  set sram_dir $::env(SRAM_DIR)
}
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set lef_files [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}

set corners {slow fast}
set lib_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set lib_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend lib_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend lib_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# the clock gates are instantiated by hand and stay as they are
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

set site CoreSite
set tie_low_cell {sg13g2_tielo L_LO}
set tie_high_cell {sg13g2_tiehi L_HI}

# timing
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set setup_margin 0.0
set place_setup_margin 0.2
set hold_margin 0.1
set report_paths 10
set report_ends 1000

# floorplan: outline
set core_utilization 0.62
set core_aspect 2.0
set core_space 10.0
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set tree_repair_growth 0.15
set spare_share 0.02

# the outline is fixed at RTL freeze: {core width, core height} in um, empty until then
set frozen_core {3419.04 1708.56}

# floorplan: macros
set macro_edge_space 40.0
set macro_channel 130.0
set macro_pair_space 40.0
set macro_stack_space 40.0
set macro_halo 3.0
set channel_join_reach 50.0
set channel_depth 3

# kinds by master and instance path; banks are numbered by the path's last index
set macro_kinds {
  group_table     RM_IHPSG13_1P_512x32_c2_bm_bist {.}
  descriptor_high RM_IHPSG13_2P_512x32_c2_bm_bist {.}
  descriptor_low  RM_IHPSG13_2P_512x16_c2_bm_bist {desc}
  link            RM_IHPSG13_2P_512x16_c2_bm_bist {link}
  copy_count      RM_IHPSG13_2P_512x16_c2_bm_bist {count|copy}
}

# columns west to east along the north edge, top to bottom in each, with the side the pins face
set macro_columns {
  {group_table:0 group_table:1}         east
  {descriptor_high:0}                   east
  {descriptor_low:0 descriptor_low:1}   west
  {link:0 link:1}                       east
  {descriptor_high:1}                   west
  {descriptor_high:2}                   east
  {link:2 link:3}                       west
  {descriptor_low:2 descriptor_low:3}   east
  {descriptor_high:3}                   west
  {copy_count:0 copy_count:1}           east
  {copy_count:2 copy_count:3}           west
}

# floorplan: pins
set pin_layer(south) Metal2
set pin_layer(west) Metal3
set pin_span(south) {0.06 0.94}
set pin_group_gap 8

# power grid
set rail_width 0.44
set top1_width 2.2
set top1_pitch 75.6
set top1_offset 13.6
set top2_width 2.2
set top2_pitch 75.6
set top2_offset 13.6
set macro_supply_pins {VDD! VDDARRAY! VSS!}

# placement
set place_density 0.58
set spare_cluster {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1    4
  sg13g2_nand2_1   3
  sg13g2_nor2_1    3
  sg13g2_inv_1     2
  sg13g2_xnor2_1   2
  sg13g2_and2_1    1
  sg13g2_or2_1     1
  sg13g2_a21oi_1   1
}
set spare_reach 200.0
set spare_margin 15.0
set port_buffer_cell sg13g2_buf_4
# nets that revision A1 connects to, which no repair may buffer or take apart
set a1_kept_nets {
  u_queue_manager.u_admission.ad_was_empty
  u_queue_manager.u_dequeue.handoff_match
  u_queue_manager.u_copy_count.departure_in_record
  u_queue_manager.u_copy_count.count_read_zero
  u_register_file.error_write
}
# sign-off loads every wire 1.12 times at slow, and the macros' input slew
# limit is 0.38 ns at fast, so repairs keep a fifth of each limit in hand
set repair_slew_margin 20
set tie_pins_per_cell 2
set scan_chains {clk 15 axi_clk 1}
set scan_enable_port scan_en
set synchronizer_inputs {rst_n axi_rst_n}

# clock tree
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster_size 8
set tree_max_skew 0.15
set tree_delay_cell sg13g2_dlygate4sd3_1
set tree_delay_step 0.45
set tree_trim_cell sg13g2_buf_2
set tree_balance_margin 0.05
set tree_sink_slew 0.15
set tree_cluster_diameter 80
set reset_delay_cell sg13g2_dlygate4sd3_1
set reset_delay_cells 2

# routing
set min_routing_layer Metal1
set max_routing_layer Metal5
set min_signal_route_layer Metal2
set layer_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# routed repair
# with extract_corners the flow read sign-off's worst 100 endpoints at most
# 0.026 ns kinder in setup and 0.010 ns in hold, on the layouts of run r08 and
# commit 48bc046 (record of run r10), so the setup margin is that residual
# rounded up to 10 ps and the hold margin keeps 10 ps more
set eco_setup_margin 0.03
set eco_hold_margin 0.02
set eco_slew_margin $repair_slew_margin
set eco_diode_pins {A_ADDR* B_ADDR*}

# libraries and timing set-up for each stage
proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_timing_context {{tree_built 0}} {
  # the port budgets follow the tree's mean arrival once it is built
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_func
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl

  # the platform's via resistance is a tenth of the kit's figure per cut, so
  # estimates and extraction take the kit's, as sign-off does
  foreach {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  set_dont_use $::dont_use_cells
}

# extraction as sign-off reads it: the kit's rules and via resistance at
# nominal, with the capacitance scaled for each corner
set extraction_rules $platform_dir/rcx_patterns.rules
set corner_cap_scale {slow 1.12 typical 1.0 fast 0.88}

proc extract_corners {spef_dir} {
  file mkdir $spef_dir
  foreach {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef_dir/nominal.spef
  foreach corner $::corners {
    set scale [dict get $::corner_cap_scale $corner]
    set in [open $spef_dir/nominal.spef r]
    set out [open $spef_dir/$corner.spef w]
    set done 0
    while {[gets $in line] >= 0} {
      if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set done 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$done} {
      error "extract_corners: no C_UNIT line in $spef_dir/nominal.spef"
    }
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# the registers at the ends of the AD decision and DQ head paths, which the
# A1 gates lengthen, are repaired with 0.5 ns more setup uncertainty than the
# functional constraints' 0.23 ns, so that A1 finds that time in hand
set a1_reserve 0.5
set setup_uncertainty 0.23
set a1_reserve_registers {
  u_queue_manager.u_admission.enqueue_admit
  u_queue_manager.u_admission.enqueue_was_empty
  u_queue_manager.u_admission.event_valid
  u_queue_manager.u_dequeue.stage2_slot
  u_queue_manager.u_dequeue.descriptor_read_slot
}

proc a1_reserve_pins {} {
  set pins {}
  foreach register $::a1_reserve_registers {
    lappend pins {*}[get_pins -quiet "$register*/CLK"]
  }
  if {$pins eq {}} {
    error "repair: no register of the A1 reserve found"
  }
  return $pins
}

proc repair_setup {margin} {
  set pins [a1_reserve_pins]
  set_clock_uncertainty -setup [expr {$::setup_uncertainty + $::a1_reserve}] $pins
  repair_timing -setup -setup_margin $margin
  set_clock_uncertainty -setup $::setup_uncertainty $pins
}

proc report_corner_timing {prefix} {
  set summary {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend summary [format "%s: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns" $corner $wns $tns $hold]
    report_checks -corner $corner -path_delay max -group_path_count $::report_paths \
      -fields {fanout capacitance slew} -format full_clock_expanded > $prefix.$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count $::report_paths > $prefix.$corner.hold.rpt
    report_checks -corner $corner -path_delay max -group_path_count $::report_ends -format end \
      -unique_paths_to_endpoint -digits 4 > $prefix.$corner.ends.rpt
    report_checks -corner $corner -path_delay min -group_path_count $::report_ends -format end \
      -unique_paths_to_endpoint -digits 4 > $prefix.$corner.hold_ends.rpt
  }
  set file [open $prefix.summary.rpt w]
  foreach line $summary {
    puts "timing: $line"
    puts $file $line
  }
  close $file
}

# repair buffers join no group, so those that serve only a channel's cells or
# macros are added to its group before each legalization. Repair reuses
# buffers on other nets, so earlier members are judged again too.
proc distance_to_group {inst group} {
  lassign [$inst getLocation] x y
  set best {}
  foreach box [[$group getRegion] getBoundaries] {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc join_channel_groups {} {
  set block [ord::get_db_block]
  set halo [expr {round(($::macro_halo + 1.0) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  array set owner {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq {}} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set bbox [$inst getBBox]
        if {[$bbox yMax] > [$box yMin] && ([$bbox xMax] >= [$box xMin] - $halo && [$bbox xMax] <= [$box xMin]
            || [$bbox xMin] <= [$box xMax] + $halo && [$bbox xMin] >= [$box xMax])} {
          set owner($inst) $group
        }
      }
    }
  }
  set joined 0
  set left 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [$inst isFixed] || [$inst isDoNotTouch]} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          lappend outputs [$iterm getNet]
        }
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        continue
      }
      set target {}
      foreach other [[lindex $inputs 0] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [info exists owner($driver)]} {
          set target $owner($driver)
        }
      }
      if {$target eq {}} {
        set groups {}
        set output [lindex $outputs 0]
        foreach other [$output getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set load [$other getInst]
          if {[info exists owner($load)]} {
            lappend groups $owner($load)
          } elseif {[$load getGroup] ne "NULL"} {
            lappend groups [$load getGroup]
          } else {
            lappend groups none
          }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "none" && [llength [$output getBTerms]] == 0} {
          set target $groups
        }
      }
      # a buffer that repair put far from the channel of its loads stays out
      # of it, or legalization would carry it across the die
      if {$target ne {} && [distance_to_group $inst $target] > $::channel_join_reach * [[ord::get_db_tech] getDbUnitsPerMicron]} {
        set target {}
      }
      set current [$inst getGroup]
      if {$current ne "NULL" && $current ne $target} {
        $current removeInst $inst
        incr left
      }
      if {$target ne {} && $current ne $target} {
        $target addInst $inst
        incr joined
      }
    }
  }
  puts "channels: $joined buffers joined a channel's group, $left left one"
}

proc set_route_settings {} {
  set_routing_layers -signal $::min_signal_route_layer-$::max_routing_layer -clock $::min_signal_route_layer-$::max_routing_layer
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# detailed route, then diodes and the route again for what it left
# the router goes on from its own wires when called again, but a knot that
# two calls leave stays, so from then on the nets named in the report lose
# their wires and are routed afresh
proc route_until_clean {report_file} {
  set block [ord::get_db_block]
  for {set call 0} {$call < 4} {incr call} {
    detailed_route -output_drc $report_file -bottom_routing_layer $::min_routing_layer \
      -top_routing_layer $::max_routing_layer -droute_end_iter 64 -verbose 1
    set file [open $report_file r]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type} $text]
    if {$violations == 0} {
      return
    }
    puts "route: $violations violations after call [expr {$call + 1}]"
    if {$call >= 1} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch $nets $net] < 0} {
          lappend nets $net
        }
      }
      global_route -start_incremental
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      puts "route: [llength $nets] nets of the report routed afresh"
    }
  }
}

proc finish_route {report_file} {
  route_until_clean $report_file
  for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin $::antenna_margin
    filler_placement $::fill_cells
    global_connect
    route_until_clean $report_file
  }
}

# a revision's own settings and procedures (B0's in flow/b0/), read after A0's
# so that they take the place of A0's where they differ
if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source $::env(FLOW_OVERLAY)
}
