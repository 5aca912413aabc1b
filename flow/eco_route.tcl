# Detailed route of an ECO round, on the repaired and legalized database that flow/eco_repair.tcl
# writes with the guides of the nets that it released. With FLOW_ECO_FULL=0 the router completes those
# nets around the wires that stand. With FLOW_ECO_FULL=1 every wire is taken up and the whole design is
# routed again from the guides, as after a stop on DRT-1231 (a pin without access point on a cell that
# the repair had not touched: top-route-e's ECO, and a probe on the routed tile). Clock nets keep their
# guides and rules.
source [file dirname [info script]]/load.tcl
read_db $build/eco_placed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]

set released 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  } elseif {$::env(FLOW_ECO_FULL)} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "eco_route: [expr {$::env(FLOW_ECO_FULL) ? "full" : "incremental"}] route, $open nets without wires, wires of $released more taken up"

detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
set file [open $build/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco_route: $violations violations left"

write_db $build/eco_routed.odb
