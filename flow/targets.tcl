source [file dirname [info script]]/load.tcl
set tile_db $::env(TARGETS_TILE_DB)
set tile_placed_db $::env(TARGETS_TILE_PLACED_DB)
set top_db $::env(TARGETS_TOP_DB)
set out $::env(TARGETS_OUT)
set failures {}
set lines {}

# cells and SLVT cells of a database; fill, decap and taps are physical only
proc census {db_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $db_file
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match FILL* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [list $db $block $cells $slvt $area]
}

foreach file [list $tile_db $tile_placed_db $top_db] {
  if {![file exists $file]} { error "targets: $file is missing" }
}
lassign [census $tile_db] tile_chip tile_block tile_cells tile_slvt tile_area
lassign [census $top_db] top_chip top_block top_cells top_slvt top_area

# SLVT share per level and over the whole design with its eight tiles
set tiles [llength [lsearch -all -inline [lmap inst [$top_block getInsts] { [$inst getMaster] getName }] smu_tile]]
if {$tiles != 8} { lappend failures "the top holds $tiles tiles, not 8" }
set all_cells [expr {$top_cells + $tiles * $tile_cells}]
set all_slvt [expr {$top_slvt + $tiles * $tile_slvt}]
foreach {label cells slvt} [list tile $tile_cells $tile_slvt top $top_cells $top_slvt total $all_cells $all_slvt] {
  set share [expr {100.0 * $slvt / $cells}]
  lappend lines [format "slvt_share_%-6s %6.2f %%  (%d of %d cells), limit 25 %%" $label $share $slvt $cells]
  if {$share > 25.0} { lappend failures [format "SLVT share of the %s is %.2f %%" $label $share] }
}

# tile utilization: the placed tile's cells over its core, which the floorplan sizes for 58 %,
# and the routed tile's for the record
foreach {label file} [list placed $tile_placed_db routed $tile_db] {
  lassign [census $file] chip block cells slvt area
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100.0 * $area / $core_area}]
  lappend lines [format "tile_utilization_%-6s %6.2f %%  (%.1f um2 of cells in %.1f um2), target 58 %%" $label $utilization $area $core_area]
  if {$label eq "placed" && abs($utilization - 58.0) > 1.0} { lappend failures [format "placed tile utilization is %.2f %%" $utilization] }
}

# channels between the tiles of each quadrant: the gap between facing edges of neighbours
set dbu [$top_block getDbUnitsPerMicron]
set boxes {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne "smu_tile"} continue
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set widest 0.0
foreach a $boxes {
  foreach b $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1) / double($dbu)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1) / double($dbu)}]
    # neighbours share a span on the other axis; tiles in other quadrants are far apart
    if {$gap_y < 0 && $gap_x >= 0 && $gap_x < 40} {
      set gap $gap_x
    } elseif {$gap_x < 0 && $gap_y >= 0 && $gap_y < 40} {
      set gap $gap_y
    } else {
      continue
    }
    lappend lines [format "channel %-8s %-8s %6.3f um, limit 12 um" $name_a $name_b $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap > 12.0} { lappend failures [format "channel %s to %s is %.3f um" $name_a $name_b $gap] }
  }
}
if {$widest == 0.0} { lappend failures "no tile channel was found" }

set report [open $out w]
foreach line $lines { puts $report $line }
if {[llength $failures]} {
  foreach failure $failures { puts $report "TARGETS FAIL $failure" }
} else {
  puts $report "TARGETS PASS"
}
close $report
puts [join $lines \n]
if {[llength $failures]} {
  foreach failure $failures { puts "TARGETS FAIL $failure" }
  exit 1
}
puts "TARGETS PASS"
