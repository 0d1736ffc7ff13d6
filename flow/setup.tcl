set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(NUM_THREADS)
read_cell_lefs

# slow corner, and the fast one for hold where a stage asks for it
if {![info exists corners]} {
  set corners {slow}
}
define_corners {*}$corners
foreach corner $corners {
  read_cell_libraries [dict get {slow SS fast FF} $corner] -corner $corner
}

# cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc read_stage {stage} {
  global build_dir
  read_db $build_dir/$stage/fetx.odb
  read_constraints
}

# the lane pins are judged one corner at a time by their own report, because with both corners loaded the
# forwarded clocks' latency mixes them. their launch cells are kept from repair, so the flow leaves them out
proc read_constraints {} {
  read_sdc constraints/fetx_func.sdc
  if {[llength [sta::corners]] > 1} {
    set_false_path -to [get_ports {lane*_data* lane*_valid}]
  }
}

# design repair with the test inputs free. the functional case analysis holds scan_en and test_mode
# constant, and the repair then passes over slew and capacitance on their own trees (a scan_en branch
# 8.6 ps over the slew limit at sign-off in route-8v)
proc repair_design_test_free {args} {
  set test_ports [get_ports {test_mode scan_en}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}

proc write_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/fetx.odb
  write_def $build_dir/$stage/fetx.def
  write_verilog $build_dir/$stage/fetx.v
}

proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # the mesh layers have no resistance in the platform, so give them the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ties and buffers left without a load go, with their own dead inputs
proc remove_dead_drivers {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# lane pin structure
proc driver_inst {net} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc master_of {inst} {
  return [expr {$inst eq "" ? "" : [[$inst getMaster] getName]}]
}

# true where a lane pin hangs on a port buffer and a launch xor, with one inverter from a register on
# each xor input that is not tied
proc launch_structure {port} {
  set buffer [driver_inst [$port getNet]]
  if {![string match BUF* [master_of $buffer]]} {
    return 0
  }
  set xor [driver_inst [[$buffer findITerm A] getNet]]
  if {![string match XOR2* [master_of $xor]] || ![string match *.u_launch.* [$xor getName]]} {
    return 0
  }
  set registers 0
  foreach pin {A B} {
    set inverter [driver_inst [[$xor findITerm $pin] getNet]]
    if {[string match TIE* [master_of $inverter]]} {
      continue
    }
    if {![string match INV* [master_of $inverter]]} {
      return 0
    }
    if {![regexp {^SDF[HL]x} [master_of [driver_inst [[$inverter findITerm A] getNet]]]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

# worst and total negative slack by clock, for each loaded corner and both checks
proc write_slack_table {file mode} {
  set report [open $file w]
  puts $report [format "%-6s %-6s %-6s %-12s %10s %12s %9s" mode corner check clock wns_ps tns_ps failing]
  foreach corner [sta::corners] {
    set corner_name [$corner name]
    foreach {check delay} {setup max hold min} {
      foreach clock [all_clocks] {
        set groups [find_timing_paths -path_delay $delay -corner $corner_name -to $clock]
        if {![llength $groups]} {
          continue
        }
        set worst [tcl::mathfunc::min {*}[lmap path $groups { get_property $path slack }]]
        set failing [find_timing_paths -path_delay $delay -corner $corner_name -to $clock \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
          set total [expr {$total + [get_property $path slack]}]
        }
        puts $report [format "%-6s %-6s %-6s %-12s %10.1f %12.1f %9d" $mode $corner_name $check [get_name $clock] \
          $worst $total [llength $failing]]
      }
    }
  }
  close $report
}

# slack by clock, paths, cells by threshold voltage and area of a stage
proc write_reports {stage} {
  global build_dir
  write_slack_table $build_dir/$stage/timing.txt func
  report_checks -path_delay max -group_path_count 5 > $build_dir/$stage/paths.txt
  report_checks -path_delay min -group_path_count 5 > $build_dir/$stage/hold_paths.txt
  foreach corner [sta::corners] {
    set name [$corner name]
    report_checks -path_delay min -corner $name -group_path_count 3 -endpoint_path_count 1 > $build_dir/$stage/hold_$name.txt
  }

  # cells and threshold voltages
  set block [ord::get_db_block]
  set counts {standard 0 macro 0 physical 0 L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      dict incr counts physical
    } else {
      dict incr counts standard
      regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
      dict incr counts $flavour
    }
  }
  set report [open $build_dir/$stage/cells.txt w]
  dict for {kind count} $counts {
    puts $report [format "%-9s %7d" $kind $count]
  }
  puts $report [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts standard]}]]
  close $report
  report_design_area > $build_dir/$stage/area.txt
  report_design_area
}

# detailed routing on the signal layers, with its markers written to the stage's report
proc route_detailed {report} {
  global route_end_iterations
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $route_end_iterations -verbose 1
}

# fill, detailed routing with its finishing rounds, and the stage's layout. the finishing hook runs at
# global level and reads route_report and route_finish_rounds there
proc route_stage {stage args} {
  global build_dir fill_cells route_report route_finish_rounds
  filler_placement $fill_cells
  global_connect
  if {"-check_placement" in $args} {
    check_placement -verbose
  }

  file mkdir $build_dir/$stage
  set route_report $build_dir/$stage/drc.rpt
  route_detailed $route_report
  set route_finish_rounds 3
  tool_hook route_finish

  write_stage $stage
}

# options of the router's own, kept with the tool settings
proc tool_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}
