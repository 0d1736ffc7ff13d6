# the flow's script runs unchanged, and its synthesize also writes the stages and hints for the proof
set hints_dir $::env(EQ_HINTS_DIR)
rename synthesize synthesize_netlist
proc synthesize {args} {
  global hints_dir
  synthesize_netlist {*}$args -stages $hints_dir
  write_hints $hints_dir
}

source tools/synth.tcl
