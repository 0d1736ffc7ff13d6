source [file join [file dirname [file normalize [info script]]] layout.tcl]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_cell_lefs
read_def $::env(BUILD_DIR)/$stage/fetx.def

# cells and macros only, the grid would hide them
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$stage/fetx.png
