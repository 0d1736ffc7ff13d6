source [file join [file dirname [file normalize [info script]]] layout.tcl]
source flow/settings.tcl
set def_file $::env(CHECK_DEF)

read_layout "floorplan check" $def_file

set block [ord::get_db_block]
proc plain {name} {
  string map {\\ {}} $name
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $core_aspect) > 0.02} {
  fail [format "outline is %.3f:1, not %.2f:1" $aspect $core_aspect]
}
lassign [cell_areas $block] areas counts
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $core_utilization) > 0.03} {
  fail [format "utilization is %.1f%%, target %.0f%% within 3 points" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
puts [format "outline %.3f x %.3f um, %.3f:1, utilization %.1f%%" [um [$die dx]] [um [$die dy]] $aspect [expr {100 * $utilization}]]

# macros: sixteen, fixed, columns paired pin edge to pin edge, halos clear of cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, not 16"
}
set columns {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [plain [$inst getName]] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro [plain [$inst getName]] leaves the core"
  }
  dict lappend columns [$box xMin] [$inst getOrient]
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  fail "macros stand in [llength $column_x] columns, not 4"
} else {
  set expected {MY R0 MY R0}
  foreach x $column_x orient $expected {
    if {[lsort -unique [dict get $columns $x]] ne $orient} {
      fail "column at [um $x] um is [lsort -unique [dict get $columns $x]], its pins must face the channel ($orient)"
    }
  }
  set width [[[lindex $macros 0] getMaster] getWidth]
  foreach pair {{0 1} {2 3}} {
    set gap [um [expr {[lindex $column_x [lindex $pair 1]] - [lindex $column_x [lindex $pair 0]] - $width}]]
    if {abs($gap - $macro_channel) > 0.06} {
      fail [format "channel between columns %s is %.3f um, not %.3f" $pair $gap $macro_channel]
    }
  }
}
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo && \
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the macro keep-outs"
}

# lane launch cells inside their fences
foreach lane {0 1 2 3} {
  set region [$block findRegion lane${lane}_launch]
  if {$region eq "NULL"} {
    fail "no fence for lane $lane"
    continue
  }
  set fence [lindex [$region getBoundaries] 0]
  set outside 0
  set inside 0
  foreach inst [$block getInsts] {
    if {![string match "g_lane\\\[$lane\\\].u_launch.*" [plain [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      incr outside
    } else {
      incr inside
    }
  }
  if {$outside || !$inside} {
    fail "lane $lane launch: $inside cells in the fence, $outside outside"
  }
}

# pins on their edges and layers, buses in bit order
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc centre {bterm axis} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}
set sides {
  {^mac_} west
  {^(ahb_|core_clk$|core_rst_n$|fab_clk$|fab_rst_n$)} north
  {^(lane[0-3]_|phy_tx_clk$|phy_rst_n$)} east
  {^(scan_|test_mode$)} south
}
set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} {
      set wanted $edge
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  if {[side $bterm] ne $wanted} {
    fail "port $name is on the [side $bterm] edge, not $wanted"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      fail "port $name is on [[$box getTechLayer] getName], above $signal_layers"
    }
  }
}
proc in_order {bus axis} {
  set last -1
  for {set bit 0} {[set bterm [[ord::get_db_block] findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
    set at [centre $bterm $axis]
    if {$at <= $last} {
      fail "$bus\[$bit\] is out of bit order"
      return
    }
    set last $at
  }
}
in_order mac_data y
in_order mac_pause y
foreach lane {0 1 2 3} {
  in_order lane${lane}_data y
  set data [lsort -integer [lmap bterm [$block getBTerms] {
    if {![string match "lane${lane}_data*" [$bterm getName]]} continue
    centre $bterm y
  }]]
  set clock [centre [$block findBTerm lane${lane}_clk] y]
  if {$clock < [lindex $data 0] || $clock > [lindex $data end]} {
    fail "lane${lane}_clk is outside its data pins"
  }
  if {$lane > 0 && [lindex $data 0] < $previous_top} {
    fail "lane $lane pins overlap lane [expr {$lane - 1}]"
  }
  set previous_top [lindex $data end]
  if {$lane == 1} {
    set phy [centre [$block findBTerm phy_tx_clk] y]
    if {$phy < $previous_top} {
      fail "phy_tx_clk is not between lanes 1 and 2"
    }
  }
  if {$lane == 2 && $phy > [lindex $data 0]} {
    fail "phy_tx_clk is not between lanes 1 and 2"
  }
}

# routing layers, with M7 the top signal layer of the specification
set tech [ord::get_db_tech]
set limit [[$tech findLayer M7] getRoutingLevel]
foreach {use layers} [list signal $signal_layers clock $clock_layers] {
  if {[[$tech findLayer [lindex [split $layers -] 1]] getRoutingLevel] > $limit} {
    fail "$use nets route on $layers, above M7"
  }
}

# scan chains, traced through buffers from scan_in to scan_out
proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set flop [next_scan_input [$bterm getNet]]
  set length 0
  set last ""
  set rising_seen 0
  while {$flop ne ""} {
    if {[dict exists $on_chain $flop]} {
      fail "chain $chain meets [plain [$flop getName]] a second time"
      break
    }
    dict set on_chain $flop $chain
    incr length
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      if {$rising_seen} {
        fail "chain $chain has a falling-edge flop behind a rising-edge one"
      }
    } else {
      set rising_seen 1
    }
    set last $flop
    set flop [next_scan_input [[$flop findITerm QN] getNet]]
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  } elseif {[regexp $scan_end_exclude [plain [$last getName]]]} {
    fail "chain $chain ends on the synchronizer flop [plain [$last getName]]"
  }
  lappend lengths $length
}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
    if {![dict exists $on_chain $inst]} {
      fail "scan flop [plain [$inst getName]] is on no chain"
    }
  } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain_flops [plain [$inst getName]]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] > 1.02 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fail "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "scan: $flops flops on [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
