source [file dirname [info script]]/load.tcl

# the routed tile gives the hand-off views; CI, which stops at placement, takes early ones from there
set source_db [expr {[info exists ::env(FLOW_VIEWS_DB)] ? $::env(FLOW_VIEWS_DB) : "final"}]
read_db $build/$source_db.odb

# one corner a session, so that each view keeps its own clock to output, and no driver on the clock port
set ::timing_views 1
if {[llength $corners] > 1} {
  source $flow/stage_setup.tcl
  write_abstract_lef -bloat_occupied_layers $build/$design.lef

  # The blockages are widened to the whole outline on every layer that they name, so that the
  # abstract does not change with the tile's routing and the top's floorplan stays valid.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $build/$design.lef]
  set text [read $file]
  close $file
  set start [string first "  OBS" $text]
  set finish [string first "  END" $text $start]
  set blockage [regsub -all -line {^(\s*)RECT .*$} [string range $text $start $finish-1] "\\1$outline"]
  set file [open $build/$design.lef w]
  puts -nonewline $file [string replace $text $start $finish-1 $blockage]
  close $file
} elseif {$source_db eq "final"} {
  set ::clock_tree_built 1
  source $flow/stage_setup.tcl
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # The timer reads the parasitics back from a SPEF, as sign-off and the top do. Taken straight from the
  # extractor, the tile's register clock arrivals came out 27 ps early at SS (median 107.9 against 134.5 ps).
  write_spef $build/views_$corners.spef
  read_spef $build/views_$corners.spef
  write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
} else {
  source $flow/stage_setup.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
}
