set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
set_thread_count $::env(NUM_THREADS)
read_cell_lefs
set step $::env(CENTRE_STEP)
set classes {L SL R}
set data_classes {L R SL}

# The forwarded clock of each lane leaves its two toggle registers through an inverter each, then
# the clock xor and the port buffer. The inverters' threshold class shifts the forwarded edge
# against the data by a few picoseconds, and the class of the data pins' own inverters shifts the
# data, which together centre a lane's window once the layout is final.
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

# the inverter between a data or valid register and its launch xor
proc xor_inverter {xor} {
  set found {}
  foreach pin {A B} {
    set net [[$xor findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match INV* [[$driver getMaster] getName]]} {
        lappend found $driver
      }
    }
  }
  if {[llength $found] != 1} {
    error "lane centre: the launch xor [$xor getName] has [llength $found] inverters at its inputs, not one"
  }
  return [lindex $found 0]
}

# inverter, xor and port buffer of a lane pin
proc launch_cells {name} {
  set block [ord::get_db_block]
  set buffer [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
  set xor [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  return [list [xor_inverter $xor] $xor $buffer]
}

proc data_inverters {lane} {
  lmap port [lane_ports $lane] {lindex [launch_cells [get_name $port]] 0}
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

# one corner and one clock inverter class a session, with the class set before any timing is read,
# since a swap in an open session left the forwarded clocks' latency as it was. the data inverters
# are on no clock path, so their classes are swapped and timed in turn within the session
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
  foreach data_class $data_classes {
    foreach lane {0 1 2 3} {
      foreach inst [data_inverters $lane] {
        set_class $inst $data_class
      }
    }
    foreach lane {0 1 2 3} {
      lassign [lane_slacks $lane] setup hold
      puts $report [format "%d %s %s %s %.2f %.2f" $lane $corner $class $data_class $setup $hold]
      puts [format "lane centre: lane %d %s clock inverters %s, data inverters %s, setup %.1f ps, hold %.1f ps" \
        $lane $corner $class $data_class $setup $hold]
    }
  }
  close $report
  exit
}

# After centring, a pin that still misses the margin at SS is tried with every mix of threshold classes
# of its own inverter, xor and port buffer, which move its data by 1.5 to 8 ps each at SS, and keeps
# the mix whose worst slack over both checks at both corners is largest. These cells are on no clock
# path, so the mixes are swapped and timed within one session. The timer that signs
# off reads these pins up to a picosecond below this one (route-12b: lane0_data[2] at +0.09 ps here,
# -0.58 ps there), hence the margin. The slow session picks the pins and times each mix, and the fast
# session times the same mixes
set trim_margin 1.0

proc cell_class {inst} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> class]} {
    error "lane trim: [$inst getName] is a [[$inst getMaster] getName], with no threshold class"
  }
  return $class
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

  # pins short of the margin at SS, and every mix for each
  set mixes {{}}
  foreach cell {inverter xor buffer} {
    set mixes [concat {*}[lmap mix $mixes {lmap class {R L SL} {linsert $mix end $class}}]]
  }
  set trials {}
  if {$corner eq "slow"} {
    foreach lane {0 1 2 3} {
      foreach port [lane_ports $lane] {
        set name [get_name $port]
        lassign [port_slacks $name $lane] setup hold
        if {$setup < $trim_margin || $hold < $trim_margin} {
          foreach mix $mixes {
            lappend trials $lane $name $mix
          }
        }
      }
    }
  } else {
    set stream [open $build_dir/final/trim_slow.txt]
    while {[gets $stream line] >= 0} {
      if {![regexp {^(\d) (\S+) \S+ \S+ \S+ (R|L|SL) (R|L|SL) (R|L|SL) \S+ \S+$} $line -> lane name inverter xor buffer]} {
        error "lane trim: unparsed line '$line' in trim_slow.txt"
      }
      lappend trials $lane $name [list $inverter $xor $buffer]
    }
    close $stream
  }

  set report [open $build_dir/final/trim_$corner.txt w]
  foreach {lane name mix} $trials {
    set cells [launch_cells $name]
    set placed [lmap cell $cells {cell_class $cell}]
    foreach cell $cells class $mix {
      if {$class ne [cell_class $cell]} {
        set_class $cell $class
      }
    }
    lassign [port_slacks $name $lane] setup hold
    puts $report [format "%d %s %s %s %s %s %s %s %.2f %.2f" $lane $name {*}[lmap cell $cells {$cell getName}] {*}$mix $setup $hold]
    foreach cell $cells class $placed {
      if {$class ne [cell_class $cell]} {
        set_class $cell $class
      }
    }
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
  set slacks {}
  set pins {}
  foreach corner {slow fast} {
    set stream [open $build_dir/final/trim_$corner.txt]
    while {[gets $stream line] >= 0} {
      if {![regexp {^\d (\S+) (\S+) (\S+) (\S+) (R|L|SL) (R|L|SL) (R|L|SL) (\S+) (\S+)$} $line -> name inverter xor buffer \
          inverter_class xor_class buffer_class setup hold]} {
        error "lane trim: unparsed line '$line' in trim_$corner.txt"
      }
      dict set pins $name [list $inverter $xor $buffer]
      dict lappend slacks [list $name $inverter_class $xor_class $buffer_class] $setup $hold
    }
    close $stream
  }
  set block [ord::get_db_block]
  dict for {name cells} $pins {
    set cells [lmap cell $cells {$block findInst $cell}]
    set placed [lmap cell $cells {cell_class $cell}]
    set best ""
    dict for {key values} $slacks {
      if {[lindex $key 0] ne $name} {
        continue
      }
      if {[llength $values] != 4} {
        error "lane trim: $name with [lrange $key 1 end] has [llength $values] of 4 slacks"
      }
      set worst [tcl::mathfunc::min {*}$values]
      if {[lrange $key 1 end] eq $placed} {
        set placed_worst $worst
      }
      if {$best eq "" || $worst > $best_worst} {
        set best [lrange $key 1 end]
        set best_worst $worst
      }
    }
    if {![info exists placed_worst]} {
      error "lane trim: $name has no timing of its placed classes"
    }
    if {$best ne $placed} {
      foreach cell $cells class $best {
        set_class $cell $class
      }
    }
    puts [format "lane trim: %s inverter, xor and port buffer %s to %s, worst slack %.2f to %.2f ps (setup and hold at SS and FF)" \
      $name [join $placed /] [join $best /] $placed_worst $best_worst]
    unset placed_worst
  }
  write_stage final
  write_reports final
  exit
}

# each lane takes the pair of clock and data inverter classes whose worst slack over both corners
# and both checks is largest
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
      if {![regexp {^(\d) (slow|fast) (R|L|SL) (R|L|SL) (\S+) (\S+)$} $line -> lane - found data_class setup hold] || $found ne $class} {
        error "lane centre: unparsed line '$line' in centre_${corner}_$class.txt"
      }
      dict lappend slacks "$lane $class $data_class" $setup $hold
    }
    close $stream
  }
}
foreach lane {0 1 2 3} {
  set best ""
  foreach class $classes {
    foreach data_class $data_classes {
      if {![dict exists $slacks "$lane $class $data_class"]} {
        error "lane centre: lane $lane has no timing with clock inverters $class and data inverters $data_class"
      }
      set values [dict get $slacks "$lane $class $data_class"]
      if {[llength $values] != 4} {
        error "lane centre: lane $lane classes $class and $data_class have [llength $values] of 4 slacks"
      }
      set worst [tcl::mathfunc::min {*}$values]
      if {$best eq "" || $worst > $best_worst} {
        set best [list $class $data_class]
        set best_worst $worst
      }
    }
  }
  lassign $best class data_class
  foreach inst [clock_inverters $lane] {
    set_class $inst $class
  }
  foreach inst [data_inverters $lane] {
    set_class $inst $data_class
  }
  puts [format "lane centre: lane %d clock inverters %s, data inverters %s, worst slack %.1f ps (setup and hold at SS and FF)" \
    $lane $class $data_class $best_worst]
}
write_stage final
write_reports final
