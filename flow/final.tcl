set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage route
set_parasitics

filler_placement $fill_cells
global_connect
check_placement -verbose

# parasitics from the routed metal, for the reports and the hand-off
file mkdir $build_dir/final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/fetx.spef
read_spef $build_dir/final/fetx.spef

write_stage final
write_reports final
