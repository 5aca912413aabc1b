source [file dirname [info script]]/load.tcl
read_db $build/droute.odb
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# setup and hold repair on the extracted wires; only new and changed cells move in legalization
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED }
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
puts "eco: $changed cells new, resized or moved"
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas

write_db $build/eco.odb
