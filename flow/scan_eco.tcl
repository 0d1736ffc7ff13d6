set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# shift-mode hold again, on the routed wires. the shift-hold stage judged it on placement estimates,
# which differ from extraction by up to 90 ps of insertion and not alike in every tree: in route-9i a
# lane FIFO's request into its core-side synchronizer read +9.8 ps there and -31.8 ps at FF once routed
read_db $build_dir/route/fetx.odb
read_sdc constraints/fetx_shift.sdc
unset_case_analysis [get_ports scan_en]
set_parasitics
tool_hook repair_options
read_spef $build_dir/route/fetx.spef

remove_fillers
global_route -start_incremental

# a chain that ends on a synchronizer's flop lets it reach scan_out too, which the crossing check
# fails (chains 10 and 12 of route-10d). the latest other flop of the chain moves to its end here, on
# the routed layout, because a new stitch at placement moves the whole layout and the lane window
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set synchronizer_flops {}
foreach inst [$block getInsts] {
  if {![regexp $scan_end_exclude [$inst getName]] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  lappend synchronizer_flops $inst
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL"} {
    lappend synchronizer_flops [$driver getInst]
  }
}
puts "scan eco: [llength [lsort -unique $synchronizer_flops]] synchronizer and synchronizer source flops"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [trace_scan_chain $chain]
  set last [lindex $flops end]
  if {$last ni $synchronizer_flops} {
    continue
  }
  set position [expr {[llength $flops] - 2}]
  while {$position >= 0 && [lindex $flops $position] in $synchronizer_flops} {
    incr position -1
  }
  if {$position < 0} {
    error "scan eco: chain $chain holds synchronizer flops alone"
  }
  set moved [lindex $flops $position]
  set next [lindex $flops $position+1]

  # the input of the buffers that serve scan_out alone. repair can drive them from an inverter
  # that functional logic shares, which must keep its input
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_input ""
  while {[set driver [[$net getFirstOutput] getInst]] ne $last} {
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      error "scan eco: scan_out\[$chain\] is driven by [$driver getName], not a buffer of its chain"
    }
    set out_input [$driver findITerm A]
    set net [$out_input getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      break
    }
  }
  if {$out_input eq ""} {
    error "scan eco: scan_out\[$chain\] hangs on [$last getName] without a buffer"
  }
  set out_net [$out_input getNet]

  # the next flop takes the moved flop's input, the moved flop takes the last flop's output, and the
  # path to scan_out takes the old hop from the moved flop to the next
  set moved_input [[$moved findITerm SI] getNet]
  set next_input [[$next findITerm SI] getNet]
  set last_output [[$last findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$moved findITerm SI] disconnect
  $out_input disconnect
  [$next findITerm SI] connect $moved_input
  [$moved findITerm SI] connect $last_output
  $out_input connect $next_input
  foreach net [lsort -unique [list $moved_input $next_input $last_output $out_net]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "scan eco: chain $chain ended on [$last getName], now on [$moved getName]"
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
route_stage scan_eco

# parasitics for the functional repair of the next stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/scan_eco/fetx.spef
