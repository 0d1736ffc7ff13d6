set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# the routed layout in shift mode, with the final extraction
read_db $build_dir/final/fetx.odb
read_sdc constraints/fetx_shift.sdc
set_parasitics
read_spef $build_dir/final/fetx.spef
write_slack_table $build_dir/final/timing_shift.txt shift
report_checks -path_delay min -group_path_count 5 > $build_dir/final/hold_paths_shift.txt
