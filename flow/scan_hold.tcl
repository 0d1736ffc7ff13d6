set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# in shift mode every root mux passes scan_clk, so registers of different functional clocks meet
# on one clock, and the fabric tree runs about 170 ps ahead of the core tree. the enable is left free,
# because the timer passes no edge through a clock gate whose test enable is held at one
read_db $build_dir/cts/fetx.odb
read_sdc constraints/fetx_shift.sdc
unset_case_analysis [get_ports scan_en]
set_parasitics
tool_hook repair_options
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# the chains follow the built trees, so that each hop lands on a clock no later than its own
order_scan_chains
estimate_parasitics -placement

repair_timing -hold -hold_margin $scan_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage scan_hold
write_reports scan_hold
