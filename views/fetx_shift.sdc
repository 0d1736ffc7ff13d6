# copy of constraints/fetx_shift.sdc for integration, written by make views
set_units -time ps -capacitance fF

# shift mode, every root mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode, every clock gate is open and the scan flops shift
set_case_analysis 1 [get_ports scan_en]
# the resets stay released while the chains shift
set_case_analysis 1 [get_ports {core_rst_n phy_rst_n fab_rst_n}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] fetx_ports.sdc]

# every port moves while the chains shift, so all take the chain budget
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(test_mode|scan_en|core_rst_n|phy_rst_n|fab_rst_n)$} [get_name $port]]} {
    lappend shift_inputs $port
  }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
