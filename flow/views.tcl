source [file dirname [info script]]/load.tcl

# the routed tile gives the hand-off views; CI, which stops at placement, takes early ones from there
set source_db [expr {[info exists ::env(FLOW_VIEWS_DB)] ? $::env(FLOW_VIEWS_DB) : "final"}]
read_db $build/$source_db.odb

# one corner a session, so that each view keeps its own clock to output, and no driver on the clock port
set ::timing_views 1
if {$source_db eq "final"} { set ::clock_tree_built 1 }
source $flow/stage_setup.tcl

if {[llength $corners] > 1} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  if {$source_db eq "final"} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 rc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
}
