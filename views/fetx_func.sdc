# copy of constraints/fetx_func.sdc for integration, written by make views
set_units -time ps -capacitance fF

# functional mode, the root muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# functional mode, the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low in functional mode. its level also picks the timing arc of each root mux's and-or
# cell, and left free it lets the timer mix those arcs between the early and the late path of one clock
set_case_analysis 0 [get_ports scan_clk]

# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 1666.6 [get_ports fab_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# phy_tx_clk and the lane clocks
create_clock -name phy_tx_clk -period 1280 [get_ports phy_tx_clk]
set_clock_uncertainty -setup 30 [get_clocks phy_tx_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_tx_clk]

foreach lane {0 1 2 3} {
  set lane_gate [get_pins u_clock_reset.g_lane?$lane?.u_lane_gate.u_cell/GCLK]
  # lane clock at the output of its own clock gate
  create_generated_clock -name lane${lane}_tx -source [get_ports phy_tx_clk] -divide_by 1 $lane_gate
  # forwarded clock, the lane clock inverted by the toggle registers and their xor
  create_generated_clock -name lane${lane}_fwd -source $lane_gate -master_clock lane${lane}_tx -divide_by 1 -invert [get_ports lane${lane}_clk]
}
# the rising toggle's change makes the forwarded clock's falling edge, which no check uses. the xor is
# non-unate, so the timer would also take that change for a rising edge, a second and false clock path to the pins
foreach lane {0 1 2 3} {
  set_disable_timing -from B -to Y [get_cells g_lane?$lane?.u_launch.u_clock_xor.g_bit?0?.u_cell]
}
set_clock_uncertainty -setup 30 [get_clocks lane*_tx]
set_clock_uncertainty -hold 8 [get_clocks lane*_tx]

# the forwarded clocks share the jitter of their data, so only duty-cycle distortion is left
set_clock_uncertainty -setup 5 [get_clocks lane*_fwd]
set_clock_uncertainty -hold 8 [get_clocks lane*_fwd]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] fetx_ports.sdc]

# mac segment bus
set mac_inputs [get_ports {mac_valid mac_client* mac_data* mac_empty* mac_start* mac_end* mac_err*}]
set mac_outputs [get_ports {mac_ready mac_pause*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 330 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 830 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 830 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# lanes, timed at the pins against their forwarded clock
foreach lane {0 1 2 3} {
  set lane_outputs [get_ports "lane${lane}_data* lane${lane}_valid"]
  set_output_delay -clock lane${lane}_fwd -max 600 $lane_outputs
  set_output_delay -clock lane${lane}_fwd -min -600 $lane_outputs
}

# reset ports are asynchronous and reach only the reset synchronizers while test_mode is low
set reset_ports [get_ports {core_rst_n phy_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency 700 -from $reset_ports
set_false_path -hold -from $reset_ports

# core and fabric registers meet only through synchronizers, and 700 ps keeps every crossing inside one core period
set_max_delay -ignore_clock_latency 700 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 700 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core and lane side meet only through synchronizers (fifo pointers, resets, enables, gap settings), bounded alike
set_max_delay -ignore_clock_latency 700 -from [get_clocks core_clk] -to [get_clocks {phy_tx_clk lane*_tx}]
set_max_delay -ignore_clock_latency 700 -from [get_clocks {phy_tx_clk lane*_tx}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {phy_tx_clk lane*_tx}]
set_false_path -hold -from [get_clocks {phy_tx_clk lane*_tx}] -to [get_clocks core_clk]

# lane side and fabric registers never meet in function. the chains run from the lane-side registers to the
# fabric ones and never back, and those hops carry data only while shifting, so they are bounded like the
# crossings above
set_max_delay -ignore_clock_latency 700 -from [get_clocks {phy_tx_clk lane*_tx}] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks {phy_tx_clk lane*_tx}] -to [get_clocks fab_clk]

# scan ports, which the shift mode times
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_in is quiet in functional mode and reaches only scan inputs, which the held scan_en deselects.
# its chains start in every domain, so it is bounded like the reset ports, with no hold check, rather
# than cut, since a false path would leave its hops into the lane side unbounded
set_max_delay -ignore_clock_latency 700 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# the chains carry no functional data, and each ends on a flop of whatever domain lies at its end
set_false_path -to [get_ports scan_out*]
