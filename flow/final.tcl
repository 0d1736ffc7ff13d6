set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage eco
set_parasitics

# forwarded clock trim
# with every forwarded-clock cell SLVT the lane window sat early at SS in each layout from route-9i to
# route-9q, hold above setup on every lane. the clock's inverter takes the data's LVT cell on the routed
# layout, which moves the rising edge about 2.5 ps later at SS and 1 ps at FF. both cells have one
# footprint and one set of pins, so no wire changes
set block [ord::get_db_block]
set lane_clock_inverter INVx2_ASAP7_75t_L
set inverter_master [[ord::get_db] findMaster $lane_clock_inverter]
foreach lane {0 1 2 3} {
  set cell [[[[$block findBTerm lane${lane}_clk] getNet] getFirstOutput] getInst]
  foreach kind {BUF XOR INV} {
    if {![string match ${kind}* [[$cell getMaster] getName]]} {
      error "final: lane $lane forwarded clock reaches [$cell getName] ([[$cell getMaster] getName]), not a $kind cell"
    }
    if {$kind ne "INV"} {
      set cell [[[$cell findITerm A] getNet] getFirstOutput]
      set cell [$cell getInst]
    }
  }
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster $inverter_master
  $cell setDoNotTouch $kept
  puts "final: lane $lane forwarded clock inverter [$cell getName] is $lane_clock_inverter"
}

# the layout is written ahead of extraction, which drops the router's patches
write_stage final

# shorts that the router left would stop extraction, and the route's own report lists them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final/fetx.spef
read_spef $build_dir/final/fetx.spef
write_reports final
