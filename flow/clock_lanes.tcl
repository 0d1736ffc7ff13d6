# lane launch trees
# each lane's launch registers and toggle registers hang on a two-level tree of their own, built by
# script over the launch column: a centre buffer fed from the top of the lane tree drives one buffer
# in the middle of each half column, and those drive the registers. the stock tree spread the
# launch registers of route-8v over ten to thirteen leaf buffers, 19 to 27 ps apart
set block [ord::get_db_block]
set db [ord::get_db]
set spine_master [$db findMaster $lane_spine_buffer]
set centre_master [$db findMaster $lane_centre_buffer]

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc new_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

foreach lane {0 1 2 3} {
  set gate [sta::sta_to_db_inst [get_cells u_clock_reset.g_lane?$lane?.u_lane_gate.u_cell]]
  set top [[$gate findITerm GCLK] getNet]

  # the top of the lane tree is the net after the tree's first buffer
  set first [net_sinks $top]
  if {[llength $first] == 1} {
    set first [[lindex $first 0] getInst]
    if {[string match BUF* [[$first getMaster] getName]]} {
      set top [[$first findITerm Y] getNet]
    }
  }

  # launch and toggle registers of the lane
  set group [$block findGroup lane${lane}_launch]
  set registers {}
  foreach inst [$group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] < 134} {
    error "clock_lanes: lane $lane has [llength $registers] launch registers, not 134 or more"
  }

  # column extent, and the buffers west of it
  set y_values {}
  set x_values {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend x_values [ord::dbu_to_microns [$box xMin]]
    lappend y_values [ord::dbu_to_microns [$box yMin]]
  }
  set x0 [tcl::mathfunc::min {*}$x_values]
  set y0 [tcl::mathfunc::min {*}$y_values]
  set y1 [tcl::mathfunc::max {*}$y_values]
  set middle [expr {($y0 + $y1) / 2.0}]
  set buffer_x [expr {$x0 - $lane_spine_offset - [ord::dbu_to_microns [$spine_master getWidth]]}]

  set centre [new_clock_buffer $centre_master lane${lane}_launch_centre $top $buffer_x $middle]
  set lower [new_clock_buffer $spine_master lane${lane}_launch_lower $centre $buffer_x [expr {($y0 + $middle) / 2.0}]]
  set upper [new_clock_buffer $spine_master lane${lane}_launch_upper $centre $buffer_x [expr {($middle + $y1) / 2.0}]]

  # registers move to their half's buffer, and the stock leaves they leave behind are removed
  set old_nets {}
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    lappend old_nets [$clock_pin getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    if {[ord::dbu_to_microns [[$inst getBBox] yMin]] < $middle} {
      $clock_pin connect $lower
    } else {
      $clock_pin connect $upper
    }
    $inst setDoNotTouch $kept
  }
  set count [llength [$block getInsts]]
  foreach name [lsort -unique [lmap net $old_nets { $net getName }]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_drivers $net
    }
  }
  set removed [expr {$count - [llength [$block getInsts]]}]
  # repair keeps off the launch tree
  foreach net [list $centre $lower $upper] {
    $net setDoNotTouch 1
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
  puts "clock_lanes: lane $lane [llength $registers] registers on a two-level launch tree, $removed stock buffers removed"
}
