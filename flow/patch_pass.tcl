source [file dirname [info script]]/load.tcl
set source $::env(FLOW_PATCH_SOURCE)
set pass $::env(FLOW_PATCH_PASS)
read_db $build/$source.odb
set block [ord::get_db_block]

# extracted parasitics and the function constraints, as in the ECO stage
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
exec env FLOW_LEVEL=$level FLOW_EXTRACT_DB=$source openroad -no_init -threads 4 -exit $flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/$source.spef }
read_sdc $root/constraints/${design}_func.sdc
free_scan_en
set_propagated_clock [all_clocks]

# The tiles' views carry no slew limit, and set_max_transition takes no pins, so the slew at the tiles'
# inputs, which their first buffers take against 320 ps, is only counted here.
if {$level eq "top"} {
  set over 0
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"] {
    set pin_worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $pin_worst} { set pin_worst $slew }
    }
    if {$pin_worst > 320.0} { incr over }
    if {$pin_worst > $worst} { set worst $pin_worst }
  }
  puts [format "patch: pass %d, %d tile inputs over 320 ps of slew, worst %.1f ps" $pass $over $worst]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp -all -line {VIOLATED} $electrical]
puts [format "patch: pass %d, routed setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load or fanout misses" $pass $setup $hold $electrical]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "patch: nothing to repair"
  file copy -force $build/$source.odb $build/patch.odb
  file mtime $build/patch.odb [clock seconds]
  exit
}
if {$::env(FLOW_PATCH_LAST)} {
  puts "patch: last pass, the misses above stand"
  file copy -force $build/$source.odb $build/patch.odb
  file mtime $build/patch.odb [clock seconds]
  exit
}

# where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Buffers go in only where a limit or a hold check asks for them, and setup is repaired by sizing. New
# nets are timed on wire load until they are routed, so hold keeps a margin of 4 ps.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap
}
repair_timing -hold -hold_margin 4

# only new and changed cells move in legalization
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

# nets of new, resized or moved cells lose their wires and are routed again, the rest stand
set changed 0
set released 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
# the cells at whose pins an earlier attempt of this pass found no access point, and those within the
# attempt's radius of them (flow/eco_patch.tcl)
set cells [expr {[info exists ::env(FLOW_PATCH_RELEASE)] ? [split [string trim $::env(FLOW_PATCH_RELEASE)] " "] : {}}]
set radius [expr {[info exists ::env(FLOW_PATCH_RADIUS)] ? $::env(FLOW_PATCH_RADIUS) : 0.0}]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "patch: no cell $name, whose nets were to be routed again" }
  set box [$inst getBBox]
  set margin [expr {round($radius * $dbu)}]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set near 0
if {[llength $boxes]} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set hit 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set hit 1 }
    }
    if {!$hit} continue
    incr near
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
}
puts "patch: pass $pass, $changed cells new, resized or moved, [llength $cells] cells without access and $near cells at or within [format %.1f $radius] um of them, $released nets to be routed again"
if {$changed == 0} {
  puts "patch: the repair changed no cell, the misses above stand"
  file copy -force $build/$source.odb $build/patch.odb
  file mtime $build/patch.odb [clock seconds]
  exit
}

global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/patch_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas
set file [open $build/patch_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "patch: pass $pass, $violations routing violations left"
write_db $build/patch_$pass.odb
