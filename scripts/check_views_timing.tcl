source [file join [file dirname [file normalize [info script]]] layout.tcl]
source [file join [file dirname [file normalize [info script]]] views_figures.tcl]
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_MODEL)
set abstract $::env(VIEW_LEF)
set ports_sdc $::env(VIEW_PORTS_SDC)
set figures_file $::env(VIEW_FIGURES)
set work_dir [file dirname $figures_file]
set_thread_count 4
suppress_message STA 1212

# the model's tables are interpolated over slew and load, and here its pins are driven through their
# lumped capacitance rather than the routed net. that kept every figure within 1.1 ps of the flat design
# at all three corners of route-8w, while a driver left on a clock port moves its arcs by about 25 ps
set tolerance 2.0

foreach {label file} [list "flat figures" $figures_file model $model abstract $abstract constraints $ports_sdc] {
  if {![file readable $file]} {
    puts "FAIL views timing $corner: cannot read the $label $file"
    exit 1
  }
}
set flat {}
set periods {}
set source [open $figures_file]
foreach line [split [read $source] \n] {
  if {$line eq ""} {
    continue
  }
  if {[catch {llength $line}] || [llength $line] < 3} {
    puts "FAIL views timing $corner: cannot read the line '$line' in $figures_file"
    exit 1
  }
  switch -- [lindex $line 0] {
    period {
      dict set periods [lindex $line 1] [lindex $line 2]
    }
    clock {
      dict set flat clock [lindex $line 1] [lrange $line 2 3]
    }
    default {
      lassign $line group kind name
      dict set flat $kind $name [list $group {*}[lrange $line 3 end]]
      dict lappend flat $kind,$name [list $group {*}[lrange $line 3 end]]
    }
  }
}
close $source
if {[dict size $periods] != 3} {
  puts "FAIL views timing $corner: $figures_file gives [dict size $periods] clock periods, not 3"
  exit 1
}

# the model inside a top of its own ports, driven and loaded as the constraints do it
read_cell_lefs
if {[catch {read_lef $abstract} message]} {
  puts "FAIL views timing $corner: cannot read the abstract $abstract: $message"
  exit 1
}
read_cell_libraries [dict get {slow SS typical TT fast FF} $corner]
if {[catch {read_liberty $model} message]} {
  puts "FAIL views timing $corner: cannot read the model $model: $message"
  exit 1
}
set master [[ord::get_db] findMaster fetx]
set buses {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set low $bit
    set high $bit
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      set low [expr {min($low, $bit)}]
      set high [expr {max($high, $bit)}]
    }
    dict set buses $base [list $direction $low $high]
  } else {
    dict set buses $name [list $direction]
  }
}
set top $work_dir/model_top_$corner.v
set channel [open $top w]
puts $channel "module fetx_model_top ([join [dict keys $buses] {, }]);"
dict for {name setting} $buses {
  lassign $setting direction low high
  puts $channel [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $channel "  fetx u_model ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
if {[catch {link_design fetx_model_top} message]} {
  puts "FAIL views timing $corner: the model does not link: $message"
  exit 1
}

dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
source $ports_sdc
set input_clocks {}
foreach kind {setup hold} {
  if {![dict exists $flat $kind]} {
    continue
  }
  dict for {name row} [dict get $flat $kind] {
    dict set input_clocks $name [lindex $row 2]
  }
}
dict for {name clock} $input_clocks {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "$corner: the model has no port $name"
    continue
  }
  set_input_delay 0 -clock $clock $port
}

# input budgets
proc compare {label flat_value model_value} {
  global tolerance worst_difference
  set difference [expr {$model_value - $flat_value}]
  if {abs($difference) > abs([dict get $worst_difference $label])} {
    dict set worst_difference $label $difference
  }
  return [expr {abs($difference) <= $tolerance}]
}
set rows {}
set worst_difference {}
set counts {}
foreach kind {setup hold} {
  set model_rows {}
  dict for {name clock} $input_clocks {
    foreach row [input_figures [get_ports $name]] {
      lassign $row check port edge clock value
      if {$check eq $kind} {
        dict set model_rows "$port $edge" $value
      }
    }
  }
  dict for {name -} $input_clocks {
    if {![dict exists $flat $kind,$name]} {
      continue
    }
    foreach row [dict get $flat $kind,$name] {
      lassign $row group edge clock value
      set label "$group $kind"
      if {![dict exists $worst_difference $label]} {
        dict set worst_difference $label 0.0
      }
      dict incr counts $label
      if {![dict exists $model_rows "$name $edge"]} {
        fail "$corner: $name $edge has a $kind check in the flat design and none in the model"
        continue
      }
      set model_value [dict get $model_rows "$name $edge"]
      if {![compare $label $value $model_value]} {
        fail [format "%s: %s %s %s allows %.1f ps in the model and %.1f ps in the flat design" $corner $name $edge $kind $model_value $value]
      }
    }
  }
}

# output delays
set data_span {}
dict for {name row} [dict get $flat arrival] {
  set group [lindex $row 0]
  foreach flat_row [dict get $flat arrival,$name] {
    lassign $flat_row group clock edge rise_early rise_late fall_early fall_late
    set label "$group output"
    if {![dict exists $worst_difference $label]} {
      dict set worst_difference $label 0.0
    }
    dict incr counts $label
    if {[get_ports -quiet $name] eq ""} {
      fail "$corner: the model has no port $name"
      continue
    }
    set model_arrivals [arrivals "views timing" [get_ports $name]]
    if {![dict exists $model_arrivals "$clock $edge"]} {
      fail "$corner: $name has no arrival from $clock $edge in the model"
      continue
    }
    foreach side {rise_early rise_late fall_early fall_late} model_value [dict get $model_arrivals "$clock $edge"] {
      set flat_value [set $side]
      if {[string match lane* $group] && [string is double -strict $flat_value] && [string is double -strict $model_value]} {
        set bound [expr {[string match *early $side] ? "min" : "max"}]
        foreach source {flat model} value [list $flat_value $model_value] {
          set key "$group $source [string range $side 5 end]"
          dict set data_span $key [expr {[dict exists $data_span $key] ? [tcl::mathfunc::$bound [dict get $data_span $key] $value] : $value}]
        }
      }
      if {![string is double -strict $flat_value] || ![string is double -strict $model_value]} {
        if {$flat_value ne $model_value} {
          fail "$corner: $name $side arrival is $model_value in the model and $flat_value in the flat design"
        }
        continue
      }
      if {![compare $label $flat_value $model_value]} {
        fail [format "%s: %s %s arrival %.1f ps in the model and %.1f ps in the flat design" $corner $name $side $model_value $flat_value]
      }
    }
  }
}

# forwarded clocks, from the falling edge of phy_tx_clk
set lane_rows {}
set phy_fall [expr {[dict get $periods phy_tx_clk] / 2.0}]
foreach lane {0 1 2 3} {
  set label "lane$lane clock"
  dict set worst_difference $label 0.0
  dict set counts $label 1
  if {![dict exists $flat clock lane${lane}_clk]} {
    fail "$corner: no flat figure of lane${lane}_clk"
    continue
  }
  set model_arrivals [arrivals "views timing" [get_ports lane${lane}_clk]]
  if {![dict exists $model_arrivals "phy_tx_clk v"]} {
    fail "$corner: lane${lane}_clk has no arrival from the falling edge of phy_tx_clk in the model"
    continue
  }
  lassign [dict get $model_arrivals "phy_tx_clk v"] model_early model_late
  set model_early [expr {$model_early - $phy_fall}]
  set model_late [expr {$model_late - $phy_fall}]
  lassign [dict get $flat clock lane${lane}_clk] flat_early flat_late
  foreach side {early late} {
    if {![compare $label [set flat_$side] [set model_$side]]} {
      fail [format "%s: lane%d_clk %s latency %.1f ps in the model and %.1f ps in the flat design" $corner $lane $side [set model_$side] [set flat_$side]]
    }
  }

  # data against the forwarded clock's rising edge at the pins
  set label "lane$lane window"
  dict set worst_difference $label 0.0
  dict set counts $label 2
  if {![dict exists $data_span "lane$lane flat early"] || ![dict exists $data_span "lane$lane model early"]} {
    fail "$corner: no data arrivals of lane $lane"
    continue
  }
  set window {}
  foreach source {flat model} {
    set low [expr {[dict get $data_span "lane$lane $source early"] - [set ${source}_late]}]
    set high [expr {[dict get $data_span "lane$lane $source late"] - [set ${source}_early]}]
    dict set window $source [list $low $high]
  }
  foreach bound {0 1} side {earliest latest} {
    set flat_value [lindex [dict get $window flat] $bound]
    set model_value [lindex [dict get $window model] $bound]
    if {![compare $label $flat_value $model_value]} {
      fail [format "%s: lane %d data %s against lane%d_clk %.1f ps in the model and %.1f ps in the flat design" $corner $lane $side $lane $model_value $flat_value]
    }
  }
  lappend lane_rows [list $lane {*}[dict get $window flat] {*}[dict get $window model]]
}

foreach label {"mac setup" "mac hold" "ahb setup" "ahb hold" "mac output" "ahb output" "lane0 output" "lane1 output" "lane2 output" "lane3 output"} {
  if {![dict exists $counts $label]} {
    fail "$corner: no $label figures in $figures_file"
  }
}

puts ""
puts "lane data less forwarded clock at the pins, earliest and latest (ps)"
puts [format "%-4s %17s %17s" lane flat model]
foreach row $lane_rows {
  lassign $row lane flat_low flat_high model_low model_high
  puts [format "%-4s %8.1f..%-7.1f %8.1f..%-7.1f" $lane $flat_low $flat_high $model_low $model_high]
}
puts ""
puts "model less flat design, tolerance $tolerance ps"
puts [format "%-14s %7s %14s" figure figures worst_ps]
dict for {label difference} $worst_difference {
  puts [format "%-14s %7d %14.2f" $label [dict get $counts $label] $difference]
}
puts ""
if {$failures} {
  puts "FAIL views timing $corner (failures: $failures)"
  exit 1
}
puts "PASS views timing $corner"
