set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set tool_cts_options {}
tool_hook cts_options

read_stage place
set_parasitics

# clock wires are routed on M5 and above, with a third of the resistance of the default estimate
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$tool_cts_options

# the forwarded rising edge leaves through the falling-edge toggle, a slower flop on the slower edge of the
# tree, so that flop takes its clock from higher up its lane tree to keep the lane pins centred
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match *.u_launch.fall_toggle* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $forward_clock_tap_levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $inst setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $net
  $inst setDoNotTouch 1
  puts "cts: [$inst getName] clocked from [$net getName], $level levels up"
}

# port budgets count from the built tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
write_reports cts
