source [file join [file dirname [file dirname [file normalize [info script]]]] flow libraries.tcl]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  ord::dbu_to_microns $value
}

# technology and cells, the libraries of one process corner when it is named, then the layout.
# a check that cannot read them fails under its own name
proc read_layout {check def {process ""}} {
  if {$def eq "" || ![file readable $def]} {
    puts "FAIL $check: no readable layout in DEF"
    exit 1
  }
  read_cell_lefs
  if {$process ne ""} {
    read_cell_libraries $process
  }
  if {[catch {read_def $def} message]} {
    puts "FAIL $check: cannot read layout $def: $message"
    exit 1
  }
}

# extracted parasitics from the file in SPEF, every driven net annotated, or estimates from placement
# when SPEF is empty. returns what the timing rests on
proc read_parasitics {check} {
  global platform_dir
  if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "ESTIMATE from placement, no extraction"
  }
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    puts "FAIL $check: cannot read parasitics $spef"
    exit 1
  }
  if {[catch {read_spef $spef} message]} {
    puts "FAIL $check: cannot read parasitics $spef: $message"
    exit 1
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL $check: no parasitic annotation report for $spef"
    exit 1
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    } elseif {[set port [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    } else {
      # a driver the layout cannot name counts as one that has loads
      set loads 1
    }
    if {$loads > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    puts "FAIL $check: [llength $bare] driven nets lack parasitics in $spef, such as [lindex $bare 0]"
    exit 1
  }
  return "extracted, $spef"
}

# placed cell area by kind, with fillers and decaps counted apart and left out
proc cell_areas {block} {
  set areas {standard 0.0 tap 0.0 macro 0.0}
  set counts {standard 0 tap 0 macro 0 filler 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      dict incr counts filler
      continue
    }
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } else {
      set kind standard
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [list $areas $counts]
}

# {clock edge} -> {rise_early rise_late fall_early fall_late} at a pin or port, from report_arrival.
# a line that cannot be read fails the check under its own name
proc arrivals {check pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      puts "FAIL $check: cannot read the arrival line '$line' at [get_full_name $pin]"
      exit 1
    }
    dict set found "$clock $edge" [list $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}
