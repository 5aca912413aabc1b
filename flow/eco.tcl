# ECO stage: rounds of repair on the extracted route and routes of the repair, each in a session of its
# own, so that no session holds the repaired design while the router runs (the top's ECO route peaked
# at 39 GB). Each round starts from the route of the round before and times it extracted, so a round
# ends the stage only when its timing meets. flow/eco_repair.tcl writes eco.odb when nothing is to be
# repaired, and eco_placed.odb with the guides of the repaired nets otherwise; flow/eco_route.tcl
# routes eco_placed.odb into eco_routed.odb.
set flow [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set build [file dirname $flow]/build/flow/$level
file delete -force $build/eco.odb $build/eco_placed.odb $build/eco_routed.odb
foreach log [glob -nocomplain $build/eco_route*.log $build/eco_repair*.log] { file delete $log }

# Each round of the top routes it whole again (80 minutes on top-route-f), so the top stops after its
# second timing, with whatever misses that leaves, and takes margins in its first repair.
set rounds [dict get {tile 3 top 2} $level]
set source droute
for {set round 1} {$round <= $rounds} {incr round} {
  puts "eco: round $round on $source.odb"
  set last [expr {$round == $rounds ? 1 : 0}]
  exec env FLOW_LEVEL=$level FLOW_ECO_SOURCE=$source FLOW_ECO_ROUND=$round FLOW_ECO_LAST=$last \
    openroad -no_init -exit $flow/eco_repair.tcl > $build/eco_repair_$round.log 2>@1
  puts [exec grep {^eco:} $build/eco_repair_$round.log]
  if {[file exists $build/eco.odb]} {
    puts "eco: done after round $round"
    exit
  }
  if {![file exists $build/eco_placed.odb]} { error "eco: round $round wrote neither eco.odb nor eco_placed.odb" }

  exec env FLOW_LEVEL=$level openroad -no_init -exit $flow/eco_route.tcl > $build/eco_route_$round.log 2>@1
  if {![file exists $build/eco_routed.odb]} { error "eco: the route of round $round wrote no eco_routed.odb" }
  puts [exec grep {^eco_route:} $build/eco_route_$round.log]
  file rename -force $build/eco_routed.odb $build/eco_round_$round.odb
  file delete $build/eco_placed.odb
  set source eco_round_$round
}
error "eco: no round wrote eco.odb"
