set constraints_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
source [file join [file dirname [file normalize [info script]]] layout.tcl]
set margin_limit 600.0
set data_bits 132
set tree_fanout_limit 100

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  puts "FAIL pin timing: CORNER must be slow or fast"
  exit 1
}
set corner $::env(CORNER)
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1010

# layout and the corner's libraries
set process [dict get {slow SS fast FF} $corner]
read_layout "pin timing $corner" [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}] $process

# a clock net that still drives hundreds of registers means the tree is not built, and clocks stay ideal
set fanout {}
foreach pin [all_registers -clock_pins] {
  dict incr fanout [get_full_name [get_nets -quiet -of_objects $pin]]
}
set largest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
set ::clock_tree_built [expr {$largest > 0 && $largest <= $tree_fanout_limit}]
read_sdc $constraints_dir/fetx_func.sdc

# parasitics
set parasitics [read_parasitics "pin timing $corner"]

puts ""
puts "layout      $::env(DEF)"
puts "corner      $corner"
puts "parasitics  $parasitics"
if {$::clock_tree_built} {
  puts "clocks      propagated, no clock net drives more than $largest register clock pins"
} else {
  puts "clocks      IDEAL, no clock tree in this layout (a clock net drives $largest register clock pins)"
}
puts ""

# lane ports and forwarded clocks
set lanes {}
foreach lane {0 1 2 3} {
  set clock [get_clocks -quiet lane${lane}_fwd]
  set clock_port [get_ports -quiet lane${lane}_clk]
  if {$clock eq "" || $clock_port eq ""} {
    fail "lane $lane: no forwarded clock lane${lane}_fwd on port lane${lane}_clk"
    continue
  }
  set names [list lane${lane}_valid]
  for {set bit 0} {$bit < $data_bits} {incr bit} {
    lappend names "lane${lane}_data\[$bit\]"
  }
  set ports {}
  set missing {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      lappend missing $name
    } else {
      lappend ports $port
    }
  }
  if {[llength $missing]} {
    fail "lane $lane: [llength $missing] of [llength $names] ports are not in the layout, such as [lindex $missing 0]"
    continue
  }
  dict set lanes $lane [list $clock $clock_port $ports]
}

# slack with the constraints as written
set slacks {}
dict for {lane setting} $lanes {
  lassign $setting clock clock_port ports
  foreach {check delay} {setup max hold min} {
    set found {}
    foreach end [find_timing_paths -to $ports -path_delay $delay -group_path_count [llength $ports] -endpoint_path_count 1] {
      if {[get_name [get_property $end endpoint_clock]] eq [get_name $clock]} {
        dict set found [get_full_name [get_property $end endpoint]] [get_property $end slack]
      }
    }
    if {[dict size $found] < [llength $ports]} {
      fail "lane $lane: [expr {[llength $ports] - [dict size $found]}] ports have no $check check against [get_name $clock]"
    }
    dict set slacks $lane $check $found
  }
}

# the forwarded clock is the xor of two toggle registers, and the timer lets either one make its
# rising edge, so the rising-edge toggle, which only makes the falling edge, is cut off for the raw margins.
# the constraints cut it off at the xor already, and then the fan-in holds the falling toggle alone
unset_timing_derate
foreach lane [dict keys $lanes] {
  lassign [dict get $lanes $lane] clock clock_port ports
  set falling [lmap cell [all_registers -fall_clock lane${lane}_tx -cells] { get_full_name $cell }]
  set rising [lmap cell [all_registers -rise_clock lane${lane}_tx -cells] { get_full_name $cell }]
  set fall_toggles {}
  set rise_toggles {}
  foreach cell [get_fanin -to $clock_port -startpoints_only -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name in $falling} {
      lappend fall_toggles $name
    } elseif {$name in $rising} {
      lappend rise_toggles $name
    }
  }
  if {[llength $fall_toggles] != 1 || [llength $rise_toggles] > 1} {
    fail "lane $lane: lane${lane}_clk comes from [llength $fall_toggles] falling-edge and [llength $rise_toggles] rising-edge toggles, not one falling and at most one rising"
    dict unset lanes $lane
    continue
  }
  if {[llength $rise_toggles]} {
    set_disable_timing [get_cells [lindex $rise_toggles 0]]
  }
}

proc numbers {values} {
  lmap value $values { expr {[string is double -strict $value] ? $value : [continue]} }
}

# raw margins at the pins
set rows {}
dict for {lane setting} $lanes {
  lassign $setting clock clock_port ports
  set period [get_property $clock period]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set clock_arrival [arrivals "pin timing" $clock_port]
  if {![dict exists $clock_arrival "[get_name $clock] ^"]} {
    fail "lane $lane: no rising edge of [get_name $clock] arrives at lane${lane}_clk"
    continue
  }
  lassign [dict get $clock_arrival "[get_name $clock] ^"] clock_early clock_late
  if {![string is double -strict $clock_early] || ![string is double -strict $clock_late]} {
    fail "lane $lane: no rising edge of [get_name $clock] arrives at lane${lane}_clk"
    continue
  }
  set worst_setup inf
  set worst_hold inf
  set skew_low inf
  set skew_high -inf
  foreach port $ports {
    set name [get_full_name $port]
    set data_arrival [arrivals "pin timing" $port]
    if {[dict keys $data_arrival] ne [list "lane${lane}_tx ^"]} {
      fail "lane $lane: $name is launched by [join [dict keys $data_arrival] {, }], not by lane${lane}_tx ^ alone"
      continue
    }
    lassign [dict get $data_arrival "lane${lane}_tx ^"] rise_early rise_late fall_early fall_late
    set early [numbers [list $rise_early $fall_early]]
    set late [numbers [list $rise_late $fall_late]]
    if {![llength $early] || ![llength $late]} {
      fail "lane $lane: no data arrives at $name"
      continue
    }
    set data_early [tcl::mathfunc::min {*}$early]
    set data_late [tcl::mathfunc::max {*}$late]
    set setup [expr {$clock_early - $data_late}]
    set hold [expr {$data_early - ($clock_late - $period)}]
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set worst_setup_port $name
    }
    if {$hold < $worst_hold} {
      set worst_hold $hold
      set worst_hold_port $name
    }
    set skew_low [expr {min($skew_low, $data_early - ($clock_late - $rise))}]
    set skew_high [expr {max($skew_high, $data_late - ($clock_early - $rise))}]
  }
  if {$worst_setup == inf} {
    continue
  }
  set result PASS
  if {$worst_setup < $margin_limit || $worst_hold < $margin_limit} {
    set result FAIL
    fail [format "lane %d %s: setup margin %.1f ps at %s, hold margin %.1f ps at %s, limit %.0f ps" \
      $lane $corner $worst_setup $worst_setup_port $worst_hold $worst_hold_port $margin_limit]
  }
  lappend rows [list $lane $worst_setup $worst_setup_port $worst_hold $worst_hold_port $skew_low $skew_high \
    [expr {$clock_early - $rise}] [expr {$clock_late - $rise}] $result]
}

# worst slack per lane
set slack_rows {}
dict for {lane checks} $slacks {
  set row [list $lane]
  set result PASS
  foreach check {setup hold} {
    set found [dict get $checks $check]
    if {![dict size $found]} {
      lappend row - -
      set result FAIL
      continue
    }
    lassign [lsort -real -stride 2 -index 1 $found] worst_port worst
    lappend row $worst $worst_port
    if {$worst < 0} {
      set result FAIL
      fail [format "lane %d %s: %s slack %.1f ps at %s" $lane $corner $check $worst $worst_port]
    }
  }
  lappend slack_rows [list {*}$row $result]
}

puts ""
puts "raw margin at the pins against the rising edge at lane<n>_clk, without derates or uncertainty"
puts [format "%-4s %-6s %8s %-18s %8s %-18s %17s %17s %6s" \
  lane corner setup_ps worst_setup_port hold_ps worst_hold_port data-clock_skew clock_latency result]
foreach row $rows {
  lassign $row lane setup setup_port hold hold_port skew_low skew_high clock_early clock_late result
  puts [format "%-4s %-6s %8.1f %-18s %8.1f %-18s %8.1f..%-7.1f %8.1f..%-7.1f %6s" \
    $lane $corner $setup $setup_port $hold $hold_port $skew_low $skew_high $clock_early $clock_late $result]
}

puts ""
puts "slack with the constraints' output delays, uncertainty and derates"
puts [format "%-4s %-6s %10s %-18s %10s %-18s %6s" lane corner setup_slack worst_setup_port hold_slack worst_hold_port result]
foreach row $slack_rows {
  lassign $row lane setup setup_port hold hold_port result
  puts [format "%-4s %-6s %10s %-18s %10s %-18s %6s" $lane $corner \
    [expr {$setup eq "-" ? "-" : [format %.1f $setup]}] $setup_port \
    [expr {$hold eq "-" ? "-" : [format %.1f $hold]}] $hold_port $result]
}
puts ""

if {$failures} {
  puts "FAIL pin timing $corner (failures: $failures)"
  exit 1
}
puts "PASS pin timing $corner"
