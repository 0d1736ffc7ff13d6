set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings.tcl
set_thread_count $::env(NUM_THREADS)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# slow corner, and the fast one for hold where a stage asks for it
if {![info exists corners]} {
  set corners {slow}
}
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    # the kit's own releases, named in full because a later FF release of the RVT cells sits beside them
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # the macro has a typical view only, which the constraints derate
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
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

# slack by clock, paths, cells by threshold voltage and area of a stage
proc write_reports {stage} {
  global build_dir
  set report [open $build_dir/$stage/timing.txt w]
  puts $report [format "%-12s %10s %12s %9s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set groups [find_timing_paths -path_delay max -to $clock]
    if {![llength $groups]} {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap path $groups { get_property $path slack }]]
    set failing [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $report [format "%-12s %10.1f %12.1f %9d" [get_name $clock] $worst $total [llength $failing]]
  }
  close $report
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

# options of the router's own, kept with the tool settings
proc tool_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}
