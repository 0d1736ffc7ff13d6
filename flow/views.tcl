# one corner a session: with both loaded, the fast view takes the slow corner's clock-to-output
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final/fetx.odb
read_sdc constraints/fetx_func.sdc
read_spef $build_dir/final/fetx.spef

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -corner $::env(VIEW_CORNER) -library_name fetx_$::env(VIEW_CORNER) $view_dir/fetx_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fetx.lef
}
