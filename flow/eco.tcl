source [file dirname [info script]]/load.tcl
read_db $build/droute.odb
set block [ord::get_db_block]

# parasitics of the routed wires from a session of their own, then the constraints once more, so that
# the port budgets count from the extracted tree
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]
exec env FLOW_LEVEL=$level FLOW_EXTRACT_DB=droute openroad -no_init -threads 4 -exit $flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $build/droute.spef }
read_sdc $root/constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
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
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap
} else {
  global_route -allow_congestion
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 5 -allow_setup_violations

# only new and changed cells move in legalization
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

# A new cell can also take the access point of a pin of the cell that it abuts, so that the router
# stops with DRT-1231 on an untouched net (top-route-e, in its second iteration, after pin_access).
# At the top, the signal nets of each cell beside a changed one, in its row or the rows above and
# below, lose their wires too. Clock nets keep theirs. With the row alone, the second ECO route of
# top-route-e named the same register again; hold buffers lie beside it in the rows above and below.
proc eco_release {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
if {$level eq "top"} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set gap [expr {[$block getDbUnitsPerMicron] / 2}]
  set released 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach row [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $row]} continue
      foreach entry [dict get $rows $row] {
        lassign $entry x_min x_max other
        if {$other eq $inst || $x_max < [$box xMin] - $gap || $x_min > [$box xMax] + $gap} continue
        incr released [eco_release $other]
      }
    }
  }
  puts "eco: $released more nets of abutting cells to be routed again"
}
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
# New cells beside a routed register can take the access point of its pin, which stopped the top's ECO
# route at 70% (DRT-1231 on a scan input, in a probe on top-route-c). After a fresh pin_access the same
# database routed through its first pass without it.
if {$level eq "top"} {
  pin_access
}
write_db $build/eco_placed.odb

# Should the router still stop on a pin without an access point, the nets of the cells that it names
# lose their wires and the route runs once more. It names them only in its log.
if {[catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]} {
  puts "eco: detailed route stopped: $message"
  set file [open $build/eco.log]
  set text [read $file]
  close $file
  set cells {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  if {![llength $cells]} { error "eco: the detailed route stopped and named no pin" }
  global_route -start_incremental
  set retried 0
  foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    incr retried [eco_release $inst]
  }
  puts "eco: $retried nets of [llength [lsort -unique $cells]] cells released, route again"
  global_route -end_incremental -allow_congestion
  pin_access
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}
check_antennas

write_db $build/eco.odb
