set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# shift-mode hold again, on the routed wires. the shift-hold stage judged it on placement estimates,
# which differ from extraction by up to 90 ps of insertion and not alike in every tree: in route-9i a
# lane FIFO's request into its core-side synchronizer read +9.8 ps there and -31.8 ps at FF once routed
read_db $build_dir/route/fetx.odb
read_sdc constraints/fetx_shift.sdc
unset_case_analysis [get_ports scan_en]
set_parasitics
tool_hook repair_options
read_spef $build_dir/route/fetx.spef

remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
route_stage scan_eco

# parasitics for the functional repair of the next stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/scan_eco/fetx.spef
