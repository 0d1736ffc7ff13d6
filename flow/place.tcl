source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_stage floorplan
set_parasitics

# a first placement orders the chains by location
global_placement -density $place_density
stitch_scan_chains

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# scan_en is held by case analysis, so it is freed for repair to give it a buffer tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage place

# reports
set report [open $build_dir/place/timing.txt w]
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
report_checks -path_delay max -group_path_count 5 > $build_dir/place/paths.txt

# cells and threshold voltages
set block [ord::get_db_block]
set counts {standard 0 macro 0 physical 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts physical
  } else {
    dict incr counts standard
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
  }
}
set report [open $build_dir/place/cells.txt w]
dict for {kind count} $counts {
  puts $report [format "%-9s %7d" $kind $count]
}
puts $report [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts standard]}]]
close $report
report_design_area > $build_dir/place/area.txt
report_design_area
