set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_cell_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
}

# each group is read at the release that the platform names, because a later FF release of the RVT
# cells sits beside it. the macro has a typical view only, which the constraints derate
proc read_cell_libraries {process args} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  read_liberty {*}$args $lib_dir/fakeregfile_128x64.lib
}
