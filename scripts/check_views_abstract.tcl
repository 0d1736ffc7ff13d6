source [file join [file dirname [file normalize [info script]]] layout.tcl]
set abstract $::env(VIEW_LEF)
set netlist $::env(VIEW_NETLIST)
set def_file $::env(VIEW_DEF)
set_thread_count 4
suppress_message ORD 2011

proc stop {message} {
  puts "FAIL views abstract: $message"
  exit 1
}

foreach {label file} [list abstract $abstract netlist $netlist layout $def_file] {
  if {![file readable $file]} {
    stop "cannot read the $label $file"
  }
}

# the final layout in a database of its own, beside the views
set reference [odb::dbDatabase_create]
odb::read_lef $reference $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  odb::read_lef $reference $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
odb::read_lef $reference $platform_dir/lef/fakeregfile_128x64.lef
if {[catch {odb::read_def [$reference getTech] $def_file} message] || [$reference getChip] eq "NULL"} {
  stop "cannot read the layout $def_file"
}
set layout [[$reference getChip] getBlock]

read_cell_lefs
if {[catch {read_lef $abstract} message]} {
  stop "cannot read the abstract $abstract: $message"
}
set master [[ord::get_db] findMaster fetx]
if {$master eq "NULL"} {
  stop "$abstract has no macro fetx"
}
if {[catch {read_verilog $netlist; link_design fetx} message]} {
  stop "the netlist $netlist does not link: $message"
}
set block [ord::get_db_block]

proc box_text {box} {
  format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc shown {names} {
  set names [lsort $names]
  expr {[llength $names] > 3 ? "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more" : [join $names {, }]}
}

# size
set die [$layout getDieArea]
set size [format "%.3f x %.3f" [um [$master getWidth]] [um [$master getHeight]]]
set die_size [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
if {$size ne $die_size} {
  fail "abstract size $size um, layout die $die_size um"
} else {
  puts "PASS size $size um"
}

# ports of the layout, the abstract and the netlist: name -> {use direction shapes}.
# the netlist has no shapes, so its list stays empty
proc port_table {terms {pins_of ""} {boxes_of ""}} {
  set ports {}
  foreach term $terms {
    set shapes {}
    if {$pins_of ne ""} {
      foreach pin [$term $pins_of] {
        foreach box [$pin $boxes_of] {
          lappend shapes [box_text $box]
        }
      }
    }
    dict set ports [$term getName] [list [$term getSigType] [$term getIoType] [lsort $shapes]]
  }
  return $ports
}
set layout_ports [port_table [$layout getBTerms] getBPins getBoxes]
set abstract_ports [port_table [$master getMTerms] getMPins getGeometry]
set netlist_ports [port_table [$block getBTerms]]

# signal pins whose entry at index differs from the layout's
proc differing {ports index} {
  global signals layout_ports
  lmap name $signals {
    expr {[dict exists $ports $name] && [lindex [dict get $ports $name] $index] ne [lindex [dict get $layout_ports $name] $index] ? $name : [continue]}
  }
}

set signals [lmap name [dict keys $layout_ports] { expr {[lindex [dict get $layout_ports $name] 0] in {POWER GROUND} ? [continue] : $name} }]
foreach {label ports} [list abstract $abstract_ports netlist $netlist_ports] {
  set missing [lmap name $signals { expr {[dict exists $ports $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $ports] {
    expr {[dict exists $layout_ports $name] || [lindex [dict get $ports $name] 0] in {POWER GROUND} ? [continue] : $name}
  }]
  set turned [differing $ports 1]
  if {[llength $missing]} {
    fail "$label lacks [llength $missing] of the layout's [llength $signals] signal pins: [shown $missing]"
  }
  if {[llength $extra]} {
    fail "$label has [llength $extra] signal pins the layout lacks: [shown $extra]"
  }
  if {[llength $turned]} {
    fail "$label gives [llength $turned] pins another direction than the layout: [shown $turned]"
  }
  if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
    puts "PASS $label: [llength $signals] signal pins, names and directions as in the layout"
  }
}

# pin shapes and layers of the abstract
set moved [differing $abstract_ports 2]
set layers {}
foreach name $signals {
  foreach shape [lindex [dict get $layout_ports $name] 2] {
    dict incr layers [lindex $shape 0]
  }
}
if {[llength $moved]} {
  fail "abstract draws [llength $moved] signal pins on other shapes or layers than the layout: [shown $moved]"
} else {
  puts "PASS abstract pin shapes as in the layout, [join [lmap {layer count} $layers { string cat "$count on $layer" }] {, }]"
}

# supply pins
foreach {name use} {VDD POWER VSS GROUND} {
  set absent [lmap {label ports} [list layout $layout_ports abstract $abstract_ports] {
    expr {[dict exists $ports $name] ? [continue] : $label}
  }]
  if {[llength $absent]} {
    fail "[lindex $absent 0] has no supply pin $name"
    continue
  }
  lassign [dict get $abstract_ports $name] sig_type - shapes
  lassign [dict get $layout_ports $name] layout_type - layout_shapes
  if {$sig_type ne $use || $layout_type ne $use} {
    fail "supply pin $name is $sig_type in the abstract and $layout_type in the layout, not $use"
  } elseif {$shapes ne $layout_shapes} {
    fail "supply pin $name has [llength $shapes] shapes in the abstract and [llength $layout_shapes] in the layout, or they differ"
  } else {
    puts "PASS supply pin $name, $use, [llength $shapes] shapes on [join [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {, }] as in the layout"
  }
}

# obstructions: closed up to M7, M8 only where the mesh runs, none above
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set full [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]}]
  dict set covered [$layer getName] [expr {[dict exists $covered [$layer getName]] ? [dict get $covered [$layer getName]] || $full : $full}]
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer] || ![dict get $covered $layer]} {
    lappend open_layers $layer
  }
}
if {[llength $open_layers]} {
  fail "abstract leaves [join $open_layers {, }] open over the die"
} elseif {![dict exists $covered M8] || [dict get $covered M8]} {
  fail "abstract has M8 [expr {[dict exists $covered M8] ? "closed over the die" : "without the mesh"}]"
} elseif {[dict exists $covered M9]} {
  fail "abstract has obstructions on M9"
} else {
  puts "PASS obstructions: M1 to M7 closed over the die, M8 on the mesh, M9 open"
}

if {$failures} {
  puts "FAIL views abstract (failures: $failures)"
  exit 1
}
puts "PASS views abstract"
