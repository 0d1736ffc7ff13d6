set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings.tcl
set_thread_count $::env(NUM_THREADS)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# slow corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc read_stage {stage} {
  global build_dir
  read_db $build_dir/$stage/fetx.odb
  read_sdc constraints/fetx_func.sdc
}

proc write_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/fetx.odb
  write_def $build_dir/$stage/fetx.def
  write_verilog $build_dir/$stage/fetx.v
}

proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # the mesh layers have no resistance in the platform, so give them the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
