# Legal placement of the routed database of the swap stage (tile) or of the hold stage (top). Cells that
# overlap are moved by the legalizer with every other cell locked, their nets lose their wires and are
# routed again on new guides. A database that passes check_placement is copied as it stands. Until the repair
# session locked only unchanged cells, top-route-f's ECO left two resized cells overlapping their neighbours.
source [file dirname [info script]]/load.tcl
# the top's hold stage (flow/eco_hold.tcl) stands between its swap and this stage
set source [expr {$level eq "top" ? "hold" : "swap"}]
read_db $build/$source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow/stage_setup.tcl
set_propagated_clock [all_clocks]

set report $build/legalize_overlaps.json
if {![catch {check_placement -report_file_name $report}]} {
  puts "eco_legalize: placement legal, nothing to move"
  file copy -force $build/$source.odb $build/legal.odb
  # a copy keeps the source's date, which make would read as older than this stage's inputs
  file mtime $build/legal.odb [clock seconds]
  exit
}
set file [open $report]
set text [read $file]
close $file
set names [lsort -unique [lmap {match name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} $text] {string map {\\/ /} $name}]]
if {![llength $names]} { error "eco_legalize: check_placement failed and named no cell" }
puts "eco_legalize: [llength $names] cells in overlaps: $names"

set moving {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_legalize: no cell $name" }
  lappend moving $inst
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [lsearch -exact $moving $inst] < 0} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
set released 0
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "eco_legalize: $released nets of [llength $moving] moved cells to be routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/legal_drc.rpt -verbose 1
check_antennas
write_db $build/legal.odb
