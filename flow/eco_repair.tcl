source [file dirname [info script]]/load.tcl
set source $::env(FLOW_ECO_SOURCE)
set round $::env(FLOW_ECO_ROUND)
read_db $build/$source.odb
set block [ord::get_db_block]

# parasitics of the routed wires from a session of their own, then the constraints once more, so that
# the port budgets count from the extracted tree
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
exec env FLOW_LEVEL=$level FLOW_EXTRACT_DB=$source openroad -no_init -threads 4 -exit $flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/$source.spef }
read_sdc $root/constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp -all -line {VIOLATED} $electrical]
puts [format "eco: round %d, routed setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load or fanout misses" $round $setup $hold $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db $build/eco.odb
  exit
}
if {$::env(FLOW_ECO_LAST)} {
  puts "eco: last round, the misses above stand"
  write_db $build/eco.odb
  exit
}

# where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router keeps its state only within a session, so the tile's routed nets get their guides again
# before the incremental round. At the top, a new global route left nets that the rebuffering could not
# follow (RSZ-0074), and rebuffering without one crashed in the router, so the top starts the incremental
# round on the guides in its database and repairs by sizing, with load splitting and cloning left out.
if {$level eq "top"} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap
} else {
  global_route -allow_congestion
  global_route -start_incremental
  repair_timing -setup -setup_margin 3 -repair_tns 100
}
repair_timing -hold -hold_margin 3 -allow_setup_violations

# only new and changed cells move in legalization: a resized cell stays free, since a wider master in
# place overlaps its neighbours (top-route-f: two cells, found by the finish stage's check_placement)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# nets of new, resized or moved cells lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "eco: round $round, $changed cells new, resized or moved"
if {$changed == 0} {
  puts "eco: the repair changed no cell, the misses above stand"
  file copy -force $build/$source.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  exit
}

global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
write_db $build/eco_placed.odb
