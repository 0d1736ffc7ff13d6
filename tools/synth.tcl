set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(NUM_THREADS)

# slow corner, every threshold voltage, the macro last since the first library sets the units
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# the x4 flops have no scan twin, and scan flops go in during layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# registers pair by name and polarity with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units kept apart for their areas
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
  set_keep_hierarchy -ports {fetx_ingress fetx_encoder fetx_writer fetx_sram_bank fetx_read_path fetx_lane_fifo fetx_lane_launch fetx_am_gap fetx_regs fetx_clock_reset}
}

read_slang -top fetx {*}$::env(RTL_FILES)
link_design fetx
read_sdc -read_dir /opt/signoff constraints/fetx_func.sdc

# the wrappers' cells stay as written: gates, reset flops, launch xors, root muxes
set wrapper_cells [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ DFFASRHQN* || ref_name =~ XOR2x2* || ref_name =~ AO22x2* || ref_name =~ INVx1_ASAP7_75t_R || ref_name =~ fakeregfile*"]
set_dont_touch $wrapper_cells

# clock gates for register enables, under the branch gates as well
set_clock_gating -cells ICGx2_ASAP7_75t_L

synthesize -effort high

if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
  report_cell_usage > $out_dir/units.txt
  exit
}

write_netlist $out_dir/fetx.v

# cell counts by kind and threshold voltage
set kinds {register 0 clock_gate 0 buffer 0 inverter 0 logic 0 tie 0 macro 0}
set flavours {L 0 R 0 SL 0}
set cells [get_cells *]
foreach cell $cells {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr kinds macro
    continue
  }
  if {[string match ICG* $ref]} {
    dict incr kinds clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
    dict incr kinds register
  } elseif {[get_property $cell is_buffer]} {
    dict incr kinds buffer
  } elseif {[get_property $cell is_inverter]} {
    dict incr kinds inverter
  } elseif {[string match TIE* $ref]} {
    dict incr kinds tie
  } else {
    dict incr kinds logic
  }
  regexp {_ASAP7_75t_(\w+)$} $ref -> flavour
  dict incr flavours $flavour
}
set report [open $out_dir/cells.txt w]
puts $report "cells [llength $cells]"
dict for {kind count} $kinds {
  puts $report [format "%-11s %7d" $kind $count]
}
set standard [expr {[llength $cells] - [dict get $kinds macro]}]
dict for {flavour count} $flavours {
  puts $report [format "vt %-8s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $standard}]]
}
close $report
report_cell_usage > $out_dir/usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns >> $out_dir/timing.txt
report_tns >> $out_dir/timing.txt
