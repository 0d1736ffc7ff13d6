# the scan twin has two more pins, so each flop is rebuilt under its own name
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> edge size flavour]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# the root mux that a register's clock comes through, across buffers and clock gates
proc clock_root {inst} {
  set top [lindex [clock_path $inst] end]
  if {$top ne "" && [regexp {u_(core|phy|fab)_mux\.u_cell$} [string map {\\ {}} [$top getName]] -> root]} {
    return $root
  }
  error "scan: no root mux found for the clock of [$inst getName]"
}

proc stitch_scan_chains {} {
  global scan_chains scan_root_order
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set barred [synchronizer_flops]

  # scan flops, their places and clock roots
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
      set box [$inst getBBox]
      lappend flops [list $inst $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [clock_root $inst]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  # one vertical strip a chain, up its west half and down its east half
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    set falling {}
    set rising {}
    foreach root $scan_root_order {
      dict set rising $root {}
    }
    foreach flop $strip {
      if {[lindex $flop 1] eq "L"} {
        lappend falling $flop
      } elseif {[dict exists $rising [lindex $flop 4]]} {
        dict lappend rising [lindex $flop 4] $flop
      } else {
        error "scan: clock root [lindex $flop 4] is not in the chain order"
      }
    }

    # falling-edge flops lead the chain, because a rising-edge flop ahead of one would lose a bit each shift.
    # in shift mode every root mux passes scan_clk, and the trees below them differ by up to 170 ps, so the
    # rising-edge flops follow root by root from the latest tree to the earliest. each hop between roots then
    # lands on an earlier clock, which leaves its hold time to the launch delay
    set order [lsort -integer -index 3 $falling]
    set hops 0
    foreach root $scan_root_order {
      set group [dict get $rising $root]
      set half [expr {[llength $group] / 2}]
      set up [lsort -integer -index 3 [lrange $group 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 3 [lrange $group $half end]]
      if {[llength $group] && [llength $order]} {
        incr hops
      }
      set order [concat $order $up $down]
    }

    # a chain never ends on a synchronizer flop or its source, which scan_out would then load as a
    # second reader of the crossing (chains 10 and 12 of route-10d)
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [dict exists $barred [lindex $order $last 0]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $chain holds synchronizer flops and their sources alone"
    }
    set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      [$inst findITerm SE] connect $scan_enable
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    puts "scan: chain $chain has [llength $order] flops and $hops hops between clock roots"
  }
  check_scan_chain_ends [traced_scan_chains] $barred

  # gates that synthesis inferred have their test enable tied low, and must open while shifting
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq "NULL"} {
      $test_enable connect $scan_enable
      continue
    }
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      remove_dead_drivers $old
    }
  }
}

# both stages of every synchronizer, by the names of the wrapper's flops, and the register that feeds
# each first stage through buffers and inverters
proc synchronizer_flops {} {
  global scan_end_exclude
  set block [ord::get_db_block]
  set barred {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $scan_end_exclude $name] || ![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    dict set barred $inst "first stage"

    set second [$block findInst [string map {_sync.capture _sync.q} $name]]
    if {$second eq "NULL"} {
      error "scan: synchronizer [$inst getName] has no second stage"
    }
    dict set barred $second "second stage"

    set net [[$inst findITerm D] getNet]
    set source ""
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set source [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$source eq "" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
      error "scan: synchronizer [$inst getName] is not fed from a register"
    }
    if {![dict exists $barred $source]} {
      dict set barred $source "source of [$inst getName]"
    }
  }
  if {![dict size $barred]} {
    error "scan: no synchronizer flop matches $scan_end_exclude"
  }
  return $barred
}

# an error naming every chain that ends on a barred flop, or whose trace stops short of its scan_out
proc check_scan_chain_ends {orders barred} {
  set ends {}
  dict for {chain flops} $orders {
    set last [lindex $flops end]
    if {![llength $flops]} {
      lappend ends "chain $chain has no flop"
    } elseif {[dict exists $barred $last]} {
      lappend ends [string map {\\ {}} "chain $chain ends on [$last getName], [dict get $barred $last]"]
    } elseif {![reaches_scan_out [[$last findITerm QN] getNet] $chain]} {
      lappend ends [string map {\\ {}} "chain $chain is traced to [$last getName], which does not reach scan_out\[$chain\]"]
    }
  }
  if {[llength $ends]} {
    error "scan: [join $ends {; }]"
  }
  puts "scan: no chain of [dict size $orders] ends on the [dict size $barred] synchronizer flops and sources"
}

proc reaches_scan_out {net chain} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc traced_scan_chains {} {
  global scan_chains
  set orders {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set orders $chain [trace_scan_chain $chain]
  }
  return $orders
}

# the flops of a chain in shift order, through the buffers and inverters on its nets. repair drives
# some scan inputs from clock inverters (CKINV) and hold buffers (HB), which the trace must pass
proc trace_scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDF[HL]x} $master]} {
        lappend order $inst
        lappend nets [[$inst findITerm QN] getNet]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $order
}

# the clock buffers and gates above a register, from its leaf up to the root mux
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    lappend path $source
    set master [[$source getMaster] getName]
    if {[regexp {u_(core|phy|fab)_mux\.u_cell$} [string map {\\ {}} [$source getName]]]} {
      break
    } elseif {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc early_arrival {iterm} {
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

# flops in a nearest-neighbour walk from a point
proc walk_scan_flops {flops x y} {
  set places {}
  foreach flop $flops {
    lappend places [list $flop {*}[$flop getLocation]]
  }
  set order {}
  while {[llength $places]} {
    set best 0
    set distance inf
    set index 0
    foreach place $places {
      lassign $place flop fx fy
      set step [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$step < $distance} {
        set distance $step
        set best $index
      }
      incr index
    }
    lassign [lindex $places $best] flop x y
    set places [lreplace $places $best $best]
    lappend order $flop
  }
  return $order
}

# each tree below its root mux, as parent, children, own flops and early arrival of every node
proc map_clock_tree {flops} {
  global scan_tree
  array unset scan_tree
  foreach flop $flops {
    set scan_tree(early,$flop) [early_arrival [$flop findITerm CLK]]
    set path [clock_path $flop]
    lappend scan_tree(own,[lindex $path 0]) $flop
    set scan_tree(top) [lindex $path end]
    foreach child [lrange $path 0 end-1] parent [lrange $path 1 end] {
      if {[info exists scan_tree(parent,$child)]} {
        break
      }
      set scan_tree(parent,$child) $parent
      lappend scan_tree(children,$parent) $child
    }
    foreach node $path {
      if {![info exists scan_tree(early,$node)]} {
        set output [expr {[string match ICG* [[$node getMaster] getName]] ? "GCLK" : "Y"}]
        set scan_tree(early,$node) [early_arrival [$node findITerm $output]]
      }
    }
  }
}

# latest late and earliest early arrival of the flops below a node, and the flops
proc clock_subtree {node late_ratio} {
  global scan_tree
  if {[info exists scan_tree(span,$node)]} {
    return $scan_tree(span,$node)
  }
  set late -inf
  set early inf
  set flops {}
  if {[info exists scan_tree(own,$node)]} {
    foreach flop $scan_tree(own,$node) {
      set late [expr {max($late, $late_ratio * $scan_tree(early,$flop))}]
      set early [expr {min($early, $scan_tree(early,$flop))}]
      lappend flops $flop
    }
  }
  if {[info exists scan_tree(children,$node)]} {
    foreach child $scan_tree(children,$node) {
      lassign [clock_subtree $child $late_ratio] child_late child_early child_flops
      set late [expr {max($late, $child_late)}]
      set early [expr {min($early, $child_early)}]
      lappend flops {*}$child_flops
    }
  }
  set scan_tree(span,$node) [list $late $early $flops]
  return $scan_tree(span,$node)
}

# a subtree whose worst hop stays within the budget is walked by location alone. otherwise its own
# flops come first and its children follow, the latest first
proc walk_clock_subtree {node late_ratio budget} {
  global scan_tree
  lassign [clock_subtree $node $late_ratio] late early flops
  set node_early $scan_tree(early,$node)
  set worst [expr {($late - $late_ratio * $node_early) - ($early - $node_early)}]
  if {$node ne $scan_tree(top) && $worst <= $budget} {
    set order [walk_scan_flops $flops {*}$scan_tree(position)]
  } else {
    set order {}
    if {[info exists scan_tree(own,$node)]} {
      set order [walk_scan_flops $scan_tree(own,$node) {*}$scan_tree(position)]
    }
    set children {}
    if {[info exists scan_tree(children,$node)]} {
      foreach child $scan_tree(children,$node) {
        lassign [clock_subtree $child $late_ratio] child_late child_early
        lappend children [list $child [expr {$child_late + $child_early}]]
      }
    }
    foreach child [lsort -real -decreasing -index 1 $children] {
      if {[llength $order]} {
        set scan_tree(position) [[lindex $order end] getLocation]
      }
      lappend order {*}[walk_clock_subtree [lindex $child 0] $late_ratio $budget]
    }
  }
  if {[llength $order]} {
    set scan_tree(position) [[lindex $order end] getLocation]
  }
  return $order
}

# hold in shift mode is lost where a hop's capture clock trails its launch clock, and the fast corner's
# derates count against every branch that the two do not share. so after the trees are built each
# chain keeps its flops and its last flop, and walks each tree so that a hop leaves the trees' shared
# branches only towards earlier clocks
proc order_scan_chains {} {
  global scan_chains scan_root_order scan_tree
  set block [ord::get_db_block]
  # on these trees the late arrival at the fast corner runs about 17% above the early one, derates
  # and slews together, and a hop loses up to 8 ps of hold to skew before it misses the margin
  set late_ratio 1.17
  set skew_budget 8
  set before 0
  set after 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [trace_scan_chain $chain]
    set last [lindex $flops end]

    # falling-edge flops lead in their old order, the rest follow root by root
    set falling {}
    foreach root $scan_root_order {
      dict set rising $root {}
    }
    foreach flop [lrange $flops 0 end-1] {
      if {[string match SDFL* [[$flop getMaster] getName]]} {
        lappend falling $flop
      } else {
        dict lappend rising [clock_root $flop] $flop
      }
    }
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set feed $port_net
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set feed [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set order $falling
    foreach root $scan_root_order {
      set group [dict get $rising $root]
      if {![llength $group]} {
        continue
      }
      map_clock_tree $group
      if {[llength $order]} {
        set scan_tree(position) [[lindex $order end] getLocation]
      } else {
        set scan_tree(position) [[[$feed getFirstOutput] getInst] getLocation]
      }
      lappend order {*}[walk_clock_subtree $scan_tree(top) $late_ratio $skew_budget]
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} {
      error "scan: chain $chain has [llength $flops] flops, its new order [llength $order]"
    }

    # new scan inputs first, then the nets left without a load
    set stale {}
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      # the lane launch registers are kept, but their scan inputs lie off the lane path
      if {$old ne $feed} {
        set kept [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        $scan_input disconnect
        $scan_input connect $feed
        $flop setDoNotTouch $kept
        lappend stale [$old getName]
      }
      set feed [[$flop findITerm QN] getNet]

      # a lane launch register reaches the next flop through its own scan buffer
      foreach iterm [$feed getITerms] {
        if {[$iterm isInputSignal] && [string match lane*_launch_si_* [[$iterm getInst] getName]]} {
          set feed [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {[$feed isDoNotTouch] && $flop ne $last} {
        error "scan: [$flop getName] drives a kept net and has no scan buffer"
      }
    }
    foreach name [lsort -unique $stale] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dead_drivers $net
      }
    }
    set before [expr {$before + [chain_length $flops]}]
    set after [expr {$after + [chain_length $order]}]
  }
  puts [format "scan: chains ordered by clock tree, hops %.0f um before and %.0f um after" \
    [ord::dbu_to_microns $before] [ord::dbu_to_microns $after]]
  check_scan_chain_ends [traced_scan_chains] [synchronizer_flops]
}

proc chain_length {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
