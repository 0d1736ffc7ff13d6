package require json

source [file join [file dirname [file dirname [file normalize [info script]]]] flow libraries.tcl]
set process $::env(POWER_CORNER)
set limit $::env(POWER_LIMIT)
set min_annotated $::env(POWER_MIN_ANNOTATED)
set_thread_count $::env(POWER_THREADS)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# the printed report of a command, which fails the run if the command fails
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    fail "$command: $message"
  }
  return $text
}

source [file join [file dirname [file normalize [info script]]] power_breakdown.tcl]

set step_start [clock seconds]
proc step_done {name} {
  global step_start
  puts [format "runtime %-22s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}

# technology, cells and the libraries of the power corner
read_cell_lefs
read_cell_libraries $process

# layout and parasitics
read_def $::env(POWER_DEF)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
step_done "design and parasitics"

# constraints
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc constraints/fetx_func.sdc

set macros [get_cells -filter "ref_name == fakeregfile_128x64"]
if {[llength $macros] != 16} {
  fail "[llength $macros] fakeregfile_128x64 macros found, 16 expected"
}

set cells [classify_cells $::env(POWER_UNITS)]
step_done "units and clocks"

# window length from the activity file's header
proc window_ns {file} {
  set stream [open $file]
  set header [read $stream 400]
  close $stream
  if {![regexp {\(TIMESCALE\s*(\d+)\s*(ps|ns)\)} $header -> scale unit]
      || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
    fail "$file has no TIMESCALE or DURATION"
  }
  return [expr {$duration * $scale * ($unit eq "ps" ? 1e-3 : 1.0)}]
}

# power of one activity file, standard cells only
proc measure {run file} {
  global min_annotated macros cells
  puts [format "%-9s run %s, window %.1f ns" $run $::env(POWER_[string toupper $run]_RUN) [window_ns $file]]
  set read_log [capture {read_saif -scope $::env(POWER_SCOPE) $file}]
  if {![regexp {Annotated (\d+) pin activities} $read_log -> annotated]} {
    fail "$run: read_saif gave no annotation count"
  }

  set summary [capture {report_activity_annotation}]
  set pins 0
  set from_file 0
  foreach line [split $summary "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      fail "$run: unparsed annotation line '$line'"
    }
    incr pins $count
    if {$origin eq "saif"} {
      set from_file $count
    }
  }
  if {$pins == 0 || $from_file != $annotated} {
    fail "$run: annotation summary does not match the file, $annotated read and $from_file of $pins pins annotated"
  }
  set share [expr {double($annotated) / $pins}]
  puts [format "%-9s activity on %d of %d pins (%.1f%%) from %s" $run $annotated $pins [expr {100 * $share}] $file]
  if {$share < $min_annotated} {
    fail [format "%s: activity covers %.1f%% of the pins, at least %.0f%% needed" $run [expr {100 * $share}] [expr {100 * $min_annotated}]]
  }

  set text [capture {report_power -format json -digits 6}]
  set groups [json::json2dict $text]
  set text [capture {report_power -instances $macros -digits 6}]
  set macro_total 0.0
  set macro_count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+\S+$} $line -> internal switching leakage total]
        && [string is double $internal]} {
      set macro_total [expr {$macro_total + $total}]
      incr macro_count
    }
  }
  if {$macro_count != [llength $macros]} {
    fail "$run: $macro_count of [llength $macros] macros found in the instance report"
  }
  set macro_group [dict get $groups Macro total]
  if {abs($macro_total - $macro_group) > 1e-3 * $macro_group + 1e-9} {
    fail "$run: macro group $macro_group W differs from the sum of the macros $macro_total W"
  }

  set result {}
  foreach kind {internal switching leakage total} {
    set value 0.0
    foreach group {Sequential Combinational Clock} {
      set value [expr {$value + [dict get $groups $group $kind]}]
    }
    dict set result $kind $value
  }
  foreach group {Sequential Combinational Clock Macro} {
    dict set result $group [dict get $groups $group total]
  }
  dict set result breakdown [break_down $run $cells $groups \
    [file join $::env(POWER_REPORT_DIR) $run-cells.txt]]
  return $result
}

set idle [measure idle $::env(POWER_IDLE_ACTIVITY)]
step_done "idle power"
set workload [measure workload $::env(POWER_WORKLOAD_ACTIVITY)]
step_done "workload power"

# report
puts ""
puts "corner $process, parasitics $parasitics, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"
puts "standard cells, mW   internal  switching    leakage      total"
foreach run {idle workload} {
  set values [set $run]
  puts [format "%-18s %10.4f %10.4f %10.4f %10.4f" $run \
    [expr {1e3 * [dict get $values internal]}] [expr {1e3 * [dict get $values switching]}] \
    [expr {1e3 * [dict get $values leakage]}] [expr {1e3 * [dict get $values total]}]]
}
puts ""
puts "groups, mW         sequential combinational  clock  macro (left out)"
foreach run {idle workload} {
  set values [set $run]
  puts [format "%-18s %10.4f %13.4f %6.4f %6.4f" $run \
    [expr {1e3 * [dict get $values Sequential]}] [expr {1e3 * [dict get $values Combinational]}] \
    [expr {1e3 * [dict get $values Clock]}] [expr {1e3 * [dict get $values Macro]}]]
}
puts ""
print_breakdown unit [dict get $idle breakdown] [dict get $workload breakdown]
print_breakdown clock [dict get $idle breakdown] [dict get $workload breakdown]
foreach by {threshold kind unit} {
  print_leakage $by [dict get $idle breakdown] [dict get $workload breakdown]
}

if {[dict get $workload total] <= 0} {
  fail "workload power is zero"
}
set ratio [expr {[dict get $idle total] / [dict get $workload total]}]

# the limit binds at the slow corner, and the other corners are reported beside it
if {!$::env(POWER_BINDING)} {
  puts [format "REPORT %s: idle/workload standard-cell power %.1f%% (idle %.2f mW, full load %.2f mW), not judged" \
    $process [expr {100 * $ratio}] [expr {1e3 * [dict get $idle total]}] [expr {1e3 * [dict get $workload total]}]]
  exit 0
}
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s: idle/workload standard-cell power %.1f%% (idle %.2f mW, full load %.2f mW), limit %.0f%%" $verdict $process \
  [expr {100 * $ratio}] [expr {1e3 * [dict get $idle total]}] [expr {1e3 * [dict get $workload total]}] [expr {100 * $limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
