set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
set_thread_count $::env(NUM_THREADS)
read_cell_lefs
set step $::env(CENTRE_STEP)
set classes {L SL R}

# The forwarded clock of each lane leaves its two toggle registers through an inverter each, then
# the clock xor and the port buffer. The inverters' threshold class shifts the forwarded edge
# against the data by a few picoseconds, which centres a lane's window once the layout is final.
# Each corner is timed in a session of its own, because with both loaded the forwarded clock's
# latency mixes them, and by the timer that times the lane pins for sign-off, from the DEF.
proc clock_inverters {lane} {
  set block [ord::get_db_block]
  set port [$block findBTerm lane${lane}_clk]
  set buffer [[[$port getNet] getFirstOutput] getInst]
  set xor [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set inverters {}
  foreach pin {A B} {
    set driver [[[[$xor findITerm $pin] getNet] getFirstOutput] getInst]
    if {![string match INV* [[$driver getMaster] getName]]} {
      error "lane centre: lane $lane clock xor input $pin is driven by [[$driver getMaster] getName], not an inverter"
    }
    lappend inverters $driver
  }
  return $inverters
}

proc set_class {inst class} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$class" master
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $master
  $inst setDoNotTouch 1
}

proc lane_ports {lane} {
  set names [list lane${lane}_valid]
  for {set bit 0} {$bit < 132} {incr bit} {
    lappend names "lane${lane}_data\[$bit\]"
  }
  return [get_ports $names]
}

# worst setup and hold slack of a lane's pins against its forwarded clock
proc lane_slacks {lane} {
  set ports [lane_ports $lane]
  set result {}
  foreach delay {max min} {
    set worst 1e30
    set count 0
    foreach path [find_timing_paths -to $ports -path_delay $delay -group_path_count [llength $ports] -endpoint_path_count 1] {
      if {[get_name [get_property $path endpoint_clock]] eq "lane${lane}_fwd"} {
        set worst [expr {min($worst, [get_property $path slack])}]
        incr count
      }
    }
    if {$count != [llength $ports]} {
      error "lane centre: lane $lane has $count of [llength $ports] pins timed against lane${lane}_fwd"
    }
    lappend result $worst
  }
  return $result
}

# one corner and one class a session, with the classes set before any timing is read, since a
# swap in an open session left the forwarded clocks' latency as it was
if {$step eq "measure"} {
  set corner $::env(CENTRE_CORNER)
  set class $::env(CENTRE_CLASS)
  read_cell_libraries [dict get {slow SS fast FF} $corner]
  read_def $build_dir/final/fetx.def
  foreach lane {0 1 2 3} {
    foreach inst [clock_inverters $lane] {
      set_class $inst $class
    }
  }
  set ::clock_tree_built 1
  read_sdc constraints/fetx_func.sdc
  read_spef $build_dir/final/fetx.spef

  set report [open $build_dir/final/centre_${corner}_$class.txt w]
  foreach lane {0 1 2 3} {
    lassign [lane_slacks $lane] setup hold
    puts $report [format "%d %s %s %.2f %.2f" $lane $corner $class $setup $hold]
    puts [format "lane centre: lane %d %s clock inverters %s, setup %.1f ps, hold %.1f ps" $lane $corner $class $setup $hold]
  }
  close $report
  exit
}

# After centring, a pin that still misses the setup margin at SS gets its port buffer one class faster,
# and one that misses the hold margin one class slower, where the swap keeps both margins at both corners. The timer that signs off reads these pins up to a
# picosecond below this one (route-12b: lane0_data[2] at +0.09 ps here, -0.58 ps there), hence the margin.
# The slow session picks the pins and times each swap, and the fast session times the same swaps
set trim_margin 1.0
set faster {R L L SL}
set slower {SL L L R}

proc port_buffer {name} {
  set port [[ord::get_db_block] findBTerm $name]
  return [[[$port getNet] getFirstOutput] getInst]
}

proc port_slacks {name lane} {
  set result {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay $delay] 0]
    if {$path eq "" || [get_name [get_property $path endpoint_clock]] ne "lane${lane}_fwd"} {
      error "lane trim: $name is not timed against lane${lane}_fwd"
    }
    lappend result [get_property $path slack]
  }
  return $result
}

if {$step eq "trim"} {
  set corner $::env(CENTRE_CORNER)
  read_cell_libraries [dict get {slow SS fast FF} $corner]
  read_def $build_dir/final/fetx.def
  set ::clock_tree_built 1
  read_sdc constraints/fetx_func.sdc
  read_spef $build_dir/final/fetx.spef

  # a pin short of setup takes a faster buffer, one short of hold a slower one
  set candidates {}
  if {$corner eq "slow"} {
    foreach lane {0 1 2 3} {
      foreach port [lane_ports $lane] {
        set name [get_name $port]
        lassign [port_slacks $name $lane] setup hold
        if {$setup < $trim_margin && $hold < $trim_margin} {
          lappend candidates $lane $name none
        } elseif {$setup < $trim_margin} {
          lappend candidates $lane $name faster
        } elseif {$hold < $trim_margin} {
          lappend candidates $lane $name slower
        }
      }
    }
  } else {
    set stream [open $build_dir/final/trim_slow.txt]
    while {[gets $stream line] >= 0} {
      if {![regexp {^(\d) (\S+) \S+ \S+ \S+ \S+ (R|L|SL|none)} $line -> lane name target]} {
        error "lane trim: unparsed line '$line' in trim_slow.txt"
      }
      lappend candidates $lane $name $target
    }
    close $stream
  }

  set report [open $build_dir/final/trim_$corner.txt w]
  foreach {lane name way} $candidates {
    set buffer [port_buffer $name]
    set master [[$buffer getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> class]} {
      error "lane trim: $name is driven by $master"
    }
    lassign [port_slacks $name $lane] setup hold
    set target $way
    if {$way eq "faster"} {
      set target [dict get $faster $class]
    } elseif {$way eq "slower"} {
      set target [expr {$class eq "R" ? "none" : [dict get $slower $class]}]
    }
    if {$target eq "none" || $target eq $class} {
      puts $report [format "%d %s %s %s %.2f %.2f none" $lane $name [$buffer getName] $master $setup $hold]
      continue
    }
    set_class $buffer $target
    lassign [port_slacks $name $lane] setup_after hold_after
    puts $report [format "%d %s %s %s %.2f %.2f %s %.2f %.2f" $lane $name [$buffer getName] $master $setup $hold \
      $target $setup_after $hold_after]
    puts [format "lane trim: %s %s, %s at %s: setup %.2f to %.2f ps, hold %.2f to %.2f ps" $name $master \
      $target $corner $setup $setup_after $hold $hold_after]
  }
  close $report
  exit
}

if {$step eq "trim_apply"} {
  set corners {slow fast}
  set ::clock_tree_built 1
  source $flow_dir/setup.tcl
  read_stage final
  set_parasitics
  read_spef $build_dir/final/fetx.spef
  set judged {}
  foreach corner {slow fast} {
    set stream [open $build_dir/final/trim_$corner.txt]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\d (\S+) (\S+) \S+ \S+ \S+ none$} $line -> name buffer]} {
        dict set judged $name $corner {}
      } elseif {[regexp {^\d (\S+) (\S+) \S+ \S+ \S+ (R|L|SL) (\S+) (\S+)$} $line -> name buffer class setup hold]} {
        dict set judged $name $corner [list $buffer $class $setup $hold]
      } else {
        error "lane trim: unparsed line '$line' in trim_$corner.txt"
      }
    }
    close $stream
  }
  set block [ord::get_db_block]
  dict for {name result} $judged {
    set slow [dict get $result slow]
    if {![dict exists $result fast]} {
      error "lane trim: $name has no fast corner timing"
    }
    set fast [dict get $result fast]
    if {$slow eq "" || $fast eq ""} {
      puts "lane trim: $name misses a margin at SS and no other class of port buffer is tried"
      continue
    }
    lassign $slow buffer class slow_setup slow_hold
    lassign $fast - - fast_setup fast_hold
    if {min($slow_setup, $slow_hold, $fast_setup, $fast_hold) < $trim_margin} {
      puts [format "lane trim: %s kept, a %s buffer would leave setup %.2f / %.2f and hold %.2f / %.2f ps at SS / FF" \
        $name $class $slow_setup $fast_setup $slow_hold $fast_hold]
      continue
    }
    set_class [$block findInst $buffer] $class
    puts [format "lane trim: %s port buffer %s to %s, setup %.2f / %.2f and hold %.2f / %.2f ps at SS / FF" \
      $name $buffer $class $slow_setup $fast_setup $slow_hold $fast_hold]
  }
  write_stage final
  write_reports final
  exit
}

# each lane takes the class whose worst slack over both corners and both checks is largest
set corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
read_stage final
set_parasitics
read_spef $build_dir/final/fetx.spef
set slacks {}
foreach corner {slow fast} {
  foreach class $classes {
    set stream [open $build_dir/final/centre_${corner}_$class.txt]
    while {[gets $stream line] >= 0} {
      if {![regexp {^(\d) (slow|fast) (R|L|SL) (\S+) (\S+)$} $line -> lane - found setup hold] || $found ne $class} {
        error "lane centre: unparsed line '$line' in centre_${corner}_$class.txt"
      }
      dict lappend slacks "$lane $class" $setup $hold
    }
    close $stream
  }
}
foreach lane {0 1 2 3} {
  set best ""
  foreach class $classes {
    set values [dict get $slacks "$lane $class"]
    if {[llength $values] != 4} {
      error "lane centre: lane $lane class $class has [llength $values] of 4 slacks"
    }
    set worst [tcl::mathfunc::min {*}$values]
    if {$best eq "" || $worst > $best_worst} {
      set best $class
      set best_worst $worst
    }
  }
  foreach inst [clock_inverters $lane] {
    set_class $inst $best
  }
  puts [format "lane centre: lane %d clock inverters %s, worst slack %.1f ps (setup and hold at SS and FF)" $lane $best $best_worst]
}
write_stage final
write_reports final
