set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
set view $::env(VIEW_STEP)
source $flow_dir/libraries.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $view_dir
read_cell_lefs

# abstract
if {$view eq "abstract"} {
  read_db $build_dir/final/fetx.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/fetx_closed.lef

  # the abstract closes every layer over the die. up to M7 that stands, but M8 only holds the mesh and
  # M9 the supply pins, so there the top keeps the room between the stripes
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set mesh {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend mesh [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [ord::dbu_to_microns [expr {[$box xMin] - [$die xMin]}]] [ord::dbu_to_microns [expr {[$box yMin] - [$die yMin]}]] \
            [ord::dbu_to_microns [expr {[$box xMax] - [$die xMin]}]] [ord::dbu_to_microns [expr {[$box yMax] - [$die yMin]}]]]
        }
      }
    }
  }
  if {![llength $mesh]} {
    error "no M8 mesh in the final layout"
  }
  set source [open $view_dir/fetx_closed.lef]
  set lines [split [read $source] \n]
  close $source
  set result {}
  set keep 1
  set inside 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set inside 1
    } elseif {$inside && $line eq "  END"} {
      lappend result "    LAYER M8 ;" {*}$mesh
      set inside 0
      set keep 1
    } elseif {$inside && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set keep [expr {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= 7}]
    }
    if {$keep} {
      lappend result $line
    }
  }
  set target [open $view_dir/fetx.lef w]
  puts -nonewline $target [join $result \n]
  close $target
  file delete $view_dir/fetx_closed.lef
  exit
}

# timing model, one corner a session, because with several loaded the fast model takes the slow
# corner's clock-to-output
set ::clock_tree_built 1
define_corners $view
read_cell_libraries [dict get {slow SS typical TT fast FF} $view] -corner $view
read_db $build_dir/final/fetx.odb
read_sdc $view_dir/model_constraints/fetx_func.sdc
read_spef $build_dir/final/fetx.spef
write_timing_model -corner $view -library_name fetx_$view $view_dir/fetx_$view.lib
