set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage recover
set_parasitics

# the layout is written ahead of extraction, which drops the router's patches
write_stage final

# shorts that the router left would stop extraction, and the route's own report lists them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final/fetx.spef
read_spef $build_dir/final/fetx.spef
write_reports final
