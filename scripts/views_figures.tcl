set view_inputs {
  mac {mac_valid mac_client* mac_data* mac_empty* mac_start* mac_end* mac_err*}
  ahb {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}
}
set view_outputs {
  mac {mac_ready mac_pause*}
  ahb {ahb_hreadyout ahb_hresp ahb_hrdata*}
  lane0 {lane0_data* lane0_valid}
  lane1 {lane1_data* lane1_valid}
  lane2 {lane2_data* lane2_valid}
  lane3 {lane3_data* lane3_valid}
}

proc port_arrivals {name key} {
  set found [arrivals "views timing" [get_ports $name]]
  if {![dict exists $found $key]} {
    error "no arrival of $key at $name"
  }
  lrange [dict get $found $key] 0 1
}

# latest and earliest arrival at an input port, ahead of its driver, that still meets setup and hold
proc input_figures {port} {
  set name [get_full_name $port]
  set external [arrivals "views timing" $port]
  set rows {}
  foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
          continue
        }
        set clock [get_name [get_property $end startpoint_clock]]
        set keys [dict keys [dict filter $external key "$clock *"]]
        if {[llength $keys] != 1} {
          error "$name has [llength $keys] arrivals from $clock, not one"
        }
        lassign [dict get $external [lindex $keys 0]] rise_early rise_late fall_early fall_late
        if {$check eq "setup"} {
          set allowed [expr {[set ${edge}_late] + $slack}]
        } else {
          set allowed [expr {[set ${edge}_early] - $slack}]
        }
        if {$worst eq "" || ($check eq "setup" && $allowed < [lindex $worst 1]) || ($check eq "hold" && $allowed > [lindex $worst 1])} {
          set worst [list $clock $allowed]
        }
      }
      if {$worst ne ""} {
        lappend rows [list $check $name $edge {*}$worst]
      }
    }
  }
  return $rows
}

proc write_port_figures {channel} {
  global view_inputs view_outputs
  dict for {group patterns} $view_inputs {
    foreach port [get_ports $patterns] {
      foreach row [input_figures $port] {
        puts $channel [list $group {*}$row]
      }
    }
  }
  dict for {group patterns} $view_outputs {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      dict for {key values} [arrivals "views timing" $port] {
        lassign $key clock edge
        # the lane clocks are branches of phy_tx_clk, which is what the model names
        regsub {^lane\d_tx$} $clock phy_tx_clk clock
        puts $channel [list $group arrival $name $clock $edge {*}$values]
      }
    }
  }
}
