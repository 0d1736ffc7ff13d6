source [file join [file dirname [file normalize [info script]]] layout.tcl]
set share_limit 35.0

read_layout "slvt share" [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]

# instances by threshold voltage
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts {R 0 L 0 SL 0}
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical_types} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "layout $::env(DEF)"
puts "$macros macros and $physical physical-only cells (taps, fillers, decaps) not counted"
puts [format "%-6s %9s %8s" flavour cells share]
foreach flavour {R L SL} {
  set count [dict get $counts $flavour]
  puts [format "%-6s %9d %7.2f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "%-6s %9d" total $total]
puts ""

if {[llength $unknown]} {
  puts "FAIL slvt share: [llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL slvt share: the layout holds no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $share_limit} {
  puts [format "FAIL slvt share: %.2f%% of the standard cells are SLVT, above %.0f%%" $share $share_limit]
  exit 1
}
puts [format "PASS slvt share: %.2f%%, limit %.0f%%" $share $share_limit]
