# buffer macros by bank and by macro within the bank
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {g_bank\[(\d+)\]\..*g_macro\[(\d+)\]} $name -> bank index]} {
      error "macros: $name is no bank macro"
    }
    lappend macros [list $inst $bank $index]
  }
}
if {[llength $macros] != 16} {
  error "macros: found [llength $macros] bank macros, not 16"
}
set master [[lindex $macros 0 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# four columns, paired pin edge to pin edge across a channel, the pairs back to back
set field_width [expr {4 * $macro_width + 2 * $macro_channel + $macro_back_gap}]
set field_x0 [expr {$core_x0 + floor(($core_x1 - $core_x0 - $field_width) * (1 - $east_share) / $site_width) * $site_width}]
set column_x [list $field_x0 \
  [expr {$field_x0 + $macro_width + $macro_channel}] \
  [expr {$field_x0 + 2 * $macro_width + $macro_channel + $macro_back_gap}] \
  [expr {$field_x0 + 3 * $macro_width + 2 * $macro_channel + $macro_back_gap}]]
puts [format "macros: field from x %.3f to %.3f um" $field_x0 [expr {$field_x0 + $field_width}]]

# a pin edge on an M5 track leaves the router no legal via onto the edge pins, so each column moves
# until its pin edge lies midway between two M5 tracks
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_step [expr {[lindex $m5_tracks 1] - $track_origin}]
set snapped_x {}
foreach x $column_x orientation $macro_orientations {
  set edge [ord::microns_to_dbu [expr {$orientation eq "MY" ? $x + $macro_width : $x}]]
  set shift [expr {$track_step / 2 - ($edge - $track_origin) % $track_step}]
  lappend snapped_x [expr {$x + [ord::dbu_to_microns $shift]}]
}
set column_x $snapped_x

# a bank fills one column half, its two macros stacked
foreach macro $macros {
  lassign $macro inst bank index
  set column [expr {$bank / 2}]
  set row [expr {2 * ($bank % 2) + $index}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [expr {$core_y0 + $row * $macro_height}]] \
    -orientation [lindex $macro_orientations $column]
  $inst setPlacementStatus FIRM
}
