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
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[regexp {u_(core|phy|fab)_mux\.u_cell$} [string map {\\ {}} [$source getName]] -> root]} {
      return $root
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no root mux found for the clock of [$inst getName]"
}

proc stitch_scan_chains {} {
  global scan_chains scan_end_exclude scan_root_order
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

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

    # a chain never ends on a synchronizer flop, which the crossing checks would take for a new crossing
    set last [expr {[llength $order] - 1}]
    while {[regexp $scan_end_exclude [[lindex $order $last 0] getName]]} {
      incr last -1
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

# ties and buffers left without a load go, with their own dead inputs
proc remove_dead_drivers {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}
