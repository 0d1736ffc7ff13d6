set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage groute
set_parasitics
read_guides $build_dir/groute/fetx.guide

# fill and decap go in ahead of the wires, so the router keeps its spacing to them
route_stage route -check_placement

# parasitics of the routed metal for the repair of the next stage, taken after the layout is written,
# since extraction drops the router's patches. shorts that the router left would stop it
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/route/fetx.spef
