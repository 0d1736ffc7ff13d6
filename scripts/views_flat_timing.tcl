source [file join [file dirname [file normalize [info script]]] layout.tcl]
set corner $::env(VIEW_CORNER)
set build_dir $::env(BUILD_DIR)
set figures_file $::env(VIEW_FIGURES)
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1010

read_cell_lefs
define_corners $corner
read_cell_libraries [dict get {slow SS typical TT fast FF} $corner] -corner $corner
read_db $build_dir/final/fetx.odb
set ::clock_tree_built 1
read_sdc $build_dir/views/model_constraints/fetx_func.sdc
read_spef $build_dir/final/fetx.spef

# the models leave clock uncertainty to the top, so it is taken out here as well
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

source [file join [file dirname [file normalize [info script]]] views_figures.tcl]

set figures [open $figures_file.new w]
foreach clock {core_clk fab_clk phy_tx_clk} {
  puts $figures [list period $clock [get_property [get_clocks $clock] period]]
}
write_port_figures $figures
foreach lane {0 1 2 3} {
  set clock [get_clocks lane${lane}_fwd]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  lassign [port_arrivals lane${lane}_clk "lane${lane}_fwd ^"] early late
  puts $figures [list clock lane${lane}_clk [expr {$early - $edge}] [expr {$late - $edge}]]
}
close $figures
file rename -force $figures_file.new $figures_file
puts "PASS flat figures $corner: $figures_file"
