source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_stage floorplan
set_parasitics

# a first placement orders the chains by location
global_placement -density $place_density
stitch_scan_chains

# ports are buffered once the chains reach scan_in and scan_out. the launch xors are kept as written,
# so the keep is lifted while their ports get buffers
set block [ord::get_db_block]
set launch_xors {}
foreach inst [$block getInsts] {
  if {[string match XOR2x2* [[$inst getMaster] getName]] && [string match *.u_launch.* [$inst getName]]} {
    lappend launch_xors $inst
    $inst setDoNotTouch 0
  }
}

# test_mode, scan_en and scan_clk are held by case analysis, so they are freed for their port buffers
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]

# synthesis sizes some lane outputs with an inverter pair between the launch xor and the port buffer,
# which made half of the data pins of route-10a about 16 ps later than the rest. the pair is taken out,
# so every lane pin has the same cells behind it
set lane_pins {}
foreach port [$block getBTerms] {
  if {[regexp {^lane[0-3]_(data\[[0-9]+\]|valid|clk)$} [$port getName]]} {
    lappend lane_pins $port
  }
}

set inverter_pairs 0
foreach port $lane_pins {
  set buffer [driver_inst [$port getNet]]
  if {![string match BUF* [master_of $buffer]]} {
    continue
  }
  set buffer_input [$buffer findITerm A]
  set outer_net [$buffer_input getNet]
  set outer [driver_inst $outer_net]
  if {![string match INV* [master_of $outer]] || [llength [$outer_net getITerms]] != 2} {
    continue
  }
  set inner_net [[$outer findITerm A] getNet]
  set inner [driver_inst $inner_net]
  if {![string match INV* [master_of $inner]] || [llength [$inner_net getITerms]] != 2} {
    continue
  }
  set source_net [[$inner findITerm A] getNet]
  set xor [driver_inst $source_net]
  if {![string match XOR2* [master_of $xor]] || ![string match *.u_launch.* [$xor getName]]} {
    continue
  }
  $buffer_input disconnect
  odb::dbInst_destroy $outer
  odb::dbInst_destroy $inner
  odb::dbNet_destroy $outer_net
  odb::dbNet_destroy $inner_net
  $buffer_input connect $source_net
  incr inverter_pairs
}

# every lane pin must now be driven by register, inverter, xor and port buffer
set malformed {}
foreach port $lane_pins {
  if {![launch_structure $port]} {
    lappend malformed [$port getName]
  }
}
if {[llength $malformed]} {
  error "place: [llength $malformed] lane pins are not driven by register, inverter, xor and buffer, such as [lrange $malformed 0 4]"
}
puts "place: lane inverter pairs removed $inverter_pairs, [llength $lane_pins] lane pins driven by register, inverter, xor and buffer"

# each lane pin is driven by register, inverter, xor and port buffer. data and forwarded clock get the same
# kinds of cell, join the lane fence and are kept from repair, which would otherwise size or pad them apart.
# the forwarded clock's registers, xor and buffer are SLVT and the rest LVT, which puts the clock's
# rising edge mid-way between data changes at both corners. with the data's cells alone the falling
# tree edge and the falling-edge toggle leave it about 24 ps late at SS and 16 ps at FF (route-9b).
# with the clock's inverter SLVT too it sat early at SS from route-9i to route-9q, and the LVT
# inverter moves it about 2.5 ps later at SS and 1 ps at FF (route-9r)
set data_masters {SDFH SDFHx2_ASAP7_75t_L SDFL SDFLx2_ASAP7_75t_L INV INVx2_ASAP7_75t_L XOR XOR2x2_ASAP7_75t_L BUF BUFx4_ASAP7_75t_L}
set clock_masters {SDFH SDFHx2_ASAP7_75t_SL SDFL SDFLx2_ASAP7_75t_SL INV INVx2_ASAP7_75t_L XOR XOR2x2_ASAP7_75t_SL BUF BUFx4_ASAP7_75t_SL}
set launch_nets {}
set launch_insts {}
foreach lane {0 1 2 3} {
  set group [$block findGroup lane${lane}_launch]
  set launch_cells {}
  set clock_cells {}
  foreach port [$block getBTerms] {
    if {![string match lane${lane}_* [$port getName]]} {
      continue
    }
    set clock_port [expr {[$port getName] eq "lane${lane}_clk"}]
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
        continue
      }
      lappend launch_nets $net
      lappend launch_cells $driver
      if {$clock_port} {
        lappend clock_cells $driver
      }
      if {[regexp {^SDF[HL]} [[$driver getMaster] getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach inst [lsort -unique $launch_cells] {
    regexp {^([A-Z]+)} [[$inst getMaster] getName] -> kind
    set masters [expr {$inst in $clock_cells ? $clock_masters : $data_masters}]
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters [string range $kind 0 3]]]
    lappend launch_insts $inst
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts "place: lane $lane launch cells [llength [lsort -unique $launch_cells]]"

  # the next flop of a chain can lie far off, and its scan input on a kept launch net slowed the
  # forwarded clock of route-8p by up to 42 ps (20 fF on the toggle register of lane 3). each
  # launch register's scan input hangs on a buffer of its own at the register, so every launch
  # register drives the same two inputs, and the scan wire stays free for repair
  set si_buffers 0
  foreach inst [lsort -unique $launch_cells] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set name lane${lane}_launch_si_$si_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
      set scan_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $scan_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $scan_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      $group addInst $buffer
      incr si_buffers
    }
  }
  puts "place: lane $lane scan inputs buffered at $si_buffers launch registers"
}
global_connect

# the launch cells are kept once the chains pass through them
foreach inst $launch_insts {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $launch_nets] {
  $net setDoNotTouch 1
}

# the lane launch registers hang on short trees under the phy mux, about 80 ps ahead of the mean
# scan_clk arrival that the shift-mode port budgets count from, which left lane pin hold short by up
# to 22.5 ps at FF (route-9k). buffers on the mux's scan_clk input move the phy side later in shift
# mode only, since scan_clk is held low in functional mode
set phy_mux [$block findInst u_clock_reset.u_phy_mux.u_cell]
set mux_pin [$phy_mux findITerm B1]
set net [$mux_pin getNet]
set delay_master [[ord::get_db] findMaster $scan_delay_buffer]
$mux_pin disconnect
for {set stage 0} {$stage < $scan_delay_stages} {incr stage} {
  set inst [odb::dbInst_create $block $delay_master scan_clk_delay_$stage]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block scan_clk_delay_${stage}_net]
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[$phy_mux getLocation]
  $inst setPlacementStatus PLACED
}
$mux_pin connect $net

# in shift mode scan_clk reaches every tree through the three root muxes. a repair that clones a
# mux or buffers one branch of scan_clk sets trees apart (by 140 ps between lanes in route-8o),
# more than a chain hop out of a kept launch register can hold, so the port buffer, the nets up to
# the muxes and the muxes themselves are kept as they are
set scan_clock_nets [list [[$block findBTerm scan_clk] getNet]]
set scan_clock_kept {}
while {[llength $scan_clock_nets]} {
  set scan_clock_nets [lassign $scan_clock_nets net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_reset\.u_(core|phy|fab)_mux\.u_cell$} [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend scan_clock_kept [$inst getName]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      $inst setDoNotTouch 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend scan_clock_nets [$out getNet]
        }
      }
    } else {
      error "place: scan_clk reaches [$inst getName] ($master), not a root mux"
    }
  }
}
if {[llength [lsort -unique $scan_clock_kept]] != 3} {
  error "place: scan_clk reaches [llength [lsort -unique $scan_clock_kept]] root muxes, not 3"
}
puts "place: scan_clk kept up to [join [lsort -unique $scan_clock_kept] {, }]"

global_placement -timing_driven -skip_initial_place -density $place_density

# input buffers go back to their pins. timing-driven placement drew some of them 30 to 45 um toward
# their loads (route-9l), and the block's timing model, which lumps a port's wire into its pin
# capacitance, then read those inputs up to 2.6 ps slower than the routed block
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
    continue
  }
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
puts "place: $moved input buffers moved to their pins"
estimate_parasitics -placement

repair_design_test_free

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage place

write_reports place
