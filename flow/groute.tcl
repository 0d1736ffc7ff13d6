set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage scan_hold
set_parasitics
tool_hook repair_options
set_wire_rc -clock -layer $clock_wire_layer

# M2 carries the cells' pin access, so it gives up more of its tracks. M6 alone crosses the macro
# field horizontally, so the upper layers give up fewer
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M6-M7 $route_adjustment_upper
# through wires of the crossbar climb to M6 to cross the macros, and where they climb beside a pin edge they
# crowd the pins' own vias, so a strip along each pin edge gives up most of M5. M6 keeps its tracks there,
# since every wire that crosses a column passes its strip on M6
set pin_edge_strip 3.24
set pin_edge_adjustment 0.85
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x0 [ord::dbu_to_microns [$box xMax]]
    set x1 [expr {$x0 + $pin_edge_strip}]
  } else {
    set x1 [ord::dbu_to_microns [$box xMin]]
    set x0 [expr {$x1 - $pin_edge_strip}]
  }
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M5 -adjustment $pin_edge_adjustment
}

file mkdir $build_dir/groute
global_route -congestion_report_file $build_dir/groute/congestion.rpt -verbose

# repair on routed wires, and route what the repair changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_test_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers take setup slack on a few paths, which a second setup pass wins back
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion_final.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_stage groute
write_guides $build_dir/groute/fetx.guide
write_reports groute
