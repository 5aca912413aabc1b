source [file dirname [info script]]/load.tcl
read_db $build/place.odb

# one corner a session, so that each view keeps its own clock to output
set ::timing_views 1
source $flow/stage_setup.tcl
estimate_parasitics -placement

if {[llength $corners] > 1} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
}
