set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set tool_cts_options {}
tool_hook cts_options

read_stage place
set_parasitics
tool_hook repair_options

# clock wires are routed on M5 and above, with a third of the resistance of the default estimate
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$tool_cts_options
source $flow_dir/clock_lanes.tcl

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
