# port bits of a bus, lowest first
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [$bterm getName] [expr {$index eq "" ? 0 : $index}]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 1 $bits] { lindex $bit 0 }]
}

# pins spread evenly over a stretch of one edge, on the routing tracks of the pin layer
proc place_row {pins edge layer from to} {
  global die_width die_height pin_length
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set along [ord::dbu_to_microns $coordinate]
    if {$along >= $from && $along <= $to} {
      lappend tracks $along
    }
  }
  set step [expr {max(1, [llength $tracks] / [llength $pins])}]
  set index [expr {$step / 2}]
  foreach pin $pins {
    set along [lindex $tracks $index]
    switch $edge {
      west {
        set location [list [expr {$pin_length / 2}] $along]
      }
      east {
        set location [list [expr {$die_width - $pin_length / 2}] $along]
      }
      south {
        set location [list $along [expr {$pin_length / 2}]]
      }
      north {
        set location [list $along [expr {$die_height - $pin_length / 2}]]
      }
    }
    if {$edge in {west east}} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index $step
  }
}

# west, mac bus in bit order with its control in the middle
set mac_data [bus mac_data]
set west [concat [lrange $mac_data 0 255] \
  [bus mac_valid] [bus mac_ready] [bus mac_client] [bus mac_empty] [bus mac_start] [bus mac_start_pos] \
  [bus mac_end] [bus mac_end_pos] [bus mac_err] [bus mac_pause] \
  [lrange $mac_data 256 end]]
place_row $west west $pin_west_layer $core_y0 $core_y1

# north, ahb-lite with the core and fabric clocks and resets near the middle
set north [concat [bus ahb_hsel] [bus ahb_haddr] [bus ahb_htrans] [bus ahb_hwrite] [bus ahb_hsize] \
  [bus ahb_hburst] [bus ahb_hprot] [bus ahb_hready] [bus ahb_hwdata] \
  [bus core_clk] [bus core_rst_n] [bus fab_clk] [bus fab_rst_n] \
  [bus ahb_hreadyout] [bus ahb_hresp] [bus ahb_hrdata]]
set middle [expr {($core_x0 + $core_x1) / 2}]
place_row $north north $pin_north_layer [expr {$middle - $pin_north_span / 2}] [expr {$middle + $pin_north_span / 2}]

# east, the lanes in order from the south, each around its forwarded clock, the phy clock between lanes 1 and 2
set band [expr {($core_y1 - $core_y0) / 4}]
foreach lane {0 1 2 3} {
  set data [bus lane${lane}_data]
  set pins [concat [lrange $data 0 65] [bus lane${lane}_valid] [bus lane${lane}_clk] [lrange $data 66 end]]
  set from [expr {$core_y0 + $lane * $band}]
  set to [expr {$from + $band}]
  if {$lane == 1} {
    set to [expr {$to - 1.0}]
  } elseif {$lane == 2} {
    set from [expr {$from + 1.0}]
  }
  place_row $pins east $pin_east_layer $from $to
}
set middle [expr {($core_y0 + $core_y1) / 2}]
place_row [concat [bus phy_tx_clk] [bus phy_rst_n]] east $pin_east_layer [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# south, each chain's ports under its strip, the test controls in the middle
set scan_in [bus scan_in]
set scan_out [bus scan_out]
set chains [llength $scan_in]
set strip [expr {($core_x1 - $core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$core_x0 + ($chain + 0.5) * $strip}]
  place_row [list [lindex $scan_in $chain] [lindex $scan_out $chain]] south $pin_south_layer [expr {$centre - 0.5}] [expr {$centre + 0.5}]
}
set middle [expr {($core_x0 + $core_x1) / 2}]
place_row [concat [bus scan_clk] [bus scan_en] [bus test_mode]] south $pin_south_layer [expr {$middle - 1.5}] [expr {$middle - 0.2}]
