set constraints_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
source [file join [file dirname [file normalize [info script]]] layout.tcl]
set skew_limit 60.0
set insertion_limit 380.0
set limited_clocks {core_clk lane0_tx lane1_tx lane2_tx lane3_tx}
set tree_fanout_limit 100

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {slow fast} || $mode ni {func shift}} {
  puts "FAIL clock tree: CORNER must be slow or fast and MODE func or shift"
  exit 1
}
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1010

# layout and the corner's libraries
set process [dict get {slow SS fast FF} $corner]
read_layout "clock tree $corner $mode" [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}] $process

set fanout {}
foreach pin [all_registers -clock_pins] {
  dict incr fanout [get_full_name [get_nets -quiet -of_objects $pin]]
}
set largest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
set ::clock_tree_built 1

# the timer keeps the clock-path slew limits of the constraints but cannot list them,
# so they are recorded here as the constraints set them
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_timer
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_slew_limits [list [get_name $clock] $rise_fall [sta::time_sta_ui $slew]]
  }
  set_slew_limit_clk_timer $clock $rise_fall $path_type $min_max $slew
}
read_sdc $constraints_dir/fetx_${mode}.sdc

# parasitics
set parasitics [read_parasitics "clock tree $corner $mode"]
unset_timing_derate

puts ""
puts "layout      $::env(DEF)"
puts "corner      $corner"
puts "mode        $mode"
puts "parasitics  $parasitics"
if {$largest > 0 && $largest <= $tree_fanout_limit} {
  puts "tree        built, no clock net drives more than $largest register clock pins"
} else {
  puts "tree        NOT BUILT, a clock net drives $largest register clock pins"
}
puts "arrivals    propagated, without the constraints' derates"
puts ""


# latency of the transition a sink uses, taken from whichever clock edge makes it, so that
# falling-edge registers and an inverting tree are read right
proc latency {pin clock transition} {
  set times [arrivals "clock tree" $pin]
  set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set name [get_name $clock]
  set column [expr {$transition eq "rise" ? 1 : 3}]
  set found {}
  foreach edge {^ v} edge_time $waveform {
    if {[dict exists $times "$name $edge"]} {
      set late [lindex [dict get $times "$name $edge"] $column]
      if {[string is double -strict $late]} {
        lappend found [expr {$late - $edge_time}]
      }
    }
  }
  if {![llength $found]} {
    return ""
  }
  tcl::mathfunc::max {*}$found
}

# sinks, the registers and the macro clock pins each clock reaches
set sinks {}
set macro_pins {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      set cells [get_cells -quiet -filter "ref_name == [$master getName]" *]
      lappend macro_pins {*}[get_pins -quiet -of_objects $cells -filter "is_clock"]
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] [list $pin rise]
  }
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] [list $pin fall]
  }
  # the macro's clock pins capture and launch on the rising edge
  foreach pin $macro_pins {
    if {$name in [lmap reaching [get_property $pin clocks] { get_name $reaching }] && ![dict exists $pins [get_full_name $pin]]} {
      dict set pins [get_full_name $pin] [list $pin rise]
    }
  }
  dict set sinks $name $pins
}

# sinks behind a clock generated inside the tree belong to that clock alone
set generated {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach pin [dict keys [dict get $sinks [get_name $clock]]] {
      dict set generated $pin 1
    }
  }
}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    set name [get_name $clock]
    dict set sinks $name [dict filter [dict get $sinks $name] script {pin value} { expr {![dict exists $generated $pin]} }]
  }
}

# insertion and skew per clock
set rows {}
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [dict get $sinks $name]
  set limited [expr {$name in $limited_clocks && $corner eq "slow"}]
  if {![dict size $pins]} {
    if {$name in $limited_clocks} {
      fail "$name reaches no register or macro clock pin"
    }
    continue
  }
  set gate {}
  if {[$clock is_generated]} {
    foreach transition {rise fall} {
      dict set gate $transition [latency [lindex [$clock sources] 0] $clock $transition]
    }
    if {"" in [dict values $gate]} {
      fail "$name: no arrival at its source pin [get_full_name [lindex [$clock sources] 0]]"
      continue
    }
  }
  set earliest inf
  set latest -inf
  set gate_earliest inf
  set gate_latest -inf
  set falling 0
  set unreached {}
  dict for {pin_name value} $pins {
    lassign $value pin transition
    set insertion [latency $pin $clock $transition]
    if {$insertion eq ""} {
      lappend unreached $pin_name
      continue
    }
    if {$transition eq "fall"} {
      incr falling
    }
    if {$insertion < $earliest} {
      set earliest $insertion
      set earliest_pin $pin_name
    }
    if {$insertion > $latest} {
      set latest $insertion
      set latest_pin $pin_name
    }
    if {[dict size $gate]} {
      set from_gate [expr {$insertion - [dict get $gate $transition]}]
      set gate_earliest [expr {min($gate_earliest, $from_gate)}]
      set gate_latest [expr {max($gate_latest, $from_gate)}]
    }
  }
  if {[llength $unreached]} {
    set message "$name: [llength $unreached] of [dict size $pins] sinks see no arrival of the edge they use, such as [lindex $unreached 0]"
    if {$limited} {
      fail $message
    } else {
      lappend notes $message
    }
  }
  if {$earliest == inf} {
    continue
  }
  set skew [expr {$latest - $earliest}]
  set result info
  if {$limited} {
    set result PASS
    if {$skew > $skew_limit} {
      set result FAIL
      fail [format "%s: skew %.1f ps, limit %.0f ps, from %s to %s" $name $skew $skew_limit $earliest_pin $latest_pin]
    }
    if {$latest > $insertion_limit} {
      set result FAIL
      fail [format "%s: insertion %.1f ps at %s, limit %.0f ps" $name $latest $latest_pin $insertion_limit]
    }
  }
  set from_gate -
  if {[dict size $gate]} {
    set from_gate [format "%.1f..%.1f" $gate_earliest $gate_latest]
  }
  lappend rows [list $name [dict size $pins] $falling $earliest $latest $skew $from_gate $result $earliest_pin $latest_pin]
}
foreach name $limited_clocks {
  if {$mode eq "func" && [get_clocks -quiet $name] eq ""} {
    fail "the $mode constraints define no clock $name"
  }
}

puts "insertion from the clock edge at the source port, with the constraints' driving cell on the port"
puts [format "limits %.0f ps skew and %.0f ps insertion at the slow corner" $skew_limit $insertion_limit]
puts [format "%-11s %6s %5s %14s %14s %8s %17s %6s" clock sinks fall insertion_min insertion_max skew_ps from_gate_ps result]
foreach row $rows {
  lassign $row name count falling earliest latest skew from_gate result
  puts [format "%-11s %6d %5d %14.1f %14.1f %8.1f %17s %6s" $name $count $falling $earliest $latest $skew $from_gate $result]
}
puts ""
foreach row $rows {
  lassign $row name count falling earliest latest skew from_gate result earliest_pin latest_pin
  if {$result ne "info"} {
    puts [format "%-11s earliest %s, latest %s" $name $earliest_pin $latest_pin]
  }
}
foreach note $notes {
  puts "note $note"
}
puts ""

# clock-path slew limits
if {![llength $clock_slew_limits]} {
  puts "no clock-path slew limit is set in the $mode constraints"
} else {
  set limits {}
  foreach setting $clock_slew_limits {
    lassign $setting name rise_fall slew
    foreach transition {rise fall} {
      if {$rise_fall in [list $transition rise_fall]} {
        set key "$name $transition"
        if {![dict exists $limits $key] || $slew < [dict get $limits $key]} {
          dict set limits $key $slew
        }
      }
    }
  }
  set checked 0
  set over {}
  set worst_ratio 0.0
  foreach pin [get_pins -hierarchical -quiet -filter "is_clock" *] {
    foreach reaching [get_property $pin clocks] {
      foreach transition {rise fall} {
        set key "[get_name $reaching] $transition"
        if {![dict exists $limits $key]} {
          continue
        }
        incr checked
        set slew [get_property $pin slew_max_$transition]
        set limit [dict get $limits $key]
        if {$slew / $limit > $worst_ratio} {
          set worst_ratio [expr {$slew / $limit}]
          set worst [format "%.1f ps %s at %s, limit %.1f ps" $slew $transition [get_full_name $pin] $limit]
        }
        if {$slew > $limit} {
          dict set over [get_full_name $pin] 1
        }
      }
    }
  }
  puts "clock-path slew limits: [join [lmap {key slew} $limits { format "%s %.1f ps" $key $slew }] {, }]"
  if {!$checked} {
    fail "clock-path slew limits are set, but no clock pin falls under them"
  } else {
    puts "slew checked $checked times on clock pins, worst $worst"
    if {[dict size $over]} {
      fail "[dict size $over] clock pins over the clock-path slew limit at $corner $mode, worst $worst"
    }
  }
}
puts ""

if {$failures} {
  puts "FAIL clock tree $corner $mode (failures: $failures)"
  exit 1
}
puts "PASS clock tree $corner $mode"
