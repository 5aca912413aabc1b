# ECO stage: repair on the routed database, then its route, each in a session of its own, so that no
# session holds the repaired design while the router runs (the top's ECO route peaked at 39 GB).
# flow/eco_repair.tcl writes eco.odb when nothing is to be repaired, or eco_placed.odb with the guides
# of the repaired nets; flow/eco_route.tcl then routes eco_placed.odb again from its guides.
set flow [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set build [file dirname $flow]/build/flow/$level
file delete -force $build/eco.odb $build/eco_placed.odb $build/eco_route.log

exec env FLOW_LEVEL=$level openroad -no_init -exit $flow/eco_repair.tcl >@ stdout 2>@ stderr
if {[file exists $build/eco.odb]} {
  puts "eco: no route needed"
  exit
}
if {![file exists $build/eco_placed.odb]} { error "eco: the repair session wrote neither eco.odb nor eco_placed.odb" }
puts "eco: route of eco_placed.odb (log in eco_route.log)"
exec env FLOW_LEVEL=$level openroad -no_init -exit $flow/eco_route.tcl > $build/eco_route.log 2>@1
if {![file exists $build/eco.odb]} { error "eco: the route session wrote no eco.odb" }
puts "eco: routed"
