source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth/fetx.v
link_design fetx
read_sdc constraints/fetx_func.sdc

source $flow_dir/scan.tcl
swap_scan_flops

# the outline is frozen with the RTL. it was sized from the trial synthesis's cell and macro area for 62%
# once placed and 1.2:1, and later netlists must fit it, so the area is only reported
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
puts [format "floorplan: cells and macros %.0f um2, core %.3f x %.3f um, %.1f%% before placement" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# a fence for each lane's launch registers, against the east edge beside its pins
set band [expr {floor(($core_y1 - $core_y0) / 4 / $row_height) * $row_height}]
foreach lane {0 1 2 3} {
  set region [odb::dbRegion_create $block lane${lane}_launch]
  $region setRegionType EXCLUSIVE
  set y0 [expr {$core_y0 + $lane * $band}]
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$core_x1 - $launch_fence_width}]] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu [expr {$y0 + $band}]]
  set group [odb::dbGroup_create $region lane${lane}_launch]
  foreach inst [$block getInsts] {
    if {[string match "g_lane\\\[$lane\\\].u_launch.*" [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
    }
  }

  # data, valid and forwarded clock leave through the same xor cell, so repair must not resize one of them
  foreach inst [$group getInsts] {
    if {[string match XOR* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "floorplan: [llength [$group getInsts]] cells fenced for lane $lane"
}

# one tie cell a load
repair_tie_fanout -dont_touch_loads TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

source $flow_dir/tapcell.tcl
source $flow_dir/pdn.tcl

write_stage floorplan
report_design_area
