# Detailed route of an ECO round, on the repaired and legalized database that flow/eco_repair.tcl
# writes with its guides. Every wire is taken up and the whole design routed again from the guides.
# A route that completes only the released nets around the standing wires stopped with DRT-1231 (a pin
# without access point) on cells that the repair had not touched: at top-route-e's ECO, and on the
# tile with 697 repaired cells, in its third iteration, at an SI pin of u_softmax. Clock nets are routed
# again as well, on their guides and rules.
source [file dirname [info script]]/load.tcl
read_db $build/eco_placed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]

set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr released
}
puts "eco_route: wires of $released nets taken up"

detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
set file [open $build/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco_route: $violations violations left"

write_db $build/eco_routed.odb
