set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage groute
set_parasitics
read_guides $build_dir/groute/fetx.guide

# fill and decap go in ahead of the wires, so the router keeps its spacing to them
filler_placement $fill_cells
global_connect
check_placement -verbose

file mkdir $build_dir/route
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $route_end_iterations -verbose 1
set route_finish_rounds 3
tool_hook route_finish

write_stage route
