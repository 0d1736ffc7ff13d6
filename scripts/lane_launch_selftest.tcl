source flow/setup.tcl

read_db $build_dir/place/fetx.odb
set block [ord::get_db_block]
set lane_pins {}
foreach port [$block getBTerms] {
  if {[regexp {^lane[0-3]_(data\[[0-9]+\]|valid|clk)$} [$port getName]]} {
    lappend lane_pins $port
  }
}
set malformed 0
foreach port $lane_pins {
  if {![launch_structure $port]} {
    puts "FAIL lane launch selftest: [$port getName] of the placed layout is refused"
    incr malformed
  }
}
if {$malformed || [llength $lane_pins] != 536} {
  puts "FAIL lane launch selftest: [llength $lane_pins] lane pins, $malformed refused"
  exit 1
}

# each case puts cells in front of the port buffer's or the xor's A input, which the check must refuse.
# the launch cells and nets are kept, so each one touched is freed first
set cases [open tests/cases/lane_launch.txt]
set failures 0
set count 0
while {[gets $cases line] >= 0} {
  set masters [lassign $line name input]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    puts "FAIL lane launch selftest: no port $name"
    incr failures
    continue
  }
  set buffer [driver_inst [$port getNet]]
  set iterm [$buffer findITerm A]
  if {$input eq "xor"} {
    set iterm [[driver_inst [$iterm getNet]] findITerm A]
  }
  foreach master $masters {
    set net [$iterm getNet]
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] selftest_$count]
    set new_net [odb::dbNet_create $block selftest_${count}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    set iterm [$inst findITerm A]
    incr count
  }
  if {[launch_structure $port]} {
    puts "FAIL lane launch selftest: $name with [join $masters {, }] before its $input passed"
    incr failures
  } else {
    puts "refused: $name with [join $masters {, }] before its $input"
  }
}
close $cases

if {$failures || !$count} {
  puts "FAIL lane launch selftest: $failures damaged lane pins passed"
  exit 1
}
puts "PASS lane launch selftest: every damaged lane pin refused"
