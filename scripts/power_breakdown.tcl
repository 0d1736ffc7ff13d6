proc clock_name {clocks} {
  set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  switch [llength $names] {
    0 {return "no clock"}
    1 {return [lindex $names 0]}
    default {return "several clocks"}
  }
}

# unit, kind and clock of every standard cell. the kinds follow the groups of report_power: a
# cell whose every output is clock network is clock, else a register if it holds a flop or latch.
# a register goes with the clock at its clock pin, a clock cell with the clock it drives, and
# logic with the clocks that launch the data at its outputs
proc classify_cells {units_file} {
  if {[catch {open $units_file} stream]} {
    fail "no unit map: $stream"
  }
  set units [dict create]
  while {[gets $stream line] >= 0} {
    set space [string first " " $line]
    if {$space < 1} {
      fail "unparsed line in $units_file: '$line'"
    }
    dict set units [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
  }
  close $stream

  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }

  set cells {}
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "" || [get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set name [get_full_name $cell]
    set plain [string map {\\ ""} $name]
    if {![dict exists $units $plain]} {
      fail "$plain is not in the unit map"
    }
    set outputs {}
    set clock_pin ""
    set clock_network 1
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver]} {
        lappend outputs $pin
        if {![sta::is_clock $pin]} {
          set clock_network 0
        }
      } elseif {[sta::is_clock $pin]} {
        set clock_pin $pin
      }
    }
    $pins finish

    if {$clock_network} {
      set kind clock
      set clocks {}
      foreach pin $outputs {
        lappend clocks {*}[get_property $pin clocks]
      }
    } elseif {[dict exists $registers $name]} {
      set kind register
      set clocks [expr {$clock_pin eq "" ? {} : [get_property $clock_pin clocks]}]
    } else {
      set kind combinational
      set clocks {}
      foreach pin $outputs {
        lappend clocks {*}[get_property $pin clock_domains]
      }
    }
    lappend cells [list $cell [dict get $units $plain] $kind [clock_name $clocks]]
  }
  return $cells
}

# threshold class from the kit's cell name suffix
proc threshold_class {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  fail "$name has no threshold suffix"
}

# power of every classified cell under the activity read last, summed by unit and by clock. the
# sums of the three kinds must meet the groups of report_power
proc break_down {run cells groups listing} {
  set scene [sta::cmd_scene]
  set sums [dict create]
  set stream [open $listing w]
  foreach entry $cells {
    lassign $entry cell unit kind clock
    lassign [sta::instance_power $cell $scene] internal switching leakage power
    set threshold [threshold_class [get_property $cell ref_name]]
    puts $stream [format "%s %s %s %s %s %.6e %.6e" [get_full_name $cell] [string map {" " _} $unit] $kind \
      [string map {" " _} $clock] $threshold $power $leakage]
    foreach {key value} [list [list kind $kind] $power [list unit $unit $kind] $power [list clock $clock $kind] $power \
        [list leakage_threshold $threshold] $leakage [list cells_threshold $threshold] 1 \
        [list leakage_unit $unit] $leakage [list leakage_kind $kind] $leakage] {
      if {![dict exists $sums $key]} {
        dict set sums $key 0.0
      }
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
  }
  close $stream

  foreach {kind group} {register Sequential combinational Combinational clock Clock} {
    set sum [expr {[dict exists $sums [list kind $kind]] ? [dict get $sums [list kind $kind]] : 0.0}]
    set expected [dict get $groups $group total]
    if {abs($sum - $expected) > 1e-3 * $expected + 1e-9} {
      fail [format "%s: %s cells sum to %.6f mW, report_power gives %.6f mW for %s" $run $kind \
        [expr {1e3 * $sum}] [expr {1e3 * $expected}] $group]
    }
  }
  set leakage 0.0
  set expected 0.0
  foreach group {Sequential Combinational Clock} {
    set expected [expr {$expected + [dict get $groups $group leakage]}]
  }
  dict for {key value} $sums {
    if {[lindex $key 0] eq "leakage_threshold"} {
      set leakage [expr {$leakage + $value}]
    }
  }
  if {abs($leakage - $expected) > 1e-3 * $expected + 1e-12} {
    fail [format "%s: cell leakage sums to %.6f mW, report_power gives %.6f mW" $run \
      [expr {1e3 * $leakage}] [expr {1e3 * $expected}]]
  }
  return $sums
}

proc print_breakdown {by idle workload} {
  set names {}
  foreach sums [list $idle $workload] {
    foreach key [dict keys $sums] {
      if {[lindex $key 0] eq $by} {
        lappend names [lindex $key 1]
      }
    }
  }
  set rows {}
  foreach name [lsort -unique $names] {
    set row [list $name]
    foreach sums [list $idle $workload] {
      set total 0.0
      foreach kind {register combinational clock} {
        set key [list $by $name $kind]
        set value [expr {[dict exists $sums $key] ? 1e3 * [dict get $sums $key] : 0.0}]
        lappend row $value
        set total [expr {$total + $value}]
      }
      lappend row $total
    }
    lappend rows $row
  }

  puts [format "%-26s %32s   %32s" "by $by, mW" "idle" "workload"]
  puts [format "%-26s %8s %8s %8s %8s   %8s %8s %8s %8s" "" register logic clock total register logic clock total]
  set sums [lrepeat 8 0.0]
  foreach row [lsort -decreasing -real -index 4 $rows] {
    puts [format "%-26s %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f" {*}$row]
    set sums [lmap sum $sums value [lrange $row 1 end] {expr {$sum + $value}}]
  }
  puts [format "%-26s %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f" total {*}$sums]
  puts ""
}

# leakage by threshold class, unit or kind, idle beside full load
proc print_leakage {by idle workload} {
  set names {}
  foreach sums [list $idle $workload] {
    foreach key [dict keys $sums] {
      if {[lindex $key 0] eq "leakage_$by"} {
        lappend names [lindex $key 1]
      }
    }
  }
  set rows {}
  foreach name [lsort -unique $names] {
    set row [list $name]
    foreach sums [list $idle $workload] {
      set key [list leakage_$by $name]
      lappend row [expr {[dict exists $sums $key] ? 1e3 * [dict get $sums $key] : 0.0}]
    }
    set cells [list cells_$by $name]
    lappend row [expr {[dict exists $idle $cells] ? int([dict get $idle $cells]) : ""}]
    lappend rows $row
  }
  puts [format "%-26s %10s %10s %8s" "leakage by $by, mW" idle workload cells]
  set sums {0.0 0.0}
  foreach row [lsort -decreasing -real -index 1 $rows] {
    puts [format "%-26s %10.4f %10.4f %8s" {*}$row]
    set sums [list [expr {[lindex $sums 0] + [lindex $row 1]}] [expr {[lindex $sums 1] + [lindex $row 2]}]]
  }
  puts [format "%-26s %10.4f %10.4f" total {*}$sums]
  puts ""
}
