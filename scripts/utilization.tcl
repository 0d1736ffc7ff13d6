source [file join [file dirname [file normalize [info script]]] layout.tcl]
set target_utilization 62.0
set utilization_tolerance 3.0
set target_aspect 1.2
set aspect_tolerance 0.02

read_layout utilization [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
set block [ord::get_db_block]

# cell areas, fillers and decaps left out as in the floorplan check
lassign [cell_areas $block] areas counts
if {[dict get $counts standard] == 0} {
  fail "utilization: the layout holds no standard cells"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0 || [$die dy] == 0} {
  puts "FAIL utilization: the layout has no rows or no die area"
  exit 1
}
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100.0 * $cell_area / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]

puts "layout $::env(DEF)"
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts ""
puts [format "%-15s %8s %12s" cells count area_um2]
foreach kind {standard tap macro} {
  puts [format "%-15s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "%-15s %8d %12s" "filler, decap" [dict get $counts filler] "not counted"]
puts [format "%-15s %8s %12.1f" core "" $core_area]
puts ""

set utilization_result PASS
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  set utilization_result FAIL
}
set aspect_result PASS
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  set aspect_result FAIL
}
puts [format "%-12s %10s %16s %6s" quantity value target result]
puts [format "%-12s %9.2f%% %9.1f%% ±%3.1f %6s" utilization $utilization $target_utilization $utilization_tolerance $utilization_result]
puts [format "%-12s %8.3f:1 %9.2f ±%4.2f %6s" "die aspect" $aspect $target_aspect $aspect_tolerance $aspect_result]
puts ""

if {$utilization_result eq "FAIL"} {
  fail [format "utilization %.2f%% is outside %.1f%% ±%.1f points" $utilization $target_utilization $utilization_tolerance]
}
if {$aspect_result eq "FAIL"} {
  fail [format "die aspect %.3f:1 is outside %.2f:1 ±%.2f" $aspect $target_aspect $aspect_tolerance]
}
if {$failures} {
  puts "FAIL utilization (failures: $failures)"
  exit 1
}
puts "PASS utilization"
