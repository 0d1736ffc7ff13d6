set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage scan_eco
set_parasitics
tool_hook repair_options
read_spef $build_dir/scan_eco/fetx.spef

# slew, capacitance and hold left after routing, mended in place and routed again where cells changed.
# the fill comes out first, since it holds every free site
remove_fillers
global_route -start_incremental
repair_design_test_free -slew_margin 5
# hold at the fast corner on extracted wires, missed by a few picoseconds on estimates
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
route_stage eco
