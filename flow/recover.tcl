set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_stage eco
set_parasitics
file mkdir $build_dir/recover
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/recover/eco.spef
read_spef $build_dir/recover/eco.spef

# The kit's threshold classes share one footprint and differ only in implant, so a cell takes a
# higher class on the routed layout without a wire moving, and the extracted parasitics stay
# exact. The clock trees and the lane launch cells keep their class, since insertion delay and the
# pin window were closed with them.
set block [ord::get_db_block]
set next_class {SL L L R}

proc cell_class {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> class]} {
    return $class
  }
  return ""
}

proc class_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match TAPCELL* [$master getName]] && [set class [cell_class $inst]] ne ""} {
      dict incr counts $class
    }
  }
  return [format "RVT %d, LVT %d, SLVT %d" [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

# worst setup slack at the outputs of a cell
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc swap_class {inst class} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$class" master
  replace_cell [$inst getName] $master
}

proc inst_of_pin {name} {
  return [[ord::get_db_block] findInst [string map {\\ ""} [string range $name 0 [expr {[string last / $name] - 1}]]]]
}

proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# drivers of nets over their slew or capacitance limit
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set inst [inst_of_pin $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
    if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  return [lsort -unique $drivers]
}

proc worst_slack {} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# held cells: clock tree drivers, cells kept from repair, test input trees and registers
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set held [$iterm getInst] 1
      }
    }
  }
}
# The buffer trees of scan_en and test_mode stand still under the functional case analysis, so
# this timer reads no slew on them, while sign-off checks it: an RVT inverter there drove 334 ps
# of slew at SS in route-11c. They keep their class.
foreach name {scan_en test_mode} {
  set nets [list [[$block findBTerm $name] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![dict exists $held $inst]} {
        dict set held $inst 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [$block findInst [get_full_name $cell]] 1
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$inst isDoNotTouch] || [dict exists $held $inst]
      || [string match TAPCELL* [$master getName]] || [cell_class $inst] ni {SL L}} {
    continue
  }
  if {![dict exists $registers $inst]} {
    lappend logic $inst
  }
}
set electrical_before [electrical_count]
# paths already under the margin are held where they stand
set slack_floor [expr {min($recover_setup_margin, [worst_slack])}]
puts "recover: [dict size $held] clock tree cells held; [llength $logic] logic cells in SLVT or LVT"
puts "recover: before, [class_counts], worst setup slack [format %.1f [worst_slack]] ps"

# One class step for every cell with slack above the guard, then the steps are taken back along
# every path that ends under the margin, and on nets that break a slew or capacitance limit, until
# none is left. The guard falls from round to round.
proc recover_round {cells guard} {
  global next_class recover_setup_margin electrical_before slack_floor
  set swapped {}
  foreach inst $cells {
    set class [cell_class $inst]
    if {![dict exists $next_class $class] || [output_slack $inst] <= $guard} {
      continue
    }
    dict set swapped $inst $class
    swap_class $inst [dict get $next_class $class]
  }
  set taken 0
  while {1} {
    set undo {}
    set failing [find_timing_paths -path_delay max -slack_max $recover_setup_margin -group_path_count 100000 -endpoint_path_count 1]
    foreach path $failing {
      foreach point [get_property $path points] {
        set inst [inst_of_pin [get_full_name [get_property $point pin]]]
        if {$inst ne "NULL" && [dict exists $swapped $inst]} {
          dict set undo $inst 1
        }
      }
    }
    # a path can also slow without a swapped cell on it, where a swapped cell loads one of its nets
    if {![dict size $undo]} {
      foreach path [find_timing_paths -path_delay max -slack_max [expr {$slack_floor - 0.01}] -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set inst [inst_of_pin [get_full_name [get_property $point pin]]]
          if {$inst eq "NULL"} {
            continue
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
              foreach load [$net getITerms] {
                if {[dict exists $swapped [$load getInst]]} {
                  dict set undo [$load getInst] 1
                }
              }
            }
          }
        }
      }
    }
    if {[electrical_count] > $electrical_before} {
      foreach inst [electrical_violators] {
        if {[dict exists $swapped $inst]} {
          dict set undo $inst 1
        }
      }
    }
    if {![dict size $undo]} {
      break
    }
    foreach inst [dict keys $undo] {
      swap_class $inst [dict get $swapped $inst]
      dict unset swapped $inst
      incr taken
    }
  }
  # A path can slow with no swapped cell on it or on its nets, which leaves nothing to take back
  # one by one: on route-13b a core path fell from over 15.6 to 14.88 ps that way. Such a path
  # may end up to half a picosecond under the floor; below that the whole round is taken back.
  if {[worst_slack] < $slack_floor - 0.5} {
    puts [format "recover: guard %3d ps left %.2f ps, round taken back" $guard [worst_slack]]
    dict for {inst class} $swapped {
      swap_class $inst $class
    }
    incr taken [dict size $swapped]
    set swapped {}
  }
  if {[worst_slack] < $slack_floor - 0.5} {
    error "recover: worst setup slack [worst_slack] ps under [format %.1f $slack_floor] ps after a round"
  }
  puts [format "recover: guard %3d ps, %5d cells one class up, %4d taken back, worst slack %.1f ps" \
    $guard [dict size $swapped] $taken [worst_slack]]
}

foreach guard $recover_guards {
  recover_round $logic $guard
}
puts "recover: after, [class_counts]"

# the registers keep their class, because a slower register changes its clock pin load and its own
# hold time, which the rounds above do not follow
report_worst_slack -min -digits 1
set electrical_after [electrical_count]
if {$electrical_after > $electrical_before} {
  error "recover: slew or capacitance violations rose from $electrical_before to $electrical_after"
}

write_stage recover
write_reports recover
