source flow/setup.tcl
source $flow_dir/scan.tcl

read_db $build_dir/place/fetx.odb
set block [ord::get_db_block]
set barred [synchronizer_flops]
set orders [traced_scan_chains]
check_scan_chain_ends $orders $barred

# each case moves one flop to the end of a chain, which the check must refuse. the last case is no
# synchronizer flop, and is refused because it does not reach scan_out
set cases [open tests/cases/scan_chain_ends.txt]
set failures 0
set count 0
while {[gets $cases line] >= 0} {
  lassign $line chain name
  set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$flop eq "NULL"} {
    puts "FAIL scan ends selftest: no flop $name in the placed layout"
    incr failures
    continue
  }
  set flops [dict get $orders $chain]
  set position [lsearch -exact $flops $flop]
  if {$position >= 0} {
    set flops [lreplace $flops $position $position]
  }
  lappend flops $flop
  incr count
  if {[catch {check_scan_chain_ends [dict replace $orders $chain $flops] $barred} message]} {
    if {[string first $name $message] < 0} {
      puts "FAIL scan ends selftest: chain $chain refused without naming $name ($message)"
      incr failures
    } else {
      puts "refused: $message"
    }
  } else {
    puts "FAIL scan ends selftest: chain $chain ending on $name passed"
    incr failures
  }
}
close $cases

if {$failures || !$count} {
  puts "FAIL scan ends selftest: $failures of $count forced ends not refused"
  exit 1
}
puts "PASS scan ends selftest: $count forced chain ends refused"
