# floorplan
set core_utilization 0.62
set core_aspect 1.2
set core_width 233.982
set core_height 195.210
set core_margin 2.16
set site_width 0.054
set row_height 0.27

# macro field
set macro_channel 16.2
set macro_back_gap 2.16
set macro_halo 1.08
set macro_orientations {MY R0 MY R0}
set east_share 0.80

# pins
set pin_length 0.2
set pin_west_layer M4
set pin_east_layer M4
set pin_north_layer M5
set pin_south_layer M5
set pin_north_span 40.0

# lane launch fences
set launch_fence_width 5.4

# taps and power grid
set tap_distance 24
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set macro_strap_pitch 2.16
set macro_strap_m7_pitch 4.32
# the macro grid reaches past each macro by less than the rows' cut, so the core straps cover the
# rails just beyond it
set macro_grid_halo 0.54
set strap_m7_width 0.544
set strap_m7_pitch 20.0
set mesh_width 1.6
set mesh_pitch 10.0

# scan
set scan_chains 16
set scan_end_exclude {_sync\.capture}
# root muxes from the latest tree in shift mode to the earliest
set scan_root_order {core phy fab}
# delay on scan_clk ahead of the phy mux
set scan_delay_buffer BUFx2_ASAP7_75t_R
set scan_delay_stages 4

# placement
set place_density 0.70

# clock trees
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40
# launch trees, two half-column buffers under a centre buffer, west of each launch fence
set lane_centre_buffer BUFx16f_ASAP7_75t_SL
set lane_spine_buffer BUFx16f_ASAP7_75t_SL
set lane_spine_offset 0.54
set cts_setup_margin 20
set setup_margin 5
set hold_margin 5
# threshold recovery after routing: setup slack kept at the slow corner, and the slack above which
# a cell takes one class step in each round
set recover_setup_margin 15
set recover_guards {150 100 70 50 35 25}
# shift-mode hold is repaired before routing only, so it keeps more in hand for what routing adds
set scan_hold_margin 15

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set route_adjustment_m2 0.45
set route_adjustment_upper 0.10
set route_end_iterations 64

# fill
set fill_cells {DECAP* FILLER*}
